# ============================================================================
# gcr_part_size.tcl : ECO sizing rounds on extracted wires
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/routed.odb
source flow/common/open.tcl

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu        [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- extraction
# Sign-off extracts the slow corner at 1.12 times the nominal capacitance
# and the fast corner at 0.88 times, and gives each cut of Via1 to Via4 the
# technology LEF's 20 ohm. The kit's estimate gives 2 ohm, which passed
# over paths that sign-off missed. The extraction runs on a copy of the
# database in a session of its own (eco/gcr_part_extract.tcl), because
# extract_parasitics drops the router's patches from the database that it
# reads: a first build that extracted here wrote a database with 9,725
# Metal2 to Metal4 shapes under the minimum area.
proc extract {name} {
  global build
  write_db $build/${name}_extract.odb
  exec env EXTRACT_DB=$build/${name}_extract.odb EXTRACT_SPEF=$build/$name.spef \
    openroad -no_init -no_splash -exit -threads 1 eco/gcr_part_extract.tcl \
    > $build/logs/${name}_extract.log 2>@1
  file delete $build/${name}_extract.odb
  set spef [open $build/$name.spef]
  set nominal [read $spef]
  close $spef

  # The SPEF names its own path divider, which the reader must use, or
  # over 1,000 pins stay unannotated (STA-1648)
  regexp -line {^\*DIVIDER\s+(\S)} $nominal line divider
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled [open $build/${name}_$corner.spef w]
    puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
    close $scaled
    sta::set_path_divider $divider
    read_spef -corner $corner $build/${name}_$corner.spef
    sta::set_path_divider /
    file delete $build/${name}_$corner.spef
  }
}

