name,figure,value
afyon_rbc,bench_cycles,12936
afyon_rbc,bench_ingress_cycles_per_kword,1000
afyon_rbc,bench_nand_cycles_per_kbeat,2000
afyon_rbc,bench_nand_latency_max_edges,9
afyon_rbc,bench_read_cycles_per_kbeat,2000
afyon_rbc,bench_write_cycles_per_kbeat,2000
afyon_rbc,cell_area_um2,940175
afyon_rbc,core_area_um2,3.35088e+06
afyon_rbc,die_area_um2,3.49827e+06
afyon_rbc,excepted_endpoints,814
afyon_rbc,exceptions,18
afyon_rbc,hold_slack_ns,0.081839
afyon_rbc,max_delays_ns,8.695
afyon_rbc,period_ns,8.695
afyon_rbc,power_mw,63.1283
afyon_rbc,setup_slack_ns,1.17888
afyon_rbc,synth_cells,33386
afyon_rbc,timed_endpoints,43844
afyon_rbc,wire_length_um,3.16627e+06
afyon_rbc_130,bench_cycles,14665
afyon_rbc_130,bench_ingress_cycles_per_kword,1000
afyon_rbc_130,bench_nand_cycles_per_kbeat,2000
afyon_rbc_130,bench_nand_latency_max_edges,9
afyon_rbc_130,bench_read_cycles_per_kbeat,2000
afyon_rbc_130,bench_write_cycles_per_kbeat,2000
afyon_rbc_130,cell_area_um2,938921
afyon_rbc_130,core_area_um2,3.35088e+06
afyon_rbc_130,die_area_um2,3.49827e+06
afyon_rbc_130,excepted_endpoints,904
afyon_rbc_130,exceptions,18
afyon_rbc_130,hold_slack_ns,0.094647
afyon_rbc_130,max_delays_ns,7.692
afyon_rbc_130,period_ns,7.692
afyon_rbc_130,power_mw,49.486
afyon_rbc_130,setup_slack_ns,0.27129
afyon_rbc_130,synth_cells,32595
afyon_rbc_130,timed_endpoints,46067
afyon_rbc_130,wire_length_um,3.29897e+06
afyon_rbc_1v2,bench_cycles,12936
afyon_rbc_1v2,bench_ingress_cycles_per_kword,1000
afyon_rbc_1v2,bench_nand_cycles_per_kbeat,2000
afyon_rbc_1v2,bench_nand_latency_max_edges,9
afyon_rbc_1v2,bench_read_cycles_per_kbeat,2000
afyon_rbc_1v2,bench_write_cycles_per_kbeat,2000
afyon_rbc_1v2,cell_area_um2,946790
afyon_rbc_1v2,core_area_um2,3.35088e+06
afyon_rbc_1v2,die_area_um2,3.49827e+06
afyon_rbc_1v2,excepted_endpoints,814
afyon_rbc_1v2,exceptions,18
afyon_rbc_1v2,hold_slack_ns,0.085517
afyon_rbc_1v2,max_delays_ns,8.695
afyon_rbc_1v2,period_ns,8.695
afyon_rbc_1v2,power_mw,63.1505
afyon_rbc_1v2,setup_slack_ns,1.14208
afyon_rbc_1v2,synth_cells,33403
afyon_rbc_1v2,timed_endpoints,43847
afyon_rbc_1v2,wire_length_um,3.2374e+06
afyon_rbc_1v3,bench_cycles,13074
afyon_rbc_1v3,bench_ingress_cycles_per_kword,1000
afyon_rbc_1v3,bench_nand_cycles_per_kbeat,2000
afyon_rbc_1v3,bench_nand_latency_max_edges,9
afyon_rbc_1v3,bench_read_cycles_per_kbeat,2000
afyon_rbc_1v3,bench_write_cycles_per_kbeat,2000
afyon_rbc_1v3,cell_area_um2,961102
afyon_rbc_1v3,core_area_um2,3.35088e+06
afyon_rbc_1v3,die_area_um2,3.49827e+06
afyon_rbc_1v3,excepted_endpoints,902
afyon_rbc_1v3,exceptions,18
afyon_rbc_1v3,hold_slack_ns,0.088334
afyon_rbc_1v3,max_delays_ns,8.695
afyon_rbc_1v3,period_ns,8.695
afyon_rbc_1v3,power_mw,63.5814
afyon_rbc_1v3,setup_slack_ns,0.844793
afyon_rbc_1v3,synth_cells,34239
afyon_rbc_1v3,timed_endpoints,44242
afyon_rbc_1v3,wire_length_um,3.37013e+06
afyon_rbc_1v4,bench_cycles,13074
afyon_rbc_1v4,bench_ingress_cycles_per_kword,1000
afyon_rbc_1v4,bench_nand_cycles_per_kbeat,2000
afyon_rbc_1v4,bench_nand_latency_max_edges,9
afyon_rbc_1v4,bench_read_cycles_per_kbeat,2000
afyon_rbc_1v4,bench_write_cycles_per_kbeat,2000
afyon_rbc_1v4,cell_area_um2,894389
afyon_rbc_1v4,core_area_um2,3.35088e+06
afyon_rbc_1v4,die_area_um2,3.49827e+06
afyon_rbc_1v4,excepted_endpoints,902
afyon_rbc_1v4,exceptions,18
afyon_rbc_1v4,hold_slack_ns,0.075912
afyon_rbc_1v4,max_delays_ns,8.695
afyon_rbc_1v4,period_ns,8.695
afyon_rbc_1v4,power_mw,47.0026
afyon_rbc_1v4,setup_slack_ns,1.13047
afyon_rbc_1v4,synth_cells,31355
afyon_rbc_1v4,timed_endpoints,44258
afyon_rbc_1v4,wire_length_um,3.15906e+06
afyon_rbc_1v6,bench_cycles,13124
afyon_rbc_1v6,bench_ingress_cycles_per_kword,1000
afyon_rbc_1v6,bench_nand_cycles_per_kbeat,2000
afyon_rbc_1v6,bench_nand_latency_max_edges,9
afyon_rbc_1v6,bench_read_cycles_per_kbeat,2000
afyon_rbc_1v6,bench_write_cycles_per_kbeat,2000
afyon_rbc_1v6,cell_area_um2,924694
afyon_rbc_1v6,core_area_um2,3.35088e+06
afyon_rbc_1v6,die_area_um2,3.49827e+06
afyon_rbc_1v6,excepted_endpoints,904
afyon_rbc_1v6,exceptions,18
afyon_rbc_1v6,hold_slack_ns,0.103793
afyon_rbc_1v6,max_delays_ns,8.695
afyon_rbc_1v6,period_ns,8.695
afyon_rbc_1v6,power_mw,46.8952
afyon_rbc_1v6,setup_slack_ns,1.3098
afyon_rbc_1v6,synth_cells,32483
afyon_rbc_1v6,timed_endpoints,46067
afyon_rbc_1v6,wire_length_um,3.37834e+06
afyon_rbc_eco,bench_cycles,12936
afyon_rbc_eco,bench_ingress_cycles_per_kword,1000
afyon_rbc_eco,bench_nand_cycles_per_kbeat,2000
afyon_rbc_eco,bench_nand_latency_max_edges,9
afyon_rbc_eco,bench_read_cycles_per_kbeat,2000
afyon_rbc_eco,bench_write_cycles_per_kbeat,2000
afyon_rbc_eco,cell_area_um2,946790
afyon_rbc_eco,core_area_um2,3.35088e+06
afyon_rbc_eco,die_area_um2,3.49827e+06
afyon_rbc_eco,excepted_endpoints,814
afyon_rbc_eco,exceptions,18
afyon_rbc_eco,hold_slack_ns,0.085508
afyon_rbc_eco,max_delays_ns,8.695
afyon_rbc_eco,period_ns,8.695
afyon_rbc_eco,power_mw,63.1427
afyon_rbc_eco,setup_slack_ns,1.14221
afyon_rbc_eco,synth_cells,33376
afyon_rbc_eco,timed_endpoints,43844
afyon_rbc_eco,wire_length_um,3.23589e+06
