# ============================================================================
# detail_route.tcl : gcr_top detailed route and antenna repair
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/global_routed.odb
source flow/common/open.tcl

set reports $build/reports

# ---------------------------------------------------------------- detailed route
# A route that has not converged after twenty passes stops with its
# violations listed, so that the next stage can go on from a routed
# database.
set route_passes 19
detailed_route \
  -output_drc           $reports/detail_route_drc.rpt \
  -output_maze          $build/logs/detail_route_maze.log \
  -drc_report_iter_step 1 \
  -droute_end_iter      $route_passes \
  -verbose              1
set route_violations [detailed_route_num_drvs]
puts "Detailed route: $route_violations violations after iteration $route_passes"

# ---------------------------------------------------------------- antennas
# Each repair moves wires, so the router runs again after it. The fill
# cells make room for the diodes and are placed again. On a route left
# with violations the repair waits, because each round is another full
# route.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rounds 0
while {$route_violations == 0 && [check_antennas] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc           $reports/detail_route_drc.rpt \
    -output_maze          $build/logs/detail_route_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter      $route_passes \
    -verbose              1
  set route_violations [detailed_route_num_drvs]
  incr rounds
}
check_antennas -report_file $reports/detail_route_antennas.rpt

# ---------------------------------------------------------------- results
global_connect
write_db $build/routed.odb
