# ============================================================================
# gcr_part_diodes.tcl : ECO diodes beside listed SRAM pins
# ============================================================================
#
# The stricter antenna deck read two store SRAM inputs and one buffer of
# the ECO partition over the limit on run 97's ECO top GDS, where the
# route and sizing stages' own checks passed (flow/common/pin_diodes.tcl).
# This stage puts a diode beside each pin of eco/gcr_part_diodes.txt with
# every other cell held, and routes those nets again.

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/sized.odb
source flow/common/open.tcl
source flow/common/pin_diodes.tcl

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu        [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- frozen extent
# The new routes must stay inside the frozen abstract's obstructions, as
# in the sizing stage
set lef [open [file dirname $::env(ECO_START)]/views/gcr_part.lef]
set obstructions [regexp -all -inline {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} \
                  [lindex [regexp -inline {OBS(.*?)END} [read $lef]] 1]]
close $lef
set extent {1e12 1e12 -1e12 -1e12}
foreach {match x_low y_low x_high y_high} $obstructions {
  set extent [list [expr {min([lindex $extent 0], $x_low)}]  [expr {min([lindex $extent 1], $y_low)}] \
                   [expr {max([lindex $extent 2], $x_high)}] [expr {max([lindex $extent 3], $y_high)}]]
}
lassign [lmap value $extent {expr {round($value * $dbu)}}] keep_x_low keep_y_low keep_x_high keep_y_high

# ---------------------------------------------------------------- diodes
remove_fillers
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set diode_nets [place_pin_diodes eco/gcr_part_diodes.txt]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $diode_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/diodes_congestion.rpt

global_connect
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------- detailed route
detailed_route \
  -output_drc           $reports/diodes_drc.rpt \
  -output_maze          $build/logs/diodes_maze.log \
  -drc_report_iter_step 5 \
  -droute_end_iter      30 \
  -verbose              1

# ---------------------------------------------------------------- checks
set antennas [check_antennas -report_file $reports/diodes_antennas.rpt]
set left [detailed_route_num_drvs]
puts "Violations after the route: $left, nets over an antenna ratio: $antennas"
if {$left > 0 || $antennas > 0} {
  error "the diodes' route left $left violations and $antennas antenna nets"
}

foreach net $diode_nets {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "[$net getName] has no route"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$x > $keep_x_high || $x < $keep_x_low || $y > $keep_y_high || $y < $keep_y_low} {
        error "[$net getName] runs outside the frozen extent"
      }
    }
  }
}
puts "Listed pins with a routed diode inside the frozen extent: [llength $diode_nets]"

# ---------------------------------------------------------------- results
global_connect
write_db $build/diodes.odb
