name,figure,value
mpr_part_1200,bench_cycles,7023
mpr_part_1200,bench_fill_window_end_ns,4631
mpr_part_1200,bench_fill_window_start_ns,4420
mpr_part_1200,bench_hit_samples_per_kcycle,1000
mpr_part_1200,bench_hit_window_end_ns,4380
mpr_part_1200,bench_hit_window_start_ns,160
mpr_part_1200,cell_area_um2,3947.72
mpr_part_1200,core_area_um2,11750
mpr_part_1200,die_area_um2,12232.6
mpr_part_1200,excepted_endpoints,0
mpr_part_1200,exceptions,3
mpr_part_1200,hold_slack_ns,0.010623
mpr_part_1200,period_ns,0.83
mpr_part_1200,power_mw,35.2545
mpr_part_1200,setup_slack_ns,0.03113
mpr_part_1200,synth_cells,19465
mpr_part_1200,timed_endpoints,36140
mpr_part_1200,wire_length_um,155255
mpr_top_1200,bench_fill_window_end_ns,5558.93
mpr_top_1200,bench_fill_window_start_ns,2160.07
mpr_top_1200,bench_hit_samples_per_kcycle,3998.5
mpr_top_1200,bench_hit_window_end_ns,1967.09
mpr_top_1200,bench_hit_window_start_ns,426.041
mpr_top_1200,bench_keep_fill_cycles_kept,4603
mpr_top_1200,bench_keep_fill_cycles_read,4627
mpr_top_1200,bench_keep_fill_reads_kept,256
mpr_top_1200,bench_keep_fill_reads_read,256
mpr_top_1200,bench_keep_resident_cycles_kept,2266
mpr_top_1200,bench_keep_resident_cycles_read,2334
mpr_top_1200,bench_keep_review_bricks,28
mpr_top_1200,bench_keep_review_cycles_kept,4933
mpr_top_1200,bench_keep_review_cycles_read,5394
mpr_top_1200,bench_r_acceptance_beat_interleave_pct,100
mpr_top_1200,bench_r_acceptance_burst_interleave_pct,100
mpr_top_1200,cell_area_um2,5562.05
mpr_top_1200,core_area_um2,17718
mpr_top_1200,die_area_um2,70156
mpr_top_1200,excepted_endpoints,16246
mpr_top_1200,exceptions,21
mpr_top_1200,hold_slack_ns,0.004469
mpr_top_1200,max_delays_ns,0.83
mpr_top_1200,multicycles,3
mpr_top_1200,period_ns,0.83
mpr_top_1200,power_mw,186.431
mpr_top_1200,setup_slack_ns,0
mpr_top_1200,synth_cells,26747
mpr_top_1200,timed_endpoints,53177
mpr_top_1200,wire_length_um,417287
mprp_part,bench_cycles,7023
mprp_part,bench_fill_window_end_ns,4631
mprp_part,bench_fill_window_start_ns,4420
mprp_part,bench_hit_samples_per_kcycle,1000
mprp_part,bench_hit_window_end_ns,4380
mprp_part,bench_hit_window_start_ns,160
mprp_part,cell_area_um2,4114.64
mprp_part,core_area_um2,12438.4
mprp_part,die_area_um2,12934.9
mprp_part,excepted_endpoints,0
mprp_part,exceptions,3
mprp_part,hold_slack_ns,0.012791
mprp_part,period_ns,0.83
mprp_part,power_mw,35.51
mprp_part,setup_slack_ns,0.033684
mprp_part,synth_cells,20163
mprp_part,timed_endpoints,36833
mprp_part,wire_length_um,158222
mprp_top,bench_fill_window_end_ns,5558.93
mprp_top,bench_fill_window_start_ns,2160.07
mprp_top,bench_hit_samples_per_kcycle,3998.5
mprp_top,bench_hit_window_end_ns,1967.09
mprp_top,bench_hit_window_start_ns,426.041
mprp_top,bench_keep_fill_cycles_kept,4603
mprp_top,bench_keep_fill_cycles_read,4627
mprp_top,bench_keep_fill_reads_kept,256
mprp_top,bench_keep_fill_reads_read,256
mprp_top,bench_keep_resident_cycles_kept,2266
mprp_top,bench_keep_resident_cycles_read,2334
mprp_top,bench_keep_review_bricks,28
mprp_top,bench_keep_review_cycles_kept,4933
mprp_top,bench_keep_review_cycles_read,5394
mprp_top,bench_r_acceptance_beat_interleave_pct,100
mprp_top,bench_r_acceptance_burst_interleave_pct,100
mprp_top,cell_area_um2,5830.29
mprp_top,core_area_um2,19391.4
mprp_top,die_area_um2,74741.5
mprp_top,excepted_endpoints,16322
mprp_top,exceptions,21
mprp_top,hold_slack_ns,0.0095
mprp_top,max_delays_ns,0.83
mprp_top,multicycles,3
mprp_top,period_ns,0.83
mprp_top,power_mw,195.146
mprp_top,setup_slack_ns,0
mprp_top,synth_cells,28171
mprp_top,timed_endpoints,53926
mprp_top,wire_length_um,442717
