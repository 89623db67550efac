# ============================================================================
# threshold_eco.tcl : the threshold stage's steps of the ECO build
# ============================================================================
#
# Sourced by flow/gcr_part/threshold.tcl when THRESHOLD_PLACES names the
# frozen partition's final DEF. The ECO build starts from the frozen
# partition as routed before its threshold stage, so its own cells may
# stand where the frozen threshold stage put the new cells, and its
# patch stage's repair may have widened frozen cells into that space.
# Sign-off's frozen check holds every frozen cell, the new ones included,
# where the frozen partition has it. The build runs the stage on the
# patched database, before the route stage (THRESHOLD_BEFORE_ROUTE), and
# uses eco_place alone.

# Cells of the ECO's own (new, or moved by its patch) within this distance
# of a new cell may move aside, so that the legalizer can shift a
# neighbour a few sites rather than send a wide cell far away
set eco_window_um 20

# ---------------------------------------------------------------- placement
proc read_frozen_def {} {
  global frozen_at frozen_master frozen_orient frozen_cells
  array set frozen_at {}
  array set frozen_master {}
  array set frozen_orient {}
  set frozen_cells 0
  set def [open $::env(THRESHOLD_PLACES)]
  while {[gets $def line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      set frozen_at($name) [list $x $y]
      set frozen_master($name) $master
      set frozen_orient($name) $orient
      if {![string match sg13g2_fill_* $master]} {
        incr frozen_cells
      }
    }
  }
  close $def
}

proc boxes_overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc near_added {inst margin} {
  global added
  set box [$inst getBBox]
  foreach new $added {
    set new_box [$new getBBox]
    if {[$box xMin] < [$new_box xMax] + $margin && [$new_box xMin] - $margin < [$box xMax] &&
        [$box yMin] < [$new_box yMax] + $margin && [$new_box yMin] - $margin < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc eco_place {} {
  global block added start_location dbu eco_window_um
  global frozen_at frozen_master frozen_orient frozen_cells
  read_frozen_def

  # DEF orientations by their database names. The orientation is set
  # first: a later one would turn the cell about its origin and shift it
  # by its height.
  array set def_orient {N R0 S R180 FN MY FS MX W R90 E R270 FW MX90 FE MY90}
  foreach inst $added {
    set name [$inst getName]
    if {![info exists frozen_at($name)]} {
      error "$name is not in $::env(THRESHOLD_PLACES)"
    }
    if {$frozen_master($name) ne [[$inst getMaster] getName]} {
      error "$name is a $frozen_master($name) in $::env(THRESHOLD_PLACES), here a [[$inst getMaster] getName]"
    }
    $inst setOrient $def_orient($frozen_orient($name))
    $inst setLocation {*}$frozen_at($name)
  }
  puts "New cells placed as in $::env(THRESHOLD_PLACES): [llength $added]"

  # Held: the new cells, every cell at its frozen place, and every cell
  # away from the new ones. A frozen cell that the ECO's repair widened
  # into the space of the time takes its frozen size again, which fitted
  # beside the new cells.
  set margin [expr {round($eco_window_um * $dbu)}]
  set held {}
  set movable {}
  set restored {}
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[lsearch -exact $added $inst] >= 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    if {[info exists frozen_at($name)]} {
      incr found
    }
    set at_frozen_place [expr {[info exists frozen_at($name)] && $frozen_at($name) eq [$inst getLocation]}]
    set overlaps 0
    foreach new $added {
      if {[boxes_overlap [$inst getBBox] [$new getBBox]]} {
        set overlaps 1
        break
      }
    }
    if {$at_frozen_place && $overlaps} {
      set master [[$inst getMaster] getName]
      if {$master eq $frozen_master($name)} {
        error "$name overlaps a new cell at its frozen place and size"
      }
      $inst swapMaster [[ord::get_db] findMaster $frozen_master($name)]
      lappend restored "$name ($master to $frozen_master($name))"
    }
    if {$at_frozen_place || ![near_added $inst $margin]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      lappend movable $name
    }
  }
  # A name written otherwise in the DEF would leave nearly every cell free
  if {$found < $frozen_cells / 2} {
    error "only $found of $frozen_cells cells of $::env(THRESHOLD_PLACES) found by name"
  }
  puts "Frozen cells that take their frozen size again: [llength $restored] ([join $restored {, }])"
  puts "Cells held: [expr {[llength $held] - [llength $added]}], ECO cells within $eco_window_um um of a new cell, free to move: [llength $movable]"

  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set moved {}
  set farthest 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_location($name)] && $start_location($name) ne [$inst getLocation]} {
      if {[lsearch -exact $movable $name] < 0} {
        error "$name moved, which is held"
      }
      lassign $start_location($name) x0 y0
      lassign [$inst getLocation] x1 y1
      set farthest [expr {max($farthest, abs($x1 - $x0) + abs($y1 - $y0))}]
      lappend moved $name
    }
  }
  puts [format "ECO cells moved aside: %d, farthest %.2f um (%s)" [llength $moved] \
    [expr {double($farthest) / $dbu}] [join [lsort $moved] {, }]]
  foreach inst $added {
    if {[$inst getLocation] ne $frozen_at([$inst getName])} {
      error "[$inst getName] does not fit at its frozen place ($frozen_at([$inst getName]))"
    }
  }
}

