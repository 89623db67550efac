# ============================================================================
# report_place.tcl : timing, congestion and a picture of a placed level
# ============================================================================

set stage_input $::env(BUILD_DIR)/placed.odb
source flow/common/open.tcl

set reports $build/reports

# ---------------------------------------------------------------- timing
# Ideal clocks, slow corner for setup
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -format end -digits 3 > $reports/place_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/place_paths.rpt
report_checks -path_delay max -corner slow -digits 3 \
  -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} > $reports/place_register_paths.rpt

report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 3 > $reports/place_hold.rpt

# ---------------------------------------------------------------- cells
utl::redirectFileBegin $reports/place_cells.rpt
report_cell_usage
utl::redirectFileEnd

# ---------------------------------------------------------------- congestion
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
report_design_area

# ---------------------------------------------------------------- picture
save_image -width 480 [file normalize $build/placed.png]
