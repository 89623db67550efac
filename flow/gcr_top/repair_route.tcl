# ============================================================================
# repair_route.tcl : gcr_top repair on extracted wires of the routed top
# ============================================================================
#
# The repairs of the global-route stage work on estimated wires. On the
# routed top of run 78 the kit's extraction read setup -0.634 ns and
# sign-off, with its corner factors and via resistance, -1.211 ns, with
# 17 pins over their capacitance limit, 24 over slew, 7 over fanout and one
# hold miss of 21 ps at the fast corner. This stage extracts the routed
# wires as sign-off does, repairs slew, capacitance, fanout, setup and hold
# on them, places the new and resized cells with every other cell held,
# routes again the nets whose pins changed, and repairs antennas. A round
# repeats while timing or a limit misses, at most three times.

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/routed.odb
source flow/common/open.tcl

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu        [$block getDbUnitsPerMicron]

# Liberty's fanout limit, which sign-off applies and repair_design reads
# only from the constraints
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------- shared procedures
# extract, report_extracted, snapshot, route_nets and route
set route_name repair_route
source flow/gcr_top/routed_procs.tcl

# ---------------------------------------------------------------- fanout
# Synthesis drives each 16-bit group of an SRAM's bit-mask pins from one
# net, and the repairs' wire buffers kept all 16 on one output, twice the
# limit. The loads of a net with more than the limit go in groups of at
# most the limit, by place, each behind a buffer at its centre; repair_design
# with the limit set left such nets as they were (run 78's scratch repair).
proc split_fanout {limit} {
  global block
  set master  [[ord::get_db] findMaster sg13g2_buf_4]
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getName] in {CLK A_CLK clk_smp}} {
        set driver ""
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set macros {}
    foreach load $loads {
      set inst [[lindex $load 2] getInst]
      if {![[$inst getMaster] isBlock]} {
        set macros {}
        break
      }
      lappend macros $inst
    }
    if {[llength [lsort -unique $macros]] != 1} {
      continue
    }
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    for {set first 0} {$first < [llength $loads]} {incr first $limit} {
      set group [lrange $loads $first [expr {$first + $limit - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y
        incr sum_x $x
        incr sum_y $y
      }
      set name   "fanout_split_$buffers"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block "${name}_x"]
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr buffers
    }
  }
  puts "Fanout split: $buffers buffers"
}

# ---------------------------------------------------------------- lockup latches
# A scan chain's lockup latch drives the next domain's first flop, which
# may lie across the band, and no repair resized or buffered it: in run
# 79's first build scan_lockup_18_0 drove 456 fF to its gap buffer, at
# 2.9 ns of slew, and missed setup by 1.09 ns. Such a latch gets an
# sg13g2_buf_4 beside it for every load.
proc buffer_lockups {reach} {
  global block
  set master  [[ord::get_db] findMaster sg13g2_buf_4]
  set dbu     [$block getDbUnitsPerMicron]
  set buffers 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_dllrq_1"} {
      continue
    }
    set output [$inst findITerm Q]
    set net    [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set far 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $output} {
        continue
      }
      lappend loads $iterm
      lassign [$iterm getAvgXY] ok load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $reach * $dbu} {
        set far 1
      }
    }
    if {!$far} {
      continue
    }
    set name   "lockup_buffer_$buffers"
    set buffer [odb::dbInst_create $block $master $name]
    set driven [odb::dbNet_create $block "${name}_x"]
    foreach load $loads {
      $load disconnect
      $load connect $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  puts "Lockup latches buffered: $buffers"
}

# ---------------------------------------------------------------- far loads
# A net whose wire alone makes a pin miss its slew or capacitance limit was
# left as it was by repair_design (RSZ-0075, makeBufferedNet failed): in
# run 91 a gap buffer drove loads 650 um west and 250 um east of it, and
# its two west loads read 3.44 ns of slew after three rounds. For each such
# net in the round's report, the loads on the side of the driver that
# reaches furthest get an sg13g2_buf_4 at their centre, if that lies over
# 100 um from the driver.
proc split_far_loads {report_file prefix} {
  global block
  set master  [[ord::get_db] findMaster sg13g2_buf_4]
  set dbu     [$block getDbUnitsPerMicron]
  set nets    {}
  set section ""
  set report  [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} {
      continue
    }
    if {$section eq "fanout" || ![string match "*VIOLATED*" $line]} {
      continue
    }
    set pin_name [lindex $line 0]
    set slash    [string last "/" $pin_name]
    set inst     [$block findInst [string map {\[ \\\[ \] \\\]} [string range $pin_name 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  close $report

  set buffers 0
  foreach net [lsort -unique $nets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads  {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set best_reach 0
    set group {}
    foreach side {west east} {
      set members {}
      set reach 0
      foreach load $loads {
        lassign $load x y
        if {($side eq "west") == ($x < $driver_x)} {
          lappend members $load
          set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
        }
      }
      if {$reach > $best_reach} {
        set best_reach $reach
        set group $members
      }
    }
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) < 100 * $dbu} {
      continue
    }
    set name   "${prefix}_$buffers"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_x"]
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $centre_x $centre_y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
  puts "Far loads split: $buffers buffers"
}

# ---------------------------------------------------------------- port inputs
# An input port in the middle of the north or south edge reaches its
# buffer in the band over about 900 um of wire, since the middle gap's
# column has no rows. On such a wire the buffer's gate broke the Metal2
# antenna ratio in run 91 (hsize[1], 562.56 against 200): the diodes that
# the antenna repair put beside it joined the net only on Metal3. A port
# buffer whose input breaks an antenna rule on the routed wires becomes an
# sg13g2_buf_16, whose gate has 4.6 times the area of sg13g2_buf_4's.
# From the second round on, so that the first round's diodes go first.
# Run 93 widened all 53 input port buffers over 400 um from their ports
# in the first round; the legalizer then moved 659 cells and the next
# round read -4.589 ns.
proc antenna_port_buffers {report_file} {
  global block
  set buffers {}
  file delete $report_file
  check_antennas -report_file $report_file
  if {![file exists $report_file]} {
    return $buffers
  }
  set net ""
  set report [open $report_file]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set net [$block findNet $net_name]
      continue
    }
    if {$net eq "NULL" || $net eq "" || ![regexp {^\s+Pin:\s+(\S+)/A \((sg13g2_buf_[0-9]+)\)} $line -> inst_name cell]} {
      continue
    }
    set input 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set input 1
      }
    }
    set inst [$block findInst $inst_name]
    if {$input && $inst ne "NULL" && $cell ne "sg13g2_buf_16"} {
      lappend buffers $inst
    }
  }
  close $report
  puts "Port buffers over an antenna ratio: [llength $buffers]"
  return $buffers
}

