name,figure,value
gcr_part,bench_idle_from_ns,2310
gcr_part,bench_idle_to_ns,32551
gcr_part,bench_profile_cycles,256
gcr_part,bench_record_latency,60
gcr_part,bench_workload_from_ns,960
gcr_part,bench_workload_to_ns,80933
gcr_part,cell_area_um2,385647
gcr_part,core_area_um2,769532
gcr_part,die_area_um2,784610
gcr_part,excepted_endpoints,0
gcr_part,exceptions,4
gcr_part,hold_slack_ns,0.076971
gcr_part,period_ns,7.5
gcr_part,power_mw,10.2846
gcr_part,setup_slack_ns,0.163408
gcr_part,synth_cells,17052
gcr_part,timed_endpoints,12234
gcr_part,wire_length_um,912341
gcr_part_eco,bench_edges_flagged_records,72
gcr_part_eco,bench_edges_ghost_records,35
gcr_part_eco,bench_idle_from_ns,2310
gcr_part_eco,bench_idle_to_ns,32551
gcr_part_eco,bench_lines_flagged_records,40
gcr_part_eco,bench_lines_ghost_records,0
gcr_part_eco,bench_overlap_flagged_records,50
gcr_part_eco,bench_overlap_ghost_records,5
gcr_part_eco,bench_profile_cycles,256
gcr_part_eco,bench_record_latency,61
gcr_part_eco,bench_retro_flagged_records,16
gcr_part_eco,bench_retro_ghost_records,0
gcr_part_eco,bench_retro_window0_flagged_records,0
gcr_part_eco,bench_retro_window0_ghost_records,32
gcr_part_eco,bench_workload_from_ns,960
gcr_part_eco,bench_workload_to_ns,80933
gcr_part_eco,cell_area_um2,415763
gcr_part_eco,core_area_um2,769532
gcr_part_eco,die_area_um2,784610
gcr_part_eco,excepted_endpoints,0
gcr_part_eco,exceptions,4
gcr_part_eco,hold_slack_ns,0.069782
gcr_part_eco,period_ns,7.5
gcr_part_eco,power_mw,10.6521
gcr_part_eco,setup_slack_ns,0.022691
gcr_part_eco,synth_cells,18719
gcr_part_eco,timed_endpoints,12900
gcr_part_eco,wire_length_um,1.13333e+06
gcr_top,bench_idle_from_ns,2310
gcr_top,bench_idle_to_ns,32551
gcr_top,bench_profile_cycles,256
gcr_top,bench_record_latency,60
gcr_top,bench_workload_from_ns,960
gcr_top,bench_workload_to_ns,80933
gcr_top,cell_area_um2,438281
gcr_top,core_area_um2,4.17306e+06
gcr_top,die_area_um2,4.26747e+06
gcr_top,die_aspect_ratio,1.20536
gcr_top,excepted_endpoints,614
gcr_top,exceptions,16
gcr_top,hold_slack_ns,0.045953
gcr_top,max_delays_ns,7.5
gcr_top,period_ns,7.5
gcr_top,power_mw,58.2278
gcr_top,setup_slack_ns,0.069658
gcr_top,synth_cells,15543
gcr_top,timed_endpoints,20280
gcr_top,wire_length_um,1.89699e+06
gcr_top_eco,bench_edges_flagged_records,72
gcr_top_eco,bench_edges_ghost_records,35
gcr_top_eco,bench_idle_from_ns,2310
gcr_top_eco,bench_idle_to_ns,32551
gcr_top_eco,bench_lines_flagged_records,40
gcr_top_eco,bench_lines_ghost_records,0
gcr_top_eco,bench_overlap_flagged_records,50
gcr_top_eco,bench_overlap_ghost_records,5
gcr_top_eco,bench_profile_cycles,256
gcr_top_eco,bench_record_latency,61
gcr_top_eco,bench_retro_flagged_records,16
gcr_top_eco,bench_retro_ghost_records,0
gcr_top_eco,bench_retro_window0_flagged_records,0
gcr_top_eco,bench_retro_window0_ghost_records,32
gcr_top_eco,bench_workload_from_ns,960
gcr_top_eco,bench_workload_to_ns,80933
gcr_top_eco,cell_area_um2,438392
gcr_top_eco,core_area_um2,4.17306e+06
gcr_top_eco,die_area_um2,4.26747e+06
gcr_top_eco,die_aspect_ratio,1.20536
gcr_top_eco,excepted_endpoints,614
gcr_top_eco,exceptions,16
gcr_top_eco,hold_slack_ns,0.046685
gcr_top_eco,max_delays_ns,7.5
gcr_top_eco,period_ns,7.5
gcr_top_eco,power_mw,59.7076
gcr_top_eco,setup_slack_ns,0.133595
gcr_top_eco,synth_cells,15543
gcr_top_eco,timed_endpoints,20312
gcr_top_eco,wire_length_um,1.89679e+06
