name,figure,value
vavau_doa,bench_cycles_per_detection,523
vavau_doa,bench_latency_cycles,1078
vavau_doa,bench_paced_cycles_per_detection,544
vavau_doa,bench_power_from_ns,45530.1
vavau_doa,bench_power_to_ns,56167.9
vavau_doa,cell_area_um2,10519.2
vavau_doa,core_area_um2,27078.6
vavau_doa,die_area_um2,28544.7
vavau_doa,die_aspect_ratio,1.44808
vavau_doa,excepted_endpoints,249
vavau_doa,exceptions,9
vavau_doa,hold_slack_ns,0.009407
vavau_doa,max_delays_ns,5.056
vavau_doa,period_ns,0.678
vavau_doa,power_mw,149.419
vavau_doa,setup_slack_ns,0.030455
vavau_doa,synth_cells,66703
vavau_doa,timed_endpoints,56977
vavau_doa,wire_length_um,355130
vavau_doa-eco1,bench_cycles_per_detection,523
vavau_doa-eco1,bench_latency_cycles,1078
vavau_doa-eco1,bench_paced_cycles_per_detection,544
vavau_doa-eco1,bench_power_from_ns,45530.1
vavau_doa-eco1,bench_power_to_ns,56167.9
vavau_doa-eco1,cell_area_um2,10539.5
vavau_doa-eco1,core_area_um2,27078.6
vavau_doa-eco1,die_area_um2,28544.7
vavau_doa-eco1,die_aspect_ratio,1.44808
vavau_doa-eco1,excepted_endpoints,261
vavau_doa-eco1,exceptions,9
vavau_doa-eco1,hold_slack_ns,0.009851
vavau_doa-eco1,max_delays_ns,5.056
vavau_doa-eco1,period_ns,0.678
vavau_doa-eco1,power_mw,149.465
vavau_doa-eco1,setup_slack_ns,0.030455
vavau_doa-eco1,synth_cells,66627
vavau_doa-eco1,timed_endpoints,57102
vavau_doa-eco1,wire_length_um,357748
vavau_doa_1600,bench_cycles_per_detection,523
vavau_doa_1600,bench_latency_cycles,1078
vavau_doa_1600,bench_paced_cycles_per_detection,544
vavau_doa_1600,bench_power_from_ns,45445
vavau_doa_1600,bench_power_to_ns,55235.5
vavau_doa_1600,cell_area_um2,10912.9
vavau_doa_1600,core_area_um2,27078.6
vavau_doa_1600,die_area_um2,28544.7
vavau_doa_1600,die_aspect_ratio,1.44808
vavau_doa_1600,excepted_endpoints,261
vavau_doa_1600,exceptions,9
vavau_doa_1600,hold_slack_ns,0.005631
vavau_doa_1600,max_delays_ns,4.95
vavau_doa_1600,period_ns,0.625
vavau_doa_1600,power_mw,161.222
vavau_doa_1600,setup_slack_ns,0.02283
vavau_doa_1600,synth_cells,68123
vavau_doa_1600,timed_endpoints,57097
vavau_doa_1600,wire_length_um,370302
vavau_doa_1600-eco2,bench_cycles_per_detection,523
vavau_doa_1600-eco2,bench_latency_cycles,1078
vavau_doa_1600-eco2,bench_paced_cycles_per_detection,544
vavau_doa_1600-eco2,bench_power_from_ns,45445
vavau_doa_1600-eco2,bench_power_to_ns,55235.5
vavau_doa_1600-eco2,cell_area_um2,11021.2
vavau_doa_1600-eco2,core_area_um2,27078.6
vavau_doa_1600-eco2,die_area_um2,28544.7
vavau_doa_1600-eco2,die_aspect_ratio,1.44808
vavau_doa_1600-eco2,excepted_endpoints,263
vavau_doa_1600-eco2,exceptions,9
vavau_doa_1600-eco2,hold_slack_ns,0.004859
vavau_doa_1600-eco2,max_delays_ns,4.95
vavau_doa_1600-eco2,period_ns,0.625
vavau_doa_1600-eco2,power_mw,162.229
vavau_doa_1600-eco2,setup_slack_ns,0.025191
vavau_doa_1600-eco2,synth_cells,68079
vavau_doa_1600-eco2,timed_endpoints,57407
vavau_doa_1600-eco2,wire_length_um,373661
vavau_doa_1600-spares,bench_cycles_per_detection,523
vavau_doa_1600-spares,bench_latency_cycles,1078
vavau_doa_1600-spares,bench_paced_cycles_per_detection,544
vavau_doa_1600-spares,bench_power_from_ns,45445
vavau_doa_1600-spares,bench_power_to_ns,55235.5
vavau_doa_1600-spares,cell_area_um2,11021.2
vavau_doa_1600-spares,core_area_um2,27078.6
vavau_doa_1600-spares,die_area_um2,28544.7
vavau_doa_1600-spares,die_aspect_ratio,1.44808
vavau_doa_1600-spares,excepted_endpoints,261
vavau_doa_1600-spares,exceptions,9
vavau_doa_1600-spares,hold_slack_ns,0.004829
vavau_doa_1600-spares,max_delays_ns,4.95
vavau_doa_1600-spares,period_ns,0.625
vavau_doa_1600-spares,power_mw,162.226
vavau_doa_1600-spares,setup_slack_ns,0.025191
vavau_doa_1600-spares,synth_cells,68123
vavau_doa_1600-spares,timed_endpoints,57397
vavau_doa_1600-spares,wire_length_um,372762
vavau_doa_l2,bench_cycles_per_detection,1034
vavau_doa_l2,bench_latency_cycles,2124
vavau_doa_l2,bench_paced_cycles_per_detection,1088
vavau_doa_l2,bench_power_from_ns,46564
vavau_doa_l2,bench_power_to_ns,67595.6
vavau_doa_l2,cell_area_um2,6988.24
vavau_doa_l2,core_area_um2,21293.8
vavau_doa_l2,die_area_um2,22595.5
vavau_doa_l2,die_aspect_ratio,1.43966
vavau_doa_l2,excepted_endpoints,263
vavau_doa_l2,exceptions,9
vavau_doa_l2,hold_slack_ns,0.009227
vavau_doa_l2,max_delays_ns,5.056
vavau_doa_l2,period_ns,0.678
vavau_doa_l2,power_mw,110.856
vavau_doa_l2,setup_slack_ns,0.043878
vavau_doa_l2,synth_cells,42569
vavau_doa_l2,timed_endpoints,38950
vavau_doa_l2,wire_length_um,249122
