name,figure,value
raffia_dpd,bench_commit_early_landings,4
raffia_dpd,bench_commit_late_landings,4
raffia_dpd,bench_latency_cycles,16
raffia_dpd,bench_presetn_early_clears,56
raffia_dpd,bench_presetn_late_clears,56
raffia_dpd,bench_presetn_pclk_early_clears,282
raffia_dpd,bench_presetn_pclk_late_clears,6
raffia_dpd,bench_rst_dpd_n_early_clears,144
raffia_dpd,bench_rst_dpd_n_late_clears,144
raffia_dpd,bench_samples_per_clock,2
raffia_dpd,cell_area_um2,5438.76
raffia_dpd,core_area_um2,12856.9
raffia_dpd,die_area_um2,13479.2
raffia_dpd,excepted_endpoints,90
raffia_dpd,exceptions,11
raffia_dpd,hold_slack_ns,0.01204
raffia_dpd,latency_spread_cycles,0
raffia_dpd,max_delays_ns,1
raffia_dpd,period_ns,1
raffia_dpd,power_mw,51.1685
raffia_dpd,setup_slack_ns,0.046221
raffia_dpd,synth_cells,33936
raffia_dpd,timed_endpoints,24927
raffia_dpd,wire_length_um,237524
raffia_dpd_1200mhz,bench_commit_early_landings,7
raffia_dpd_1200mhz,bench_commit_late_landings,6
raffia_dpd_1200mhz,bench_latency_cycles,16
raffia_dpd_1200mhz,bench_presetn_early_clears,57
raffia_dpd_1200mhz,bench_presetn_late_clears,57
raffia_dpd_1200mhz,bench_presetn_pclk_early_clears,282
raffia_dpd_1200mhz,bench_presetn_pclk_late_clears,6
raffia_dpd_1200mhz,bench_rst_dpd_n_early_clears,144
raffia_dpd_1200mhz,bench_rst_dpd_n_late_clears,144
raffia_dpd_1200mhz,bench_samples_per_clock,2
raffia_dpd_1200mhz,bench_trap_early_landings,4
raffia_dpd_1200mhz,bench_trap_late_landings,4
raffia_dpd_1200mhz,cell_area_um2,5727.9
raffia_dpd_1200mhz,core_area_um2,12856.9
raffia_dpd_1200mhz,die_area_um2,13479.2
raffia_dpd_1200mhz,excepted_endpoints,106
raffia_dpd_1200mhz,exceptions,11
raffia_dpd_1200mhz,hold_slack_ns,0.011758
raffia_dpd_1200mhz,latency_spread_cycles,0
raffia_dpd_1200mhz,max_delays_ns,0.833
raffia_dpd_1200mhz,period_ns,0.833
raffia_dpd_1200mhz,power_mw,60.2217
raffia_dpd_1200mhz,setup_slack_ns,0.026855
raffia_dpd_1200mhz,synth_cells,36384
raffia_dpd_1200mhz,timed_endpoints,25127
raffia_dpd_1200mhz,wire_length_um,254401
raffia_dpd_compact,bench_commit_early_landings,6
raffia_dpd_compact,bench_commit_late_landings,6
raffia_dpd_compact,bench_latency_cycles,16
raffia_dpd_compact,bench_presetn_early_clears,56
raffia_dpd_compact,bench_presetn_late_clears,56
raffia_dpd_compact,bench_presetn_pclk_early_clears,282
raffia_dpd_compact,bench_presetn_pclk_late_clears,6
raffia_dpd_compact,bench_rst_dpd_n_early_clears,144
raffia_dpd_compact,bench_rst_dpd_n_late_clears,144
raffia_dpd_compact,bench_samples_per_clock,2
raffia_dpd_compact,bench_trap_early_landings,4
raffia_dpd_compact,bench_trap_late_landings,4
raffia_dpd_compact,cell_area_um2,5613.93
raffia_dpd_compact,core_area_um2,11556.2
raffia_dpd_compact,die_area_um2,12128.2
raffia_dpd_compact,excepted_endpoints,106
raffia_dpd_compact,exceptions,11
raffia_dpd_compact,hold_slack_ns,0.012796
raffia_dpd_compact,latency_spread_cycles,0
raffia_dpd_compact,max_delays_ns,1
raffia_dpd_compact,period_ns,1
raffia_dpd_compact,power_mw,32.1504
raffia_dpd_compact,setup_slack_ns,0.043803
raffia_dpd_compact,synth_cells,34590
raffia_dpd_compact,timed_endpoints,25455
raffia_dpd_compact,wire_length_um,225792
raffia_dpd_gated_tables,bench_commit_early_landings,6
raffia_dpd_gated_tables,bench_commit_late_landings,6
raffia_dpd_gated_tables,bench_latency_cycles,16
raffia_dpd_gated_tables,bench_presetn_early_clears,56
raffia_dpd_gated_tables,bench_presetn_late_clears,56
raffia_dpd_gated_tables,bench_presetn_pclk_early_clears,282
raffia_dpd_gated_tables,bench_presetn_pclk_late_clears,6
raffia_dpd_gated_tables,bench_rst_dpd_n_early_clears,144
raffia_dpd_gated_tables,bench_rst_dpd_n_late_clears,144
raffia_dpd_gated_tables,bench_samples_per_clock,2
raffia_dpd_gated_tables,bench_trap_early_landings,4
raffia_dpd_gated_tables,bench_trap_late_landings,4
raffia_dpd_gated_tables,cell_area_um2,5592.82
raffia_dpd_gated_tables,core_area_um2,12856.9
raffia_dpd_gated_tables,die_area_um2,13479.2
raffia_dpd_gated_tables,excepted_endpoints,106
raffia_dpd_gated_tables,exceptions,11
raffia_dpd_gated_tables,hold_slack_ns,0.003714
raffia_dpd_gated_tables,latency_spread_cycles,0
raffia_dpd_gated_tables,max_delays_ns,1
raffia_dpd_gated_tables,period_ns,1
raffia_dpd_gated_tables,power_mw,32.1713
raffia_dpd_gated_tables,setup_slack_ns,0.045365
raffia_dpd_gated_tables,synth_cells,34590
raffia_dpd_gated_tables,timed_endpoints,25455
raffia_dpd_gated_tables,wire_length_um,224841
raffia_dpd_spare_cells,bench_commit_early_landings,6
raffia_dpd_spare_cells,bench_commit_late_landings,6
raffia_dpd_spare_cells,bench_latency_cycles,16
raffia_dpd_spare_cells,bench_presetn_early_clears,56
raffia_dpd_spare_cells,bench_presetn_late_clears,56
raffia_dpd_spare_cells,bench_presetn_pclk_early_clears,282
raffia_dpd_spare_cells,bench_presetn_pclk_late_clears,6
raffia_dpd_spare_cells,bench_rst_dpd_n_early_clears,144
raffia_dpd_spare_cells,bench_rst_dpd_n_late_clears,144
raffia_dpd_spare_cells,bench_samples_per_clock,2
raffia_dpd_spare_cells,bench_trap_early_landings,4
raffia_dpd_spare_cells,bench_trap_late_landings,4
raffia_dpd_spare_cells,cell_area_um2,5552.36
raffia_dpd_spare_cells,core_area_um2,12856.9
raffia_dpd_spare_cells,die_area_um2,13479.2
raffia_dpd_spare_cells,excepted_endpoints,106
raffia_dpd_spare_cells,exceptions,11
raffia_dpd_spare_cells,hold_slack_ns,0.010804
raffia_dpd_spare_cells,latency_spread_cycles,0
raffia_dpd_spare_cells,max_delays_ns,1
raffia_dpd_spare_cells,period_ns,1
raffia_dpd_spare_cells,power_mw,51.2203
raffia_dpd_spare_cells,setup_slack_ns,0.030724
raffia_dpd_spare_cells,synth_cells,37934
raffia_dpd_spare_cells,timed_endpoints,25127
raffia_dpd_spare_cells,wire_length_um,240809
raffia_dpd_trap_decay,bench_commit_early_landings,6
raffia_dpd_trap_decay,bench_commit_late_landings,6
raffia_dpd_trap_decay,bench_latency_cycles,16
raffia_dpd_trap_decay,bench_presetn_early_clears,56
raffia_dpd_trap_decay,bench_presetn_late_clears,56
raffia_dpd_trap_decay,bench_presetn_pclk_early_clears,282
raffia_dpd_trap_decay,bench_presetn_pclk_late_clears,6
raffia_dpd_trap_decay,bench_rst_dpd_n_early_clears,144
raffia_dpd_trap_decay,bench_rst_dpd_n_late_clears,144
raffia_dpd_trap_decay,bench_samples_per_clock,2
raffia_dpd_trap_decay,bench_trap_early_landings,4
raffia_dpd_trap_decay,bench_trap_late_landings,4
raffia_dpd_trap_decay,cell_area_um2,5477.04
raffia_dpd_trap_decay,core_area_um2,12856.9
raffia_dpd_trap_decay,die_area_um2,13479.2
raffia_dpd_trap_decay,excepted_endpoints,106
raffia_dpd_trap_decay,exceptions,11
raffia_dpd_trap_decay,hold_slack_ns,0.010795
raffia_dpd_trap_decay,latency_spread_cycles,0
raffia_dpd_trap_decay,max_delays_ns,1
raffia_dpd_trap_decay,period_ns,1
raffia_dpd_trap_decay,power_mw,51.2196
raffia_dpd_trap_decay,setup_slack_ns,0.030725
raffia_dpd_trap_decay,synth_cells,34538
raffia_dpd_trap_decay,timed_endpoints,25127
raffia_dpd_trap_decay,wire_length_um,240285
raffia_dpd_trap_readback,bench_commit_early_landings,6
raffia_dpd_trap_readback,bench_commit_late_landings,6
raffia_dpd_trap_readback,bench_latency_cycles,16
raffia_dpd_trap_readback,bench_presetn_early_clears,56
raffia_dpd_trap_readback,bench_presetn_late_clears,56
raffia_dpd_trap_readback,bench_presetn_pclk_early_clears,282
raffia_dpd_trap_readback,bench_presetn_pclk_late_clears,6
raffia_dpd_trap_readback,bench_rst_dpd_n_early_clears,144
raffia_dpd_trap_readback,bench_rst_dpd_n_late_clears,144
raffia_dpd_trap_readback,bench_samples_per_clock,2
raffia_dpd_trap_readback,bench_trap_early_landings,4
raffia_dpd_trap_readback,bench_trap_late_landings,4
raffia_dpd_trap_readback,cell_area_um2,5552.36
raffia_dpd_trap_readback,core_area_um2,12856.9
raffia_dpd_trap_readback,die_area_um2,13479.2
raffia_dpd_trap_readback,excepted_endpoints,106
raffia_dpd_trap_readback,exceptions,11
raffia_dpd_trap_readback,hold_slack_ns,0.012655
raffia_dpd_trap_readback,latency_spread_cycles,0
raffia_dpd_trap_readback,max_delays_ns,1
raffia_dpd_trap_readback,period_ns,1
raffia_dpd_trap_readback,power_mw,51.2204
raffia_dpd_trap_readback,setup_slack_ns,0.030725
raffia_dpd_trap_readback,synth_cells,34432
raffia_dpd_trap_readback,timed_endpoints,25127
raffia_dpd_trap_readback,wire_length_um,240981
