name,figure,value
lyonnesse_deq,bench_cycles_per_tone,8
lyonnesse_deq,bench_mac_columns,4
lyonnesse_deq,bench_passthrough_fast_ns,15.13
lyonnesse_deq,bench_passthrough_slow_ns,25.37
lyonnesse_deq,cell_area_um2,14769.9
lyonnesse_deq,core_area_um2,54050.6
lyonnesse_deq,die_area_um2,56078.2
lyonnesse_deq,excepted_endpoints,19980
lyonnesse_deq,exceptions,24
lyonnesse_deq,hold_slack_ns,0.01218
lyonnesse_deq,max_delays_ns,18.0345
lyonnesse_deq,period_ns,1
lyonnesse_deq,power_mw,83.337
lyonnesse_deq,setup_slack_ns,0.036503
lyonnesse_deq,synth_cells,86980
lyonnesse_deq,timed_endpoints,119663
lyonnesse_deq,wire_length_um,1.02451e+06
lyonnesse_deq_eco,bench_cycles_per_tone,8
lyonnesse_deq_eco,bench_mac_columns,4
lyonnesse_deq_eco,bench_passthrough_fast_ns,15.13
lyonnesse_deq_eco,bench_passthrough_slow_ns,27.93
lyonnesse_deq_eco,cell_area_um2,15200.4
lyonnesse_deq_eco,core_area_um2,54050.6
lyonnesse_deq_eco,die_area_um2,56078.2
lyonnesse_deq_eco,excepted_endpoints,20510
lyonnesse_deq_eco,exceptions,24
lyonnesse_deq_eco,hold_slack_ns,0.012717
lyonnesse_deq_eco,max_delays_ns,18.0345
lyonnesse_deq_eco,period_ns,1
lyonnesse_deq_eco,power_mw,83.8565
lyonnesse_deq_eco,setup_slack_ns,0.036717
lyonnesse_deq_eco,synth_cells,87724
lyonnesse_deq_eco,timed_endpoints,121277
lyonnesse_deq_eco,wire_length_um,1.13128e+06
