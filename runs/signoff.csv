name,figure,value
elmali_tcm,bench_commands_per_cycle,2
elmali_tcm,bench_trigger_latency_cycles,6
elmali_tcm,cell_area_um2,9806.7
elmali_tcm,core_area_um2,19791.5
elmali_tcm,die_area_um2,20416.8
elmali_tcm,die_aspect,1.49931
elmali_tcm,excepted_endpoints,194
elmali_tcm,exceptions,12
elmali_tcm,hold_slack_ns,7.6e-05
elmali_tcm,max_delays_ns,6.111
elmali_tcm,period_ns,1.111
elmali_tcm,power_mw,84.9387
elmali_tcm,setup_slack_ns,0.015666
elmali_tcm,synth_cells,65758
elmali_tcm,timed_endpoints,38656
elmali_tcm,trigger_latency_spread_cycles,0
elmali_tcm,wire_length_um,711775
