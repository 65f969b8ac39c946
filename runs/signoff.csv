name,figure,value
elmali_tcm,bench_commands_per_cycle,2
elmali_tcm,bench_trigger_latency_cycles,6
elmali_tcm,cell_area_um2,9833.36
elmali_tcm,core_area_um2,19791.5
elmali_tcm,die_area_um2,20416.8
elmali_tcm,die_aspect,1.49931
elmali_tcm,excepted_endpoints,194
elmali_tcm,exceptions,12
elmali_tcm,hold_slack_ns,0.004845
elmali_tcm,max_delays_ns,6.111
elmali_tcm,period_ns,1.111
elmali_tcm,power_mw,85.1067
elmali_tcm,setup_slack_ns,0.004805
elmali_tcm,synth_cells,65434
elmali_tcm,timed_endpoints,38642
elmali_tcm,trigger_latency_spread_cycles,0
elmali_tcm,wire_length_um,725566
