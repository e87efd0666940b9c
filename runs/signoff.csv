name,figure,value
kohuhu_sd,bench_cycles_per_vector,5.76
kohuhu_sd,bench_latency_cycles,197
kohuhu_sd,cell_area_um2,22244.9
kohuhu_sd,core_area_um2,42719.4
kohuhu_sd,die_area_um2,44096.9
kohuhu_sd,die_aspect,1.49074
kohuhu_sd,excepted_endpoints,500
kohuhu_sd,exceptions,10
kohuhu_sd,hold_slack_ns,0.007084
kohuhu_sd,max_delays_ns,13.37
kohuhu_sd,period_ns,0.87
kohuhu_sd,power_mw,118.485
kohuhu_sd,setup_slack_ns,0.018423
kohuhu_sd,synth_cells,103678
kohuhu_sd,timed_endpoints,139910
kohuhu_sd,wire_length_um,902072
kohuhu_sd_1250,bench_cycles_per_vector,5.76
kohuhu_sd_1250,bench_latency_cycles,197
kohuhu_sd_1250,cell_area_um2,23859.3
kohuhu_sd_1250,core_area_um2,42719.4
kohuhu_sd_1250,die_area_um2,44096.9
kohuhu_sd_1250,die_aspect,1.49074
kohuhu_sd_1250,excepted_endpoints,504
kohuhu_sd_1250,exceptions,10
kohuhu_sd_1250,hold_slack_ns,0.006442
kohuhu_sd_1250,max_delays_ns,13.3
kohuhu_sd_1250,period_ns,0.8
kohuhu_sd_1250,power_mw,133.833
kohuhu_sd_1250,setup_slack_ns,0.024497
kohuhu_sd_1250,synth_cells,111200
kohuhu_sd_1250,timed_endpoints,143444
kohuhu_sd_1250,wire_length_um,943785
kohuhu_sd_eco1,bench_cycles_per_vector,5.76
kohuhu_sd_eco1,bench_latency_cycles,197
kohuhu_sd_eco1,cell_area_um2,22602.9
kohuhu_sd_eco1,core_area_um2,42719.4
kohuhu_sd_eco1,die_area_um2,44096.9
kohuhu_sd_eco1,die_aspect,1.49074
kohuhu_sd_eco1,excepted_endpoints,500
kohuhu_sd_eco1,exceptions,10
kohuhu_sd_eco1,hold_slack_ns,0.00439
kohuhu_sd_eco1,max_delays_ns,13.37
kohuhu_sd_eco1,period_ns,0.87
kohuhu_sd_eco1,power_mw,118.938
kohuhu_sd_eco1,setup_slack_ns,0.019023
kohuhu_sd_eco1,synth_cells,103759
kohuhu_sd_eco1,timed_endpoints,140112
kohuhu_sd_eco1,wire_length_um,910604
kohuhu_sd_eco2,bench_cycles_per_vector,5.76
kohuhu_sd_eco2,bench_latency_cycles,197
kohuhu_sd_eco2,cell_area_um2,22602.9
kohuhu_sd_eco2,core_area_um2,42719.4
kohuhu_sd_eco2,die_area_um2,44096.9
kohuhu_sd_eco2,die_aspect,1.49074
kohuhu_sd_eco2,excepted_endpoints,500
kohuhu_sd_eco2,exceptions,10
kohuhu_sd_eco2,hold_slack_ns,0.00323
kohuhu_sd_eco2,max_delays_ns,13.37
kohuhu_sd_eco2,period_ns,0.87
kohuhu_sd_eco2,power_mw,118.977
kohuhu_sd_eco2,setup_slack_ns,0.018452
kohuhu_sd_eco2,synth_cells,103489
kohuhu_sd_eco2,timed_endpoints,140200
kohuhu_sd_eco2,wire_length_um,918652
kohuhu_sd_eco3,bench_cycles_per_vector,5.76
kohuhu_sd_eco3,bench_latency_cycles,197
kohuhu_sd_eco3,cell_area_um2,22602.9
kohuhu_sd_eco3,core_area_um2,42719.4
kohuhu_sd_eco3,die_area_um2,44096.9
kohuhu_sd_eco3,die_aspect,1.49074
kohuhu_sd_eco3,excepted_endpoints,500
kohuhu_sd_eco3,exceptions,10
kohuhu_sd_eco3,hold_slack_ns,0.00323
kohuhu_sd_eco3,max_delays_ns,13.37
kohuhu_sd_eco3,period_ns,0.87
kohuhu_sd_eco3,power_mw,118.968
kohuhu_sd_eco3,setup_slack_ns,0.018452
kohuhu_sd_eco3,synth_cells,103179
kohuhu_sd_eco3,timed_endpoints,140204
kohuhu_sd_eco3,wire_length_um,918713
kohuhu_sd_r14,bench_cycles_per_vector,5.755
kohuhu_sd_r14,bench_latency_cycles,197
kohuhu_sd_r14,cell_area_um2,22996.6
kohuhu_sd_r14,core_area_um2,42719.4
kohuhu_sd_r14,die_area_um2,44096.9
kohuhu_sd_r14,die_aspect,1.49074
kohuhu_sd_r14,excepted_endpoints,500
kohuhu_sd_r14,exceptions,10
kohuhu_sd_r14,hold_slack_ns,0.007252
kohuhu_sd_r14,max_delays_ns,13.37
kohuhu_sd_r14,period_ns,0.87
kohuhu_sd_r14,power_mw,119.756
kohuhu_sd_r14,setup_slack_ns,0.031493
kohuhu_sd_r14,synth_cells,105090
kohuhu_sd_r14,timed_endpoints,141294
kohuhu_sd_r14,wire_length_um,912333
kohuhu_sd_r21,bench_cycles_per_vector,5.755
kohuhu_sd_r21,bench_latency_cycles,197
kohuhu_sd_r21,cell_area_um2,23916.4
kohuhu_sd_r21,core_area_um2,42719.4
kohuhu_sd_r21,die_area_um2,44096.9
kohuhu_sd_r21,die_aspect,1.49074
kohuhu_sd_r21,excepted_endpoints,496
kohuhu_sd_r21,exceptions,10
kohuhu_sd_r21,hold_slack_ns,0.007016
kohuhu_sd_r21,max_delays_ns,13.3
kohuhu_sd_r21,period_ns,0.8
kohuhu_sd_r21,power_mw,134.21
kohuhu_sd_r21,setup_slack_ns,0.022994
kohuhu_sd_r21,synth_cells,107861
kohuhu_sd_r21,timed_endpoints,144538
kohuhu_sd_r21,wire_length_um,931636
