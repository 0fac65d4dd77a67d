# Cinnamon-BDOF eco152: the 1.52 GHz revision (657.9 ps), made by ECO rounds on eco148's routed layout.
include = ["signoff/bdof.limits.toml", "signoff/bdof_common.toml"]
# design.json with the core clock at 657.9 ps, written by the eco152 make target
design = "build/eco152/design.json"

[vars]
revision = "eco152"

[[mode]]
name = "func"
sdc = ["constraints/bdof_func.sdc"]
vars = { CLK_PERIOD_PS = "657.9" }

[[mode]]
name = "shift"
sdc = ["constraints/bdof_shift.sdc"]
vars = { CLK_PERIOD_PS = "657.9" }

[[goal]]
figure = "period_ns"
max = 0.6579

# Revision C: the netlist of revision C's RTL from synthesis, and eco152's layout after its functional and reset
# rounds
[files]
synth = "build/reset/synth/bdof.v"
def = "build/reset/eco152/flow/results/asap7/bdof/reset/6_final.def"
gds = "build/reset/eco152/flow/results/asap7/bdof/reset/6_final.gds"

# Pins and outline stay those of the signed-off base of revision A, and the clock tree keeps its structure.
# The timing rounds resize, swap and add cells and the functional and reset rounds add revisions B's and C's
# logic, so the logic is not kept, and placement and wiring are free.
[frozen]
start = "build/bdof/flow/results/asap7/bdof/base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
# Twelve leaf buffers of the clock tree take another size for useful skew. They keep their places, inputs
# and sinks, and the project's own ECO check holds every other tree cell to the base.
except = ["clkbuf_leaf_3__016553_", "clkbuf_leaf_6__016557_", "clkbuf_leaf_7__016557_",
          "clkbuf_leaf_14__016551_", "clkbuf_leaf_14__016557_", "clkbuf_leaf_17__016557_",
          "clkbuf_leaf_21__016557_", "clkbuf_leaf_50__016551_", "clkbuf_leaf_105__016551_",
          "clkbuf_leaf_116__016551_", "clkbuf_leaf_155__016551_", "clkbuf_leaf_162__016551_",
          "u_csr.reinterp[0]$_SDFF_PP0_", "u_csr.reinterp[1]$_SDFF_PP0_", "u_csr.reinterp[2]$_SDFF_PP0_",
          "u_csr.reinterp[3]$_SDFF_PP0_", "u_csr.reinterp[4]$_SDFF_PP0_", "u_csr.reinterp[5]$_SDFF_PP0_",
          "u_csr.reinterp[6]$_SDFF_PP0_", "u_csr.reinterp[7]$_SDFF_PP0_", "u_csr.reinterp[8]$_SDFF_PP0_",
          "u_csr.reinterp[9]$_SDFF_PP0_", "u_csr.reinterp[10]$_SDFF_PP0_", "u_csr.reinterp[11]$_SDFF_PP0_",
          "u_csr.reinterp[12]$_SDFF_PP0_", "u_csr.reinterp[13]$_SDFF_PP0_", "u_csr.reinterp[14]$_SDFF_PP0_",
          "u_csr.reinterp[15]$_SDFF_PP0_", "u_csr.reinterp[16]$_SDFF_PP0_", "u_csr.reinterp[17]$_SDFF_PP0_",
          "u_csr.reinterp[18]$_SDFF_PP0_", "u_csr.reinterp[19]$_SDFF_PP0_", "u_csr.reinterp[20]$_SDFF_PP0_",
          "u_csr.reinterp[21]$_SDFF_PP0_", "u_csr.reinterp[22]$_SDFF_PP0_", "u_csr.reinterp[23]$_SDFF_PP0_",
          "u_csr.reinterp[24]$_SDFF_PP0_", "u_csr.reinterp[25]$_SDFF_PP0_", "u_csr.reinterp[26]$_SDFF_PP0_",
          "u_csr.reinterp[27]$_SDFF_PP0_", "u_csr.reinterp[28]$_SDFF_PP0_", "u_csr.reinterp[29]$_SDFF_PP0_",
          "u_csr.reinterp[30]$_SDFF_PP0_", "u_csr.reinterp[31]$_SDFF_PP0_",
          "u_outbuf.reinterp_slot_q[0]$_SDFFE_PP0P_", "u_outbuf.reinterp_slot_q[1]$_SDFFE_PP0P_",
          "u_outbuf.reinterp_slot_q[2]$_SDFFE_PP0P_", "u_outbuf.reinterp_slot_q[3]$_SDFFE_PP0P_",
          "u_outbuf.reinterp_slot_q[4]$_SDFFE_PP0P_", "u_outbuf.reinterp_slot_q[5]$_SDFFE_PP0P_",
          "u_outbuf.reinterp_slot_q[6]$_SDFFE_PP0P_", "u_outbuf.reinterp_slot_q[7]$_SDFFE_PP0P_",
          "u_outbuf.reinterp_slot_q[8]$_SDFFE_PP0P_", "u_outbuf.reinterp_slot_q[9]$_SDFFE_PP0P_",
          "u_outbuf.sent_reinterp[0]$_SDFFE_PP0P_", "u_outbuf.sent_reinterp[1]$_SDFFE_PP0P_",
          "u_outbuf.sent_reinterp[2]$_SDFFE_PP0P_", "u_outbuf.sent_reinterp[3]$_SDFFE_PP0P_",
          "u_outbuf.sent_reinterp[4]$_SDFFE_PP0P_", "u_output.block_reinterp[0]$_SDFFE_PP0P_",
          "u_output.block_reinterp[1]$_SDFFE_PP0P_", "u_output.block_reinterp[2]$_SDFFE_PP0P_",
          "u_output.block_reinterp[3]$_SDFFE_PP0P_", "u_output.block_reinterp[4]$_SDFFE_PP0P_",
          "u_output.reinterp_count_q[0]$_SDFFE_PP0P_", "u_output.reinterp_count_q[1]$_SDFFE_PP0P_",
          "u_output.reinterp_count_q[2]$_SDFFE_PP0P_", "u_output.reinterp_count_q[3]$_SDFFE_PP0P_",
          "u_output.reinterp_count_q[4]$_SDFFE_PP0P_",
          "u_output.row_started_q$_SDFF_PP0_",
          "u_rst_core_csr.meta$_DFF_PN0_", "u_rst_core_csr.held_n$_DFF_PN0_"]
reason = "leaf buffers of the clock tree resized for useful skew by the timing rounds, in place, with the same inputs and sinks, and revision B's counter flops, added as sinks on existing leaf nets of their units' clock branches by the functional round, and revision C's synchronizer of rst_n on csr_clk, added as two sinks on the leaf net of csr_rst_n's synchronizer by the reset round"