# ---------------------------------------------------------------- port buffers of the sample bus
# The placement gives every port an sg13g2_buf_4. On the sample bus each
# one drives a single input-bank register beside it, and in the idle run,
# where samples still arrive, the 412 port buffers took 0.504 mW of the
# 8.331 mW idle power, 15.18% of the workload's against the limit of 15%
# (run 91). An input port's buffer (buffer_ports names them input<N>)
# whose pins' nets lie wholly within the reach becomes an sg13g2_buf_1.
proc near_port_buffers {reach} {
  global block
  set dbu     [$block getDbUnitsPerMicron]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^input[0-9]+$} [$inst getName]] || [[$inst getMaster] getName] ni {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}} {
      continue
    }
    lassign [$inst getLocation] x y
    set near 1
    foreach net [list [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]] {
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok pin_x pin_y
        if {abs($pin_x - $x) + abs($pin_y - $y) > $reach * $dbu} {
          set near 0
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {abs([$box xMin] - $x) + abs([$box yMin] - $y) > $reach * $dbu} {
          set near 0
        }
      }
    }
    if {$near} {
      lappend buffers $inst
    }
  }
  puts "Port buffers near their port and loads: [llength $buffers]"
  return $buffers
}

# ---------------------------------------------------------------- rounds
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  extract repair_round$round
  lassign [report_extracted repair_round$round] setup hold electrical
  set widen {}
  set shrink {}
  if {$round == 1} {
    set shrink [near_port_buffers 200.0]
  }
  if {$round > 1} {
    set widen [antenna_port_buffers $reports/repair_round${round}_antennas.rpt]
  }
  if {$setup >= 0 && $hold >= 0 && $electrical == 0 && [llength $widen] == 0} {
    break
  }

  remove_fillers
  set before [snapshot]
  array unset start_location
  array set start_location {}
  foreach inst [$block getInsts] {
    set start_location([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }

  # The repairs see no wire on the nets that they make, since each round's
  # wires come from extraction: an estimate from placement beside the
  # extracted nets stopped the repair (EST-0104). So their buffers are
  # held to sg13g2_buf_4 and up. With every size allowed, run 79's first
  # build put sg13g2_buf_1 on 400 um nets to the SRAMs, whose pins were
  # then at 2.2 ns of slew.
  # The delay cells are held back as well until the hold repair: in run
  # 86 the fanout repair took sg13g2_dlygate4sd3_1 for a buffer on
  # scan_in[8], 0.99 ns on a path that then missed setup by 0.21 ns.
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use [concat {sg13g2_buf_1 sg13g2_buf_2} $delay_cells]
  global_route -start_incremental
  set widest [[ord::get_db] findMaster sg13g2_buf_16]
  foreach inst $widen {
    $inst swapMaster $widest
  }
  set smallest [[ord::get_db] findMaster sg13g2_buf_1]
  foreach inst $shrink {
    $inst swapMaster $smallest
  }
  if {$round == 1} {
    split_fanout 8
    buffer_lockups 50.0
  }
  split_far_loads $reports/repair_round${round}_electrical.rpt far_loads_$round
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  unset_dont_use $delay_cells
  repair_timing -hold  -hold_margin  0.03 -skip_pin_swap -skip_buffer_removal
  unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}

  # The legalizer makes room for new and resized cells. A first build held
  # every other cell, and a resized cell found room only 421 um away, so
  # neighbours may move now; the nets of every cell that moved are routed
  # again below.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_location($name)] ||
        [lindex $start_location($name) 3] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  detailed_placement
  set moved 0
  set largest 0.0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_location($name)]} {
      lassign $start_location($name) x y
      lassign [$inst getLocation] new_x new_y
      set move [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
      if {$move > 0} {
        incr moved
        set largest [expr {max($largest, $move)}]
      }
      if {$move > 20.0} {
        puts [format "Moved %.1f um: %s" $move $name]
      }
    }
  }
  puts [format "Round %d: %d cells moved, the furthest by %.1f um" $round $moved $largest]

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
  puts [format "Round %d: %d cells new or resized, %d nets routed again" $round $changed $touched]
  # Without a congestion report: the incremental route wrote it under a
  # garbled name, and in run 95 the name held a '/' and the stage stopped
  # (ODB-0269, unable to open the file to write markers).
  global_route -end_incremental

  global_connect
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  route
}

if {$round > $rounds} {
  extract repair_result
  lassign [report_extracted repair_result] setup hold electrical
}

# ---------------------------------------------------------------- checks
check_antennas -report_file $reports/repair_route_antennas.rpt
set left [detailed_route_num_drvs]
puts "Violations after the route: $left"

# ---------------------------------------------------------------- results
global_connect
write_db $build/repaired.odb
