# ============================================================================
# repair_pins.tcl : gcr_top buffers at the pins left over an electrical limit
# ============================================================================
#
# After the repair stage's rounds, a few pins stay over their slew or
# capacitance limit on the extracted wires: registers of the sample
# distribution that drive a partition input 300 to 500 um away, and SRAM
# data pins at the end of a long net. repair_design reports them repaired
# on its own view and leaves them as they are. This stage reads the
# violators from the extracted wires and buffers each net by rule: at its
# driver with an sg13g2_buf_8 for every load, or, where the driver is
# already a strong buffer or the pin is a macro's, at the macro's pins with
# an sg13g2_buf_4. Then it routes the changed nets and repairs antennas.

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/repaired.odb
source flow/common/open.tcl

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu        [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- extraction
# As in the repair stage: a copy extracted in a session of its own, the
# slow corner at 1.12 times the capacitance and the fast at 0.88 times
write_db $build/pins_extract.odb
exec env EXTRACT_DB=$build/pins_extract.odb EXTRACT_SPEF=$build/pins.spef \
  openroad -no_init -no_splash -exit -threads 1 flow/common/extract.tcl \
  > $build/logs/pins_extract.log 2>@1
file delete $build/pins_extract.odb
set spef [open $build/pins.spef]
set nominal [read $spef]
close $spef
regexp -line {^\*DIVIDER\s+(\S)} $nominal line divider
foreach {corner scale} {slow 1.12 fast 0.88} {
  set scaled [open $build/pins_$corner.spef w]
  puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $nominal]
  close $scaled
  sta::set_path_divider $divider
  read_spef -corner $corner $build/pins_$corner.spef
  sta::set_path_divider /
  file delete $build/pins_$corner.spef
}
file delete $build/pins.spef

report_check_types -max_slew -max_capacitance -violators > $reports/repair_pins_before.rpt

# ---------------------------------------------------------------- violators
# The report names pins without the database's escapes
proc find_iterm {name} {
  global block
  set cut  [string last / $name]
  set inst [string range $name 0 [expr {$cut - 1}]]
  set pin  [string range $name [expr {$cut + 1}] end]
  foreach candidate [list $inst [string map {[ \\[ ] \\]} $inst]] {
    set found [$block findInst $candidate]
    if {$found ne "NULL"} {
      return [$found findITerm $pin]
    }
  }
  error "pin $name of the electrical report is not in the database"
}

set report [open $reports/repair_pins_before.rpt]
set violators {}
foreach line [split [read $report] \n] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line match pin]} {
    lappend violators $pin
  }
}
close $report
set violators [lsort -unique $violators]
puts "Pins over a slew or capacitance limit: [llength $violators]"

# ---------------------------------------------------------------- buffers
set strong  {sg13g2_buf_8 sg13g2_buf_16}
set touched {}
set added   0

proc new_buffer {master_name net loads x y} {
  global block added touched
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] "pin_buffer_$added"]
  set output [odb::dbNet_create $block "pin_buffer_${added}_x"]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net
  incr added
  puts "[$buffer getName] ($master_name) on [$net getName], [llength $loads] loads"
}

array set done {}
foreach pin $violators {
  set iterm [find_iterm $pin]
  set net   [$iterm getNet]
  if {[info exists done($net)]} {
    continue
  }
  set done($net) 1
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  set macro [[[$iterm getInst] getMaster] isBlock]
  if {$driver ne "" && !$macro && [[[$driver getInst] getMaster] getName] ni $strong} {
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $driver} {
        lappend loads $other
      }
    }
    lassign [[$driver getInst] getLocation] x y
    new_buffer sg13g2_buf_8 $net $loads $x $y
  } else {
    set inst  [$iterm getInst]
    set loads {}
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        lappend loads $other
      }
    }
    lassign [$iterm getAvgXY] ok x y
    new_buffer sg13g2_buf_4 $net $loads $x $y
  }
}
puts "Pin buffers added: $added"

# ---------------------------------------------------------------- place and route
remove_fillers
array set start {}
foreach inst [$block getInsts] {
  set start($inst) [$inst getLocation]
}
global_route -start_incremental
detailed_placement
set moved 0
foreach inst [$block getInsts] {
  if {[info exists start($inst)] && [$inst getLocation] ne $start($inst)} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched [$iterm getNet]
      }
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Cells moved by legalization: $moved; nets routed again: [llength [lsort -unique $touched]]"
global_route -end_incremental
global_connect
filler_placement $fill_cells
global_connect
check_placement -verbose

proc route_nets {} {
  global reports build
  detailed_route \
    -output_drc           $reports/repair_pins_drc.rpt \
    -output_maze          $build/logs/repair_pins_maze.log \
    -drc_report_iter_step 5 \
    -droute_end_iter      30 \
    -verbose              1
}

route_nets
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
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

# ---------------------------------------------------------------- checks
check_antennas -report_file $reports/repair_pins_antennas.rpt
puts "Violations after the route: [detailed_route_num_drvs]"

global_connect
write_db $build/pins_repaired.odb
