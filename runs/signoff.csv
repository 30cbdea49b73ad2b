name,figure,value
dabih_spe,bench_cycles,4512
dabih_spe,bench_ideal_cycles,4390
dabih_spe,bench_latency_cycles,9
dabih_spe,bench_latency_spread_cycles,0
dabih_spe,cell_area_um2,8668.66
dabih_spe,core_area_um2,23830
dabih_spe,die_area_um2,25547
dabih_spe,die_aspect_ratio,1.6
dabih_spe,excepted_endpoints,0
dabih_spe,exceptions,2
dabih_spe,hold_slack_ns,0.005757
dabih_spe,period_ns,0.941
dabih_spe,power_mw,47.4722
dabih_spe,setup_slack_ns,0.00562
dabih_spe,synth_cells,56389
dabih_spe,throughput_ratio,0.972961
dabih_spe,timed_endpoints,27874
dabih_spe,wire_length_um,590932
dabih_spe_eco1,bench_cycles,4512
dabih_spe_eco1,bench_ideal_cycles,4390
dabih_spe_eco1,bench_latency_cycles,9
dabih_spe_eco1,bench_latency_spread_cycles,0
dabih_spe_eco1,cell_area_um2,8671.7
dabih_spe_eco1,core_area_um2,23830
dabih_spe_eco1,die_area_um2,25547
dabih_spe_eco1,die_aspect_ratio,1.6
dabih_spe_eco1,excepted_endpoints,0
dabih_spe_eco1,exceptions,2
dabih_spe_eco1,hold_slack_ns,0.00561
dabih_spe_eco1,period_ns,0.941
dabih_spe_eco1,power_mw,47.4864
dabih_spe_eco1,setup_slack_ns,0.014079
dabih_spe_eco1,synth_cells,56509
dabih_spe_eco1,throughput_ratio,0.972961
dabih_spe_eco1,timed_endpoints,27874
dabih_spe_eco1,wire_length_um,592277
