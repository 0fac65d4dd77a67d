# Reset round: revision C's reset synchronizer and bridge changes, 7 cells
# Written by scripts/reset_eco.py
move u_rst_port.meta$_DFF_PN0_ D net1551 _017028_
net eco_reset_core_csr_meta_qn
net eco_reset_core_csr_meta
net eco_reset_core_csr_held_qn
net eco_reset_core_csr_held
net eco_reset_core_csr_reset_n
add u_rst_core_csr.meta$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R 2538 85860
connect u_rst_core_csr.meta$_DFF_PN0_ CLK clknet_leaf_0_csr_clk
connect u_rst_core_csr.meta$_DFF_PN0_ RESETN net28983
connect u_rst_core_csr.meta$_DFF_PN0_ SETN net1547
connect u_rst_core_csr.meta$_DFF_PN0_ D net1551
connect u_rst_core_csr.meta$_DFF_PN0_ QN eco_reset_core_csr_meta_qn
add eco_reset_core_csr_meta_inv INVx1_ASAP7_75t_R 2538 85860
connect eco_reset_core_csr_meta_inv A eco_reset_core_csr_meta_qn
connect eco_reset_core_csr_meta_inv Y eco_reset_core_csr_meta
add u_rst_core_csr.held_n$_DFF_PN0_ DFFASRHQNx1_ASAP7_75t_R 2538 85860
connect u_rst_core_csr.held_n$_DFF_PN0_ CLK clknet_leaf_0_csr_clk
connect u_rst_core_csr.held_n$_DFF_PN0_ RESETN net28983
connect u_rst_core_csr.held_n$_DFF_PN0_ SETN net1547
connect u_rst_core_csr.held_n$_DFF_PN0_ D eco_reset_core_csr_meta
connect u_rst_core_csr.held_n$_DFF_PN0_ QN eco_reset_core_csr_held_qn
add eco_reset_core_csr_held_inv INVx1_ASAP7_75t_R 2538 85860
connect eco_reset_core_csr_held_inv A eco_reset_core_csr_held_qn
connect eco_reset_core_csr_held_inv Y eco_reset_core_csr_held
add u_rst_core_csr.u_bypass AO22x1_ASAP7_75t_R 4158 86130
connect u_rst_core_csr.u_bypass A1 test_mode
connect u_rst_core_csr.u_bypass A2 net28983
connect u_rst_core_csr.u_bypass B1 _017142_
connect u_rst_core_csr.u_bypass B2 eco_reset_core_csr_held
connect u_rst_core_csr.u_bypass Y eco_reset_core_csr_reset_n
net eco_reset_request_d
add eco_reset_request AND2x2_ASAP7_75t_R 6102 90990
connect eco_reset_request A _075886_
connect eco_reset_request B eco_reset_core_csr_reset_n
connect eco_reset_request Y eco_reset_request_d
move u_csr_bridge.request$_SDFFE_PP0P_ D _075886_ eco_reset_request_d
net eco_reset_request_level_d
add eco_reset_request_level AND3x1_ASAP7_75t_R 6480 103680
connect eco_reset_request_level A _069141_
connect eco_reset_request_level B _017151_
connect eco_reset_request_level C eco_reset_core_csr_reset_n
connect eco_reset_request_level Y eco_reset_request_level_d
move u_csr_bridge.u_request_sync.meta$_SDFF_PP0_ D _069141_ eco_reset_request_level_d
