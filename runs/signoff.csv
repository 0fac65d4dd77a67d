name,figure,value
bdof,bench_block_cycles,64
bdof,bench_lanes,4
bdof,block_rate,256
bdof,cell_area_um2,14278.7
bdof,core_area_um2,27688
bdof,die_area_um2,29219.9
bdof,excepted_endpoints,46767
bdof,exceptions,18
bdof,hold_slack_ns,0.00478
bdof,max_delays_ns,10.7042
bdof,period_ns,0.7042
bdof,power_mw,230.347
bdof,setup_slack_ns,0.012227
bdof,synth_cells,78312
bdof,timed_endpoints,80485
bdof,wire_length_um,603027
bdof_eco148,bench_block_cycles,64
bdof_eco148,bench_lanes,4
bdof_eco148,block_rate,256
bdof_eco148,cell_area_um2,14280.6
bdof_eco148,core_area_um2,27688
bdof_eco148,die_area_um2,29219.9
bdof_eco148,excepted_endpoints,46767
bdof_eco148,exceptions,18
bdof_eco148,hold_slack_ns,0.004707
bdof_eco148,max_delays_ns,10.6757
bdof_eco148,period_ns,0.6757
bdof_eco148,power_mw,237.708
bdof_eco148,setup_slack_ns,0.00479
bdof_eco148,synth_cells,78312
bdof_eco148,timed_endpoints,80485
bdof_eco148,wire_length_um,602854
bdof_eco152,bench_block_cycles,64
bdof_eco152,bench_lanes,4
bdof_eco152,block_rate,256
bdof_eco152,cell_area_um2,14290.7
bdof_eco152,core_area_um2,27688
bdof_eco152,die_area_um2,29219.9
bdof_eco152,excepted_endpoints,46767
bdof_eco152,exceptions,18
bdof_eco152,hold_slack_ns,0.002964
bdof_eco152,max_delays_ns,10.6579
bdof_eco152,period_ns,0.6579
bdof_eco152,power_mw,244.036
bdof_eco152,setup_slack_ns,0.004281
bdof_eco152,synth_cells,78312
bdof_eco152,timed_endpoints,80485
bdof_eco152,wire_length_um,603112
bdof_eco152_1500mhz,bench_block_cycles,64
bdof_eco152_1500mhz,bench_lanes,4
bdof_eco152_1500mhz,block_rate,256
bdof_eco152_1500mhz,cell_area_um2,14235.3
bdof_eco152_1500mhz,core_area_um2,27688
bdof_eco152_1500mhz,die_area_um2,29219.9
bdof_eco152_1500mhz,excepted_endpoints,794
bdof_eco152_1500mhz,exceptions,14
bdof_eco152_1500mhz,hold_slack_ns,0.002965
bdof_eco152_1500mhz,max_delays_ns,0.6667
bdof_eco152_1500mhz,period_ns,0.6667
bdof_eco152_1500mhz,power_mw,241.504
bdof_eco152_1500mhz,setup_slack_ns,0.002631
bdof_eco152_1500mhz,synth_cells,78377
bdof_eco152_1500mhz,timed_endpoints,80195
bdof_eco152_1500mhz,wire_length_um,595778
