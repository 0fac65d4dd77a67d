# Cinnamon-BDOF, flat block in ASAP7
include = ["signoff/bdof.limits.toml", "signoff/bdof_common.toml"]
design = "design.json"

[vars]
revision = "base"

# The core clock period reaches the constraints as CLK_PERIOD_PS (704.2 ps for the base revision).
[[mode]]
name = "func"
sdc = ["constraints/bdof_func.sdc"]
vars = { CLK_PERIOD_PS = "704.2" }

[[mode]]
name = "shift"
sdc = ["constraints/bdof_shift.sdc"]
vars = { CLK_PERIOD_PS = "704.2" }

# Revision C: the netlist of revision C's RTL from synthesis, and the base layout after its functional and reset
# rounds
[files]
synth = "build/reset/synth/bdof.v"
def = "build/reset/base/flow/results/asap7/bdof/reset/6_final.def"
gds = "build/reset/base/flow/results/asap7/bdof/reset/6_final.gds"

# Pins and outline stay those of the signed-off base of revision A, and the clock tree keeps its structure. The
# functional and reset rounds add revisions B's and C's logic, so the logic is not kept, and their flops are new
# sinks of the tree.
[frozen]
start = "build/bdof/flow/results/asap7/bdof/base/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_csr.reinterp[0]$_SDFF_PP0_", "u_csr.reinterp[1]$_SDFF_PP0_", "u_csr.reinterp[2]$_SDFF_PP0_",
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
reason = "revision B's counter flops, added as sinks on existing leaf nets of their units' clock branches by the functional round, and revision C's synchronizer of rst_n on csr_clk, added as two sinks on the leaf net of csr_rst_n's synchronizer by the reset round; logic is not kept because the round adds the counter's logic"