# ---------------------------------------------------------------- sizing
# The ECO partition reached the threshold stage with little setup slack
# on the threshold paths, which the new gates lengthen. A sizing round
# takes the violating paths of the slow corner and widens every
# combinational driver on them with a stage delay of 0.2 ns or more by two
# sizes, or else one, where the wider cell stays in its row and overlaps
# no other; only the nets on resized cells are then routed again.
# THRESHOLD_SIZING_ROUNDS sets the number of rounds, none by default.
# These rounds serve only where the stage runs on the routed ECO
# partition, as at commit 8937aae, and the build no longer runs it there:
# its route stage's repair now sees the new gates. On that order two
# rounds that also widened the ECO's own cells where they did not fit and
# let the legalizer move them (up to 357 um) took setup from -0.742 ns to
# -1.045 ns, and rounds in place alone were not run to an end.
proc size_steps {} {
  set steps [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> base size]} {
        dict lappend steps $base $size
      }
    }
  }
  dict for {base sizes} $steps {
    dict set steps $base [lsort -integer -unique $sizes]
  }
  return $steps
}

proc row_boxes {} {
  global block
  set rows [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  return $rows
}

# Whether the instance's box stays inside its row and overlaps no other
# instance of the row; tall cells (the SRAMs) are checked by box
proc fits {inst rows tall core_rows} {
  set box [$inst getBBox]
  set inside 0
  foreach row $core_rows {
    lassign $row x0 y0 x1 y1
    if {[$box yMin] == $y0 && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $rows [$box yMin]]} {
    foreach entry [dict get $rows [$box yMin]] {
      lassign $entry x0 x1 other
      if {$other ne $inst && $x0 < [$box xMax] && [$box xMin] < $x1} {
        return 0
      }
    }
  }
  foreach other $tall {
    if {[boxes_overlap $box [$other getBBox]]} {
      return 0
    }
  }
  return 1
}

proc eco_upsize {setup hold electrical} {
  global block reports fill_cells dbu
  set rounds [expr {[info exists ::env(THRESHOLD_SIZING_ROUNDS)] ? $::env(THRESHOLD_SIZING_ROUNDS) : 0}]
  if {$rounds == 0} {
    return [list $setup $hold $electrical]
  }
  set steps [size_steps]
  set core_rows {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend core_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }
  for {set round 1} {$round <= $rounds && $setup < 0} {incr round} {
    set report_file $reports/threshold_upsize_$round.rpt
    report_checks -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 \
      -fields {fanout cap slew} -digits 3 -corner slow > $report_file
    set report [open $report_file]
    set text [read $report]
    close $report
    set candidates {}
    foreach {line delay pin master} [regexp -all -inline -line \
        {^\s+\d+\s+[-\d.]+\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $text] {
      if {$delay < 0.2 || ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size] ||
          [regexp {^sg13g2_(sdf|df|dl|slgcp|lgcp|antenna|tie|fill|decap)} $master]} {
        continue
      }
      set name [string map [list "\[" "\\\[" "\]" "\\\]"] [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$name ni $candidates} {
        lappend candidates $name
      }
    }

    remove_fillers
    set rows [row_boxes]
    set tall {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box yMax] - [$box yMin] > $row_height} {
        lappend tall $inst
      }
    }
    set before [snapshot]
    array set location {}
    foreach inst [$block getInsts] {
      set location([$inst getName]) [$inst getLocation]
    }
    global_route -start_incremental
    set resized {}
    foreach name $candidates {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name, named on a path of $report_file"
      }
      set master [[$inst getMaster] getName]
      regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size
      set sizes [dict get $steps $base]
      set at [lsearch -exact $sizes $size]
      foreach step {2 1} {
        set target [lindex $sizes [expr {$at + $step}]]
        if {$target eq ""} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster ${base}_$target]
        if {[fits $inst $rows $tall $core_rows]} {
          lappend resized "[$inst getName] ($master to ${base}_$target)"
          set box [$inst getBBox]
          dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
          break
        }
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
    # The legalizer reads the new sizes, with every cell held, before the
    # fill is placed
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[info exists location($name)] && $location($name) ne [$inst getLocation]} {
        error "$name moved, which is held"
      }
    }
    puts "Sizing round $round: [llength $candidates] drivers of 0.2 ns or more on violating paths, [llength $resized] widened ([join $resized {, }])"
    set after [snapshot]
    set touched 0
    foreach name [dict keys $after] {
      if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr touched
      }
    }
    global_route -end_incremental
    global_connect
    filler_placement $fill_cells
    global_connect
    if {[llength $resized] == 0} {
      break
    }
    check_placement -verbose
    puts "Sizing round $round: nets routed again: $touched"
    route
    extract threshold_result_$round
    lassign [report_extracted threshold_result_$round] setup hold electrical
  }
  return [list $setup $hold $electrical]
}
