# ============================================================================
# route_more.tcl : gcr_top detailed route continued from the routed database
# ============================================================================
#
# The detailed-route stage stops after five passes with its violations
# listed. This stage reads that database, gives the router its guides
# again from a global route with the global-route stage's adjustments, and
# lets the detailed router go on from the kept wires: it rips up and
# routes again only where the wires have violations. The antenna repair
# follows once the route is clean, as in the detailed-route stage.
#
# The final stage does not read this stage's database: on run 63's
# database it took two hours for a quarter of the violations (run 66),
# and the route stays far from clean.

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/routed.odb
source flow/common/open.tcl

set reports $build/reports

# ---------------------------------------------------------------- guides
# The global-route stage's adjustments, so that the guides follow the
# routes that the detailed router was given
foreach {layer adjustment} {Metal2 0.30 Metal3 0.05 Metal4 0.00 Metal5 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -allow_congestion -congestion_report_file $reports/route_more_congestion.rpt

# ---------------------------------------------------------------- detailed route
# On the kept wires the router's iterations 0 to 2 take under a minute
# each and remove nothing (11,231 to 11,237 violations on run 63's
# database); its work begins at iteration 3, where the costs of its
# markers rise, and each such pass took 20 to 26 minutes in the
# detailed-route stage. Iterations 0 to 7 give five such passes, which
# end within about two hours.
set route_passes 7
detailed_route \
  -output_drc           $reports/route_more_drc.rpt \
  -output_maze          $build/logs/route_more_maze.log \
  -drc_report_iter_step 1 \
  -droute_end_iter      $route_passes \
  -verbose              1
set route_violations [detailed_route_num_drvs]
puts "Continued detailed route: $route_violations violations"

# ---------------------------------------------------------------- antennas
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rounds 0
while {$route_violations == 0 && [check_antennas] > 0 && $rounds < 3} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  global_connect
  detailed_route \
    -output_drc           $reports/route_more_drc.rpt \
    -output_maze          $build/logs/route_more_maze.log \
    -drc_report_iter_step 1 \
    -droute_end_iter      $route_passes \
    -verbose              1
  set route_violations [detailed_route_num_drvs]
  incr rounds
}
check_antennas -report_file $reports/route_more_antennas.rpt

# ---------------------------------------------------------------- results
global_connect
write_db $build/routed_more.odb
