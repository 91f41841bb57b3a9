name,figure,value
sce,bench_busy_from_ns,273118
sce,bench_busy_to_ns,307658
sce,bench_pair_cycles,4800
sce,cell_area_um2,6357.58
sce,core_area_um2,58320
sce,die_area_um2,59492.2
sce,excepted_endpoints,400
sce,exceptions,10
sce,hold_slack_ns,0.005779
sce,max_delays_ns,0.868
sce,period_ns,0.868
sce,power_mw,138.791
sce,setup_slack_ns,0.030688
sce,synth_cells,32664
sce,timed_endpoints,34960
sce,wire_length_um,539342
sce_eco,bench_busy_from_ns,273118
sce_eco,bench_busy_to_ns,307658
sce_eco,bench_pair_cycles,4800
sce_eco,cell_area_um2,6419.97
sce_eco,core_area_um2,58320
sce_eco,die_area_um2,59492.2
sce_eco,eco_nets_rerouted,2030
sce_eco,excepted_endpoints,400
sce_eco,exceptions,10
sce_eco,hold_slack_ns,0.006014
sce_eco,max_delays_ns,0.868
sce_eco,period_ns,0.868
sce_eco,power_mw,138.982
sce_eco,setup_slack_ns,0.031474
sce_eco,synth_cells,33188
sce_eco,timed_endpoints,35160
sce_eco,wire_length_um,549919
sce_fast,bench_busy_from_ns,251528
sce_fast,bench_busy_to_ns,283448
sce_fast,bench_pair_cycles,4800
sce_fast,cell_area_um2,6585.26
sce_fast,core_area_um2,58320
sce_fast,die_area_um2,59492.2
sce_fast,excepted_endpoints,400
sce_fast,exceptions,10
sce_fast,hold_slack_ns,0.01523
sce_fast,max_delays_ns,0.8
sce_fast,period_ns,0.8
sce_fast,power_mw,151.059
sce_fast,setup_slack_ns,0.020844
sce_fast,synth_cells,33687
sce_fast,timed_endpoints,35160
sce_fast,wire_length_um,554552
sce_metal,bench_busy_from_ns,251528
sce_metal,bench_busy_to_ns,283448
sce_metal,bench_pair_cycles,4800
sce_metal,cell_area_um2,6798.49
sce_metal,core_area_um2,58320
sce_metal,die_area_um2,59492.2
sce_metal,excepted_endpoints,400
sce_metal,exceptions,10
sce_metal,hold_slack_ns,0.014168
sce_metal,max_delays_ns,0.8
sce_metal,period_ns,0.8
sce_metal,power_mw,151.508
sce_metal,setup_slack_ns,0.009875
sce_metal,synth_cells,33130
sce_metal,timed_endpoints,35160
sce_metal,wire_length_um,553760
sce_r15,bench_busy_from_ns,273118
sce_r15,bench_busy_to_ns,307658
sce_r15,bench_pair_cycles,4800
sce_r15,cell_area_um2,6413.39
sce_r15,core_area_um2,58320
sce_r15,die_area_um2,59492.2
sce_r15,excepted_endpoints,396
sce_r15,exceptions,10
sce_r15,hold_slack_ns,0.010366
sce_r15,max_delays_ns,0.868
sce_r15,period_ns,0.868
sce_r15,power_mw,138.895
sce_r15,setup_slack_ns,0.030491
sce_r15,synth_cells,33264
sce_r15,timed_endpoints,35164
sce_r15,wire_length_um,552976
sce_r16,bench_busy_from_ns,251528
sce_r16,bench_busy_to_ns,283448
sce_r16,bench_pair_cycles,4800
sce_r16,cell_area_um2,6607.77
sce_r16,core_area_um2,58320
sce_r16,die_area_um2,59492.2
sce_r16,excepted_endpoints,396
sce_r16,exceptions,10
sce_r16,hold_slack_ns,0.005096
sce_r16,max_delays_ns,0.8
sce_r16,period_ns,0.8
sce_r16,power_mw,151.39
sce_r16,setup_slack_ns,0.019554
sce_r16,synth_cells,33332
sce_r16,timed_endpoints,35164
sce_r16,wire_length_um,543118
sce_r17,bench_busy_from_ns,273118
sce_r17,bench_busy_to_ns,307658
sce_r17,bench_pair_cycles,4800
sce_r17,cell_area_um2,6404.8
sce_r17,core_area_um2,58320
sce_r17,die_area_um2,59492.2
sce_r17,excepted_endpoints,400
sce_r17,exceptions,10
sce_r17,hold_slack_ns,0.014073
sce_r17,max_delays_ns,0.868
sce_r17,period_ns,0.868
sce_r17,power_mw,139.138
sce_r17,setup_slack_ns,0.042139
sce_r17,synth_cells,33671
sce_r17,timed_endpoints,35176
sce_r17,wire_length_um,547911
sce_r18,bench_busy_from_ns,251528
sce_r18,bench_busy_to_ns,283448
sce_r18,bench_pair_cycles,4800
sce_r18,cell_area_um2,6637.12
sce_r18,core_area_um2,58320
sce_r18,die_area_um2,59492.2
sce_r18,excepted_endpoints,400
sce_r18,exceptions,10
sce_r18,hold_slack_ns,0.011981
sce_r18,max_delays_ns,0.8
sce_r18,period_ns,0.8
sce_r18,power_mw,151.412
sce_r18,setup_slack_ns,0.02169
sce_r18,synth_cells,33239
sce_r18,timed_endpoints,35176
sce_r18,wire_length_um,551182
sce_spare,bench_busy_from_ns,251528
sce_spare,bench_busy_to_ns,283448
sce_spare,bench_pair_cycles,4800
sce_spare,cell_area_um2,6798.49
sce_spare,core_area_um2,58320
sce_spare,die_area_um2,59492.2
sce_spare,excepted_endpoints,400
sce_spare,exceptions,10
sce_spare,hold_slack_ns,0.014255
sce_spare,max_delays_ns,0.8
sce_spare,period_ns,0.8
sce_spare,power_mw,151.507
sce_spare,setup_slack_ns,0.010224
sce_spare,synth_cells,33687
sce_spare,timed_endpoints,35160
sce_spare,wire_length_um,553199
