name,figure,value
blt_slice,bench_latency_cycles,8
blt_slice,bench_well_frames_per_cycle,1
blt_slice,cell_area_um2,5914.32
blt_slice,core_area_um2,20454.4
blt_slice,die_area_um2,21076.9
blt_slice,excepted_endpoints,8
blt_slice,exceptions,3
blt_slice,hold_slack_ns,0.005798
blt_slice,max_delays_ns,11.111
blt_slice,period_ns,1.111
blt_slice,power_mw,76.3773
blt_slice,setup_slack_ns,0.048812
blt_slice,synth_cells,31514
blt_slice,timed_endpoints,27780
blt_slice,wire_length_um,331805
blt_slice-prod,bench_latency_cycles,8
blt_slice-prod,bench_well_frames_per_cycle,1
blt_slice-prod,cell_area_um2,5938.04
blt_slice-prod,core_area_um2,20454.4
blt_slice-prod,die_area_um2,21076.9
blt_slice-prod,excepted_endpoints,8
blt_slice-prod,exceptions,3
blt_slice-prod,hold_slack_ns,0.002057
blt_slice-prod,max_delays_ns,11.111
blt_slice-prod,period_ns,1.111
blt_slice-prod,power_mw,76.4076
blt_slice-prod,setup_slack_ns,0.036139
blt_slice-prod,synth_cells,31514
blt_slice-prod,timed_endpoints,27780
blt_slice-prod,wire_length_um,332093
zouk_blt,bench_latency_cycles,8
zouk_blt,bench_well_frames_per_cycle,1
zouk_blt,cell_area_um2,6082.24
zouk_blt,core_area_um2,210623
zouk_blt,die_area_um2,212720
zouk_blt,excepted_endpoints,1456
zouk_blt,exceptions,10
zouk_blt,hold_slack_ns,0.005043
zouk_blt,max_delays_ns,28.834
zouk_blt,period_ns,1.111
zouk_blt,power_mw,631.043
zouk_blt,setup_slack_ns,0.014098
zouk_blt,synth_cells,18303
zouk_blt,timed_endpoints,30210
zouk_blt,wire_length_um,730951
zouk_blt-prod,bench_latency_cycles,8
zouk_blt-prod,bench_well_frames_per_cycle,1
zouk_blt-prod,cell_area_um2,5907.03
zouk_blt-prod,core_area_um2,210605
zouk_blt-prod,die_area_um2,212702
zouk_blt-prod,excepted_endpoints,1408
zouk_blt-prod,exceptions,10
zouk_blt-prod,hold_slack_ns,0.00196
zouk_blt-prod,max_delays_ns,28.834
zouk_blt-prod,period_ns,1.111
zouk_blt-prod,power_mw,628.025
zouk_blt-prod,setup_slack_ns,0.018418
zouk_blt-prod,synth_cells,18287
zouk_blt-prod,timed_endpoints,30210
zouk_blt-prod,wire_length_um,717490
