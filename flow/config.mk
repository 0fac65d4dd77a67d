# Cinnamon-BDOF layout settings for OpenROAD-flow-scripts

BDOF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = bdof
export DESIGN_NICKNAME = bdof
export PLATFORM = asap7
export SDC_FILE = $(BDOF_ROOT)/constraints/bdof_impl.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export NUM_CORES = 8

# Libraries
# LVT comes first, so it gives tie cells, hold buffers, fillers and taps.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core is sized from the synthesized netlist, before the scan swap adds about 8% to the cell area,
# so 57% here starts the floorplan at 62% with the scan flops in.
export CORE_UTILIZATION = 57
export CORE_ASPECT_RATIO = 0.4545
export CORE_MARGIN = 2
export FOOTPRINT_TCL = $(BDOF_ROOT)/flow/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BDOF_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(BDOF_ROOT)/flow/pins.tcl
# Pins are placed again after global placement, inside the same regions and on the layers that pins.tcl uses.
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export PLACE_PINS_ARGS = -corner_avoidance 2.0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(BDOF_ROOT)/flow/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M5
export MAX_ROUTING_LAYER = M7

# Placement
# The logic between the macro row and the pass-through band averages about 69% once scan flops are in.
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# Chains are stitched by location once the cells have their first places, before repair buffers them.
export POST_GLOBAL_PLACE_TCL = $(BDOF_ROOT)/flow/scan_stitch.tcl

# Clock tree
# LVT buffers only. The register files are taken off the tree and get their own branch after it.
export PRE_CTS_TCL = $(BDOF_ROOT)/flow/cts.tcl
export POST_CTS_TCL = $(BDOF_ROOT)/flow/cts_post.tcl
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
                  -root_buf BUFx16f_ASAP7_75t_L -apply_ndr none -max_skew 40
# Timing is repaired in the hook, once the constraints are read again against the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export BDOF_IMPL_SDC = $(BDOF_ROOT)/constraints/bdof_impl.sdc
# The change-list generators time the functional constraints, as sign-off does.
export BDOF_FUNC_SDC = $(BDOF_ROOT)/constraints/bdof_func.sdc

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(BDOF_ROOT)/flow/groute.tcl
export POST_GLOBAL_ROUTE_TCL = $(BDOF_ROOT)/flow/groute_post.tcl
export PRE_FINAL_REPORT_TCL = $(BDOF_ROOT)/flow/final.tcl

# Repair margins
# Setup is repaired with 35 ps to spare, so the 675.7 ps revision starts from few violators.
export SETUP_SLACK_MARGIN = 35
export HOLD_SLACK_MARGIN = 10
