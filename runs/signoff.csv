name,figure,value
gcr_part,bench_idle_from_ns,2310
gcr_part,bench_idle_to_ns,32551
gcr_part,bench_profile_cycles,256
gcr_part,bench_record_latency,60
gcr_part,bench_workload_from_ns,960
gcr_part,bench_workload_to_ns,80933
gcr_part,cell_area_um2,385444
gcr_part,core_area_um2,769532
gcr_part,die_area_um2,784610
gcr_part,excepted_endpoints,0
gcr_part,exceptions,4
gcr_part,hold_slack_ns,0.076915
gcr_part,period_ns,7.5
gcr_part,power_mw,10.285
gcr_part,setup_slack_ns,0.445971
gcr_part,synth_cells,17076
gcr_part,timed_endpoints,12234
gcr_part,wire_length_um,911674
