# Synthesis only, read after the functional constraints

# Synthesis does not carry test_mode = 0 through the reset synchronizers' test-mode bypass, so it would
# time the bypass from csr_rst_n to the register port's outputs as a functional path. It
# can't meet the one-period reset bound beside the port's 45% output budget, and a path that misses by far
# makes synthesis relax the whole clock. Timing with case analysis, in the flow and at sign-off, sees no
# such path, so this file is for synthesis alone.
set_false_path -from [get_ports csr_rst_n] -to [get_ports {reg_ack reg_rdata[*]}]
