name,figure,value
hazel_cls,bench_latency_cycles,11
hazel_cls,bench_lookup_mpps,900
hazel_cls,cell_area_um2,4897.9
hazel_cls,core_area_um2,52303.2
hazel_cls,die_area_um2,55566.4
hazel_cls,excepted_endpoints,2168
hazel_cls,exceptions,10
hazel_cls,hold_slack_ns,0.012067
hazel_cls,max_delays_ns,1
hazel_cls,period_ns,1
hazel_cls,power_mw,72.357
hazel_cls,setup_slack_ns,0.075566
hazel_cls,synth_cells,21219
hazel_cls,timed_endpoints,31040
hazel_cls,wire_length_um,731379
hazel_cls_1.1,bench_latency_cycles,11
hazel_cls_1.1,bench_lookup_mpps,900
hazel_cls_1.1,cell_area_um2,5083.04
hazel_cls_1.1,core_area_um2,52303.2
hazel_cls_1.1,die_area_um2,55566.4
hazel_cls_1.1,excepted_endpoints,2176
hazel_cls_1.1,exceptions,10
hazel_cls_1.1,hold_slack_ns,0.012067
hazel_cls_1.1,max_delays_ns,1
hazel_cls_1.1,period_ns,1
hazel_cls_1.1,power_mw,73.5776
hazel_cls_1.1,setup_slack_ns,0.076935
hazel_cls_1.1,synth_cells,21539
hazel_cls_1.1,timed_endpoints,32238
hazel_cls_1.1,wire_length_um,742435
hazel_cls_1.2,bench_latency_cycles,11
hazel_cls_1.2,bench_lookup_mpps,900
hazel_cls_1.2,cell_area_um2,4732.32
hazel_cls_1.2,cell_power_mw,13.0655
hazel_cls_1.2,clock_network_mw,2.85193
hazel_cls_1.2,core_area_um2,52303.2
hazel_cls_1.2,die_area_um2,55566.4
hazel_cls_1.2,excepted_endpoints,2176
hazel_cls_1.2,exceptions,10
hazel_cls_1.2,hold_slack_ns,0.018081
hazel_cls_1.2,leakage_mw,2.75321
hazel_cls_1.2,max_delays_ns,1
hazel_cls_1.2,period_ns,1
hazel_cls_1.2,power_mw,73.0431
hazel_cls_1.2,setup_slack_ns,0.038019
hazel_cls_1.2,synth_cells,21539
hazel_cls_1.2,timed_endpoints,32238
hazel_cls_1.2,wire_length_um,702646
hazel_cls_1.3,bench_latency_cycles,11
hazel_cls_1.3,bench_lookup_mpps,990.1
hazel_cls_1.3,cell_area_um2,4852.52
hazel_cls_1.3,cell_power_mw,14.7782
hazel_cls_1.3,clock_network_mw,3.24183
hazel_cls_1.3,core_area_um2,52303.2
hazel_cls_1.3,die_area_um2,55566.4
hazel_cls_1.3,excepted_endpoints,2176
hazel_cls_1.3,exceptions,10
hazel_cls_1.3,hold_slack_ns,0.011828
hazel_cls_1.3,leakage_mw,2.78878
hazel_cls_1.3,max_delays_ns,0.9
hazel_cls_1.3,period_ns,0.909
hazel_cls_1.3,power_mw,80.2701
hazel_cls_1.3,setup_slack_ns,0.003855
hazel_cls_1.3,synth_cells,22026
hazel_cls_1.3,timed_endpoints,32278
hazel_cls_1.3,wire_length_um,715882
hazel_cls_1.4,bench_latency_cycles,11
hazel_cls_1.4,bench_lookup_mpps,900
hazel_cls_1.4,cell_area_um2,4786.91
hazel_cls_1.4,cell_power_mw,13.0857
hazel_cls_1.4,clock_network_mw,2.85484
hazel_cls_1.4,core_area_um2,52303.2
hazel_cls_1.4,die_area_um2,55566.4
hazel_cls_1.4,excepted_endpoints,2176
hazel_cls_1.4,exceptions,10
hazel_cls_1.4,hold_slack_ns,0.015193
hazel_cls_1.4,leakage_mw,2.75326
hazel_cls_1.4,max_delays_ns,1
hazel_cls_1.4,period_ns,1
hazel_cls_1.4,power_mw,73.0634
hazel_cls_1.4,setup_slack_ns,0.038019
hazel_cls_1.4,synth_cells,21704
hazel_cls_1.4,timed_endpoints,32278
hazel_cls_1.4,wire_length_um,702966
hazel_cls_1.5,bench_latency_cycles,11
hazel_cls_1.5,bench_lookup_mpps,990.1
hazel_cls_1.5,cell_area_um2,4907.48
hazel_cls_1.5,cell_power_mw,14.6913
hazel_cls_1.5,clock_network_mw,3.22754
hazel_cls_1.5,core_area_um2,52303.2
hazel_cls_1.5,die_area_um2,55566.4
hazel_cls_1.5,excepted_endpoints,2176
hazel_cls_1.5,exceptions,10
hazel_cls_1.5,hold_slack_ns,0.008787
hazel_cls_1.5,leakage_mw,2.74158
hazel_cls_1.5,max_delays_ns,0.9
hazel_cls_1.5,period_ns,0.909
hazel_cls_1.5,power_mw,80.1873
hazel_cls_1.5,setup_slack_ns,0.021424
hazel_cls_1.5,synth_cells,22026
hazel_cls_1.5,timed_endpoints,32278
hazel_cls_1.5,wire_length_um,723078
hazel_cls_c,bench_latency_cycles,11
hazel_cls_c,bench_lookup_mpps,900
hazel_cls_c,cell_area_um2,4773.87
hazel_cls_c,cell_power_mw,13.0344
hazel_cls_c,clock_network_mw,2.9369
hazel_cls_c,core_area_um2,45558.3
hazel_cls_c,die_area_um2,48642
hazel_cls_c,excepted_endpoints,2176
hazel_cls_c,exceptions,10
hazel_cls_c,hold_slack_ns,0.016637
hazel_cls_c,leakage_mw,2.72726
hazel_cls_c,max_delays_ns,1
hazel_cls_c,period_ns,1
hazel_cls_c,power_mw,73.0175
hazel_cls_c,setup_slack_ns,0.03479
hazel_cls_c,synth_cells,21704
hazel_cls_c,timed_endpoints,32278
hazel_cls_c,wire_length_um,687224
hazel_cls_s4,bench_latency_cycles,11
hazel_cls_s4,bench_lookup_mpps,900
hazel_cls_s4,cell_area_um2,3732.07
hazel_cls_s4,cell_power_mw,9.98039
hazel_cls_s4,clock_network_mw,2.34101
hazel_cls_s4,core_area_um2,40285.5
hazel_cls_s4,die_area_um2,43154.6
hazel_cls_s4,excepted_endpoints,2176
hazel_cls_s4,exceptions,10
hazel_cls_s4,hold_slack_ns,0.013883
hazel_cls_s4,leakage_mw,2.20489
hazel_cls_s4,max_delays_ns,1
hazel_cls_s4,period_ns,1
hazel_cls_s4,power_mw,58.5037
hazel_cls_s4,setup_slack_ns,0.048377
hazel_cls_s4,synth_cells,17879
hazel_cls_s4,timed_endpoints,26720
hazel_cls_s4,wire_length_um,439830
hazel_cls_s4_1.1,bench_latency_cycles,11
hazel_cls_s4_1.1,bench_lookup_mpps,900
hazel_cls_s4_1.1,cell_area_um2,3779.11
hazel_cls_s4_1.1,cell_power_mw,10.0001
hazel_cls_s4_1.1,clock_network_mw,2.34394
hazel_cls_s4_1.1,core_area_um2,40285.5
hazel_cls_s4_1.1,die_area_um2,43154.6
hazel_cls_s4_1.1,excepted_endpoints,2176
hazel_cls_s4_1.1,exceptions,10
hazel_cls_s4_1.1,hold_slack_ns,0.013883
hazel_cls_s4_1.1,leakage_mw,2.20493
hazel_cls_s4_1.1,max_delays_ns,1
hazel_cls_s4_1.1,period_ns,1
hazel_cls_s4_1.1,power_mw,58.5234
hazel_cls_s4_1.1,setup_slack_ns,0.048336
hazel_cls_s4_1.1,synth_cells,17858
hazel_cls_s4_1.1,timed_endpoints,26760
hazel_cls_s4_1.1,wire_length_um,440124
