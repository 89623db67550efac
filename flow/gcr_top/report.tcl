# ============================================================================
# report.tcl : gcr_top timing, cells, congestion and picture after placement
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
  -format end -digits 3 > $reports/endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/paths.rpt
foreach clock {clk_smp hclk} {
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
    -to [get_clocks $clock] -format end -digits 3 > $reports/endpoints_$clock.rpt
}

# ---------------------------------------------------------------- cells
utl::redirectFileBegin $reports/cells.rpt
report_cell_usage
utl::redirectFileEnd
report_design_area

# ---------------------------------------------------------------- congestion
global_route -allow_congestion -congestion_iterations 10 -verbose -congestion_report_file $reports/congestion.rpt

# ---------------------------------------------------------------- picture
# Drawn from the DEF by scripts/layout_picture.py
write_def $build/placed.def
