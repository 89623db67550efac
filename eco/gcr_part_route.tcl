# ============================================================================
# gcr_part_route.tcl : ECO detailed route and antenna repair
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/patched.odb
source flow/common/open.tcl

set reports $build/reports

# ---------------------------------------------------------------- detailed route
# Every signal net is routed from the patch stage's global route
proc route {} {
  global reports build
  detailed_route \
    -output_drc           $reports/eco_route_drc.rpt \
    -output_maze          $build/logs/eco_route_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      30 \
    -verbose              1
}
route

# ---------------------------------------------------------------- antennas
# Each repair moves wires, so the router runs again after it. The fill
# cells make room for the diodes and are placed again. Every placed cell
# is locked meanwhile, so that only the diodes are placed.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $fill_cells
  global_connect
  route
  incr rounds
}
check_antennas -report_file $reports/eco_route_antennas.rpt

# ---------------------------------------------------------------- violations
set left [detailed_route_num_drvs]
puts "Violations after the route: $left"
if {$left > 0} {
  error "detailed route left $left violations"
}

# ---------------------------------------------------------------- results
global_connect
write_db $build/routed.odb
