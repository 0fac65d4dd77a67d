name,figure,value
bdof,bench_block_cycles,64
bdof,bench_lanes,4
bdof,block_rate,256
bdof,cell_area_um2,14224
bdof,core_area_um2,27688
bdof,die_area_um2,29219.9
bdof,excepted_endpoints,794
bdof,exceptions,14
bdof,hold_slack_ns,0.008193
bdof,max_delays_ns,0.7042
bdof,period_ns,0.7042
bdof,power_mw,230.296
bdof,setup_slack_ns,0.01503
bdof,synth_cells,78377
bdof,timed_endpoints,80195
bdof,wire_length_um,595203
