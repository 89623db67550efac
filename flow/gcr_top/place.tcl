# ============================================================================
# place.tcl : gcr_top timing repair and detailed placement
# ============================================================================

set stage_input $::env(BUILD_DIR)/scan.odb
source flow/common/open.tcl

# ---------------------------------------------------------------- port buffers
# Each port that switches meets one buffer, so that its load and drive are
# the buffer's and not those of the logic or partition pin behind it. Run
# 86 had 101 ports without one. The clock inputs keep their tree's root.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# buffer_ports puts each buffer at its port. The ports in the middle of
# the north and south edges then had 130 buffers at the mouth of the
# band's middle gap, and the first global route 93 congested tiles
# against 68 without them (trial 89a), 283 beside the drivers of long
# nets below (run 88) and 131 once moved (trial 89c). Each buffer goes to the
# centre of the logic on its other side instead, so that the port's wire
# runs as it did without the buffer.
proc logic_centre {net skip} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $skip} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set moved 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {[llength [$input getBTerms]] > 0} {
    set centre [logic_centre $output $inst]
  } else {
    set centre [logic_centre $input $inst]
  }
  if {[llength $centre] == 2} {
    $inst setLocation {*}$centre
    incr moved
  }
}
puts "Port buffers moved to their logic: $moved"

# ---------------------------------------------------------------- band crossings
# Scan stitching, port buffers and legalization can leave a net across the
# band
band_crossings $block gap_cross_place PLACED
global_connect

estimate_parasitics -placement

# ---------------------------------------------------------------- electrical repair
# Slew and capacitance with margins for the routes' detours around the
# SRAMs and partition keep-outs. Long wires get buffers for their length
# as well.
#
# The ports' own nets are held out of this repair. Between a port in the
# middle of the north or south edge and its buffer at the logic the wire
# crosses the middle gap's column, which has no rows, so the repair's
# wire buffers were legalized at the gap's mouth: with port buffers and
# this repair together the second global route left 301 to 385
# congested tiles, against 109 and 127 with either alone (trials 89e to
# 89h).
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isSpecial]} {
    lappend port_nets [get_nets [$net getName]]
  }
}
set_dont_touch $port_nets
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 1000
unset_dont_touch $port_nets

# ---------------------------------------------------------------- drivers of long nets
# A net that spans more than 500 um and whose driver allows less than
# 1.2 pF gets a sg13g2_buf_4 beside its driver, which the repairs may
# size up. Held with dont_touch, the buffers missed global_connect
# (ODB-0383) and could not grow on a reset path at -0.086 ns. The
# routes around the keep-outs make such nets longer than placement shows:
# run 86 routed g_part[3].part_smp_data[14] over 3,421 um for 870 um
# between its pins, 806 fF against the register's 600. Buffering every
# wire over 600 um instead added 1,396 buffers and left 631 congested
# tiles at the first global route (run 87, stopped there).
proc drive_long_nets {block limit_um master_name} {
  set dbu    [$block getDbUnitsPerMicron]
  set limit  [expr {$limit_um * $dbu}]
  set master [[ord::get_db] findMaster $master_name]
  set strong {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set count  0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads  {}
    set xs {}
    set ys {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK A_CLK clk_smp}} {
        set clock 1
        break
      }
      lassign [$iterm getAvgXY] ok x y
      if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$clock || $driver eq "" || [llength $loads] == 0} {
      continue
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $strong} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= $limit} {
      continue
    }
    set name   "drive_long_$count"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_x"]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "Drivers of long nets: $count buffers ($master_name, over $limit_um um)"
}
drive_long_nets $block 500 sg13g2_buf_4
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- setup repair
# Ideal clocks, clk_smp at 7.5 ns and hclk at 10 ns, slow corner, with the
# constraints' uncertainty and derates
repair_timing -setup -repair_tns 100

# ---------------------------------------------------------------- legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -corner slow > $build/reports/place_setup.rpt
report_design_area

# ---------------------------------------------------------------- results
write_db $build/placed.odb