proc functional {state} {
  if {$state} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  } else {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

proc report_extracted {name} {
  global reports
  puts "Extracted wires, $name"
  report_worst_slack -min -digits 3
  functional 1
  puts "Functional mode"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 3 -corner slow > $reports/${name}_setup.rpt
  set slack [sta::worst_slack_cmd max]
  functional 0
  return $slack
}

# ---------------------------------------------------------------- kept cells
# Frozen cells outside the units that the change replaces keep their
# sites. A round may resize one only where the larger cell overlaps no
# other, and is undone elsewhere. The frozen cells are named by the frozen
# netlist, since the patch stage's own repair buffers may move.
set replaced_units {u_line*.u_detect/* u_link/* u_control/*}
proc replaced {name} {
  global replaced_units
  set plain [string map {\\ {}} $name]
  foreach pattern $replaced_units {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

set netlist [open [file rootname $::env(ECO_START)].v]
array set frozen_cell {}
foreach {line name} [regexp -all -inline -line {^\s*sg13g2_\w+\s+\\?(\S+)} [read $netlist]] {
  set frozen_cell($name) 1
}
close $netlist

# The frozen partition's threshold stage adds its cells after the routed
# netlist above. The ECO's own threshold stage puts them at their frozen
# places before this stage, so they are kept too: the cells of the frozen
# final netlist (ECO_FROZEN_FINAL) that the routed one lacks, fill aside.
set netlist [open $::env(ECO_FROZEN_FINAL)]
set threshold_cells 0
foreach {line master name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s+\\?(\S+)} [read $netlist]] {
  if {![info exists frozen_cell($name)] && ![regexp {^sg13g2_(fill|decap)} $master]} {
    set frozen_cell($name) 1
    incr threshold_cells
  }
}
close $netlist
puts "Cells of the frozen threshold stage kept: $threshold_cells"

array set kept_master {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists frozen_cell([string map {\\ {}} $name])] &&
      ![replaced $name]} {
    set kept_master($name) [[$inst getMaster] getName]
  }
}
puts "Frozen cells kept in place: [array size kept_master]"

proc overlaps_other {inst} {
  global block
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      return 1
    }
  }
  return 0
}

proc restore_kept {} {
  global block kept_master
  set restored {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists kept_master($name)] && [[$inst getMaster] getName] ne $kept_master($name) &&
        [overlaps_other $inst]} {
      $inst swapMaster [[ord::get_db] findMaster $kept_master($name)]
      lappend restored $inst
    }
  }
  return $restored
}

# ---------------------------------------------------------------- nets across an SRAM
# A net with pins on both sides of an SRAM can only run through the side
# channels, which are full. A cell on such a net is resized only where the
# legalizer leaves it within a few sites of its place, so that its nets
# keep their way round.
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_boxes [$inst getBBox]
  }
}

proc passes_sram {net} {
  global sram_boxes
  foreach box $sram_boxes {
    set below  0
    set above  0
    set x_low  1e12
    set x_high -1e12
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      set below  [expr {$below || [$pin yMax] <= [$box yMin]}]
      set above  [expr {$above || [$pin yMin] >= [$box yMax]}]
      set x_low  [expr {min($x_low, [$pin xMin])}]
      set x_high [expr {max($x_high, [$pin xMax])}]
    }
    if {$below && $above && $x_high > [$box xMin] && $x_low < [$box xMax]} {
      return 1
    }
  }
  return 0
}

array set on_sram_net {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [passes_sram $net]} {
    foreach iterm [$net getITerms] {
      set on_sram_net([[$iterm getInst] getName]) 1
    }
  }
}
puts "Cells on nets that pass an SRAM: [array size on_sram_net]"

# A resized cell that the legalizer moves further than this is given its
# own size back, because its nets' new routes then cost more than the size
# gained. A single round that let every cell move lost 0.235 ns between its
# own view and the routed result, with one cell moved 134 um. With 20 um
# the two fanout buffers on line 0's worst path could not grow in its full
# detector rows, and setup stayed at -0.164 ns (run J); 60 um met it.
set reach_free 60.0
set reach_sram  2.0

# ---------------------------------------------------------------- keep-out band
# The top routes its channel next to the frozen abstract's obstructions, so
# the ECO's wires stay inside their extent. Each side band outside it is
# blocked on the signal layers, one spacing away, for the rounds' global
# and detailed routes. The blockages are removed before the database is
# written, or the abstract would grow by them.
set frozen_lef [file dirname $::env(ECO_START)]/views/gcr_part.lef
set lef [open $frozen_lef]
set obstructions [regexp -all -inline {RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} \
                  [lindex [regexp -inline {OBS(.*?)END} [read $lef]] 1]]
close $lef
set extent {1e12 1e12 -1e12 -1e12}
foreach {match x_low y_low x_high y_high} $obstructions {
  set extent [list [expr {min([lindex $extent 0], $x_low)}]  [expr {min([lindex $extent 1], $y_low)}] \
                   [expr {max([lindex $extent 2], $x_high)}] [expr {max([lindex $extent 3], $y_high)}]]
}
lassign [lmap value $extent {expr {round($value * $dbu)}}] keep_x_low keep_y_low keep_x_high keep_y_high
puts "Frozen obstruction extent: [lmap value $extent {format %.3f $value}] um"

set die [$block getDieArea]
lassign [split $signal_layers -] bottom_layer top_layer
set band_blockages {}
for {set level [[[ord::get_db_tech] findLayer $bottom_layer] getRoutingLevel]} \
    {$level <= [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {incr level} {
  set layer   [[ord::get_db_tech] findRoutingLayer $level]
  set spacing [$layer getSpacing]
  foreach {x_low y_low x_high y_high} [list \
      [$die xMin] [$die yMin] [expr {$keep_x_low - $spacing}] [$die yMax] \
      [expr {$keep_x_high + $spacing}] [$die yMin] [$die xMax] [$die yMax] \
      [$die xMin] [expr {$keep_y_high + $spacing}] [$die xMax] [$die yMax] \
      [$die xMin] [$die yMin] [$die xMax] [expr {$keep_y_low - $spacing}]] {
    if {$x_high > $x_low && $y_high > $y_low} {
      set blockage [odb::dbObstruction_create $block $layer $x_low $y_low $x_high $y_high]
      $blockage setExceptPGNetsObstruction
      lappend band_blockages $blockage
    }
  }
}

proc outside_extent {net} {
  global keep_x_low keep_y_low keep_x_high keep_y_high
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$x > $keep_x_high || $x < $keep_x_low || $y > $keep_y_high || $y < $keep_y_low} {
        return 1
      }
    }
  }
  return 0
}

array set band_net {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [outside_extent $net]} {
    set band_net($net) 1
  }
}
puts "Nets with wires outside the frozen extent: [array size band_net]"

# ---------------------------------------------------------------- global route
# As in the route stage, Metal4 gets its whole track count
set_global_routing_layer_adjustment Metal4 0.00
pin_access
global_route -allow_congestion -congestion_report_file $reports/size_congestion.rpt

# ---------------------------------------------------------------- detailed route
proc route_nets {} {
  global reports build
  detailed_route \
    -output_drc           $reports/size_drc.rpt \
    -output_maze          $build/logs/size_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      30 \
    -verbose              1
}

# Each antenna repair moves wires, so the router runs again after it, with
# every placed cell locked so that only the diodes are placed
proc route {} {
  global fill_cells
  route_nets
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
    route_nets
    incr rounds
  }
}

# ---------------------------------------------------------------- sizing rounds
# Each round extracts the routed wires, resizes cells on them with the test
# pins at their functional values, legalizes the resized cells alone, and
# routes again the nets of the cells that changed. Only sizing is used,
# because buffering needs the global route of each net that it splits, and
# stopped on nets whose pins share a routing tile (RSZ-0074).
set setup_margin 0.10
set rounds       2
set slack        [expr {-1e9}]

for {set round 1} {$round <= $rounds} {incr round} {
  extract size_round$round
  set slack [report_extracted size_round$round]
  if {$slack >= 0} {
    break
  }

  remove_fillers
  array set start_master   {}
  array set start_location {}
  foreach inst [$block getInsts] {
    set start_master($inst)   [$inst getMaster]
    set start_location($inst) [list {*}[$inst getLocation] [$inst getOrient]]
  }

  # Resize, then give back their own size to kept cells that no longer fit
  # and to cells that the legalizer moves too far, hold those, and resize
  # again
  set held {}
  global_route -start_incremental
  for {set pass 1} {$pass <= 4} {incr pass} {
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    functional 1
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
      -skip_buffering -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
    functional 0
    set restored [restore_kept]
    lappend held {*}$restored

    set changed {}
    set locked  {}
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $start_master($inst) && ![info exists kept_master([$inst getName])]} {
        lappend changed $inst
      } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    if {[catch {detailed_placement}]} {
      detailed_placement -max_displacement {2000 200}
    }
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }

    set far {}
    set largest 0.0
    foreach inst $changed {
      lassign $start_location($inst) x y
      lassign [$inst getLocation] new_x new_y
      set move  [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
      set reach [expr {[info exists on_sram_net([$inst getName])] ? $reach_sram : $reach_free}]
      if {$move > $reach} {
        lappend far $inst
      } else {
        set largest [expr {max($largest, $move)}]
      }
    }
    puts [format "Round %d pass %d: %d cells resized, %d kept cells restored, %d moved too far" \
      $round $pass [llength $changed] [llength $restored] [llength $far]]
    if {([llength $far] == 0 && [llength $restored] == 0) || $pass == 4} {
      break
    }

    # The moved cells go back to their start, so that the legalizer places
    # the next pass from there. The orientation is set first: a cell that
    # the legalizer put into a row of the other orientation keeps its
    # origin when it is turned back, and a turn after the move left it a
    # row off, over its neighbours (DPL-0033 after the second pass).
    foreach inst $changed {
      lassign $start_location($inst) x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      if {[list {*}[$inst getLocation] [$inst getOrient]] ne $start_location($inst)} {
        error "[$inst getName] did not return to its start $start_location($inst)"
      }
    }
    foreach inst $far {
      $inst swapMaster $start_master($inst)
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Nets of the resized cells, and in the first round those with wires in
  # the side bands, are routed again
  array unset touched
  array set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $start_master($inst)} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        set touched($net) 1
      }
    }
  }
  if {$round == 1} {
    array set touched [array get band_net]
  }
  foreach net [array names touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts [format "Round %d: %d cells resized, largest move %.2f um, %d nets routed again" \
    $round $changed $largest [array size touched]]
  global_route -end_incremental -congestion_report_file $reports/size_congestion_round$round.rpt

  global_connect
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route
  array unset start_master
  array unset start_location
}

if {$round > $rounds} {
  extract size_result
  set slack [report_extracted size_result]
}

# ---------------------------------------------------------------- checks
check_antennas -report_file $reports/size_antennas.rpt
set left [detailed_route_num_drvs]
puts "Violations after the route: $left"
if {$left > 0} {
  error "detailed route left $left violations"
}

set outside 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [outside_extent $net]} {
    incr outside
  }
}
puts "Nets with wires outside the frozen extent: $outside"

# ---------------------------------------------------------------- results
foreach blockage $band_blockages {
  odb::dbObstruction_destroy $blockage
}
global_connect
write_db $build/sized.odb
