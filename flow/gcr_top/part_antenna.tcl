# ============================================================================
# part_antenna.tcl : gcr_top antenna diodes on the partitions' inputs
# ============================================================================
#
# The partitions are seen through abstracts without antenna values, so the
# top's antenna check and repair see no gate behind a partition input. The
# stricter antenna deck of doc/integration.rst, section 11, found on run
# 96's top GDS one gate just inside partition 3, behind its input
# smp_data[24], at a Metal3 ratio of 553 against 200: the top's net to that
# pin runs about 800 um, and the partition's own port diode is joined to
# the pin only through Metal4. This stage gives each partition input the
# gate area of the partition's cells behind it (flow/gcr_part/
# antenna_table.tcl, from the routed partition), so that the check sees
# them, and repairs the nets that then break the rule on the routed top,
# with every placed cell held so that only the diodes are placed. The
# partition's port diodes are not counted, since they may join only above
# the layer that breaks the rule.
#
# The diodes and their routes move neighbouring wires. On run 97's first
# build, which placed and routed the diodes alone, sign-off read setup
# -0.022 ns where run 96 had read +0.007 ns, on the register file's read
# path through a weak gate with a 380 um net. So each round also extracts
# the wires as sign-off does and repairs setup, hold and the electrical
# limits, as the repair stage does. That path read +0.120 ns here against
# sign-off's -0.022 ns: the port budgets' reference register is chosen
# when the constraints are read, before extraction, and its extracted
# clock arrival lay 0.113 ns before sign-off's reference (2.756 against
# 2.869 ns for hclk), and OpenSTA cannot replace an input delay with a
# reference pin in the same session. The setup repair therefore works to
# a margin of 0.25 ns, and the rounds go on until the extracted setup
# slack reaches 0.08 ns (0.042 ns here was 0.007 ns at sign-off in run
# 96).
#
# The first round also puts a diode beside each SRAM pin of
# flow/gcr_top/pin_diodes.txt (flow/common/pin_diodes.tcl).

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/repaired.odb
source flow/common/open.tcl

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set dbu        [$block getDbUnitsPerMicron]

# Liberty's fanout limit, which sign-off applies and repair_design reads
# only from the constraints
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------- shared procedures
# extract, report_extracted, snapshot, route_nets and route; the ECO
# build's diodes (eco/gcr_top_antenna.tcl) use the same procedures
set route_name part_antenna
source flow/gcr_top/routed_procs.tcl

# ---------------------------------------------------------------- gate areas
source flow/gcr_top/part_gates.tcl
annotate_part_gates $::env(PART_DB)
source flow/common/pin_diodes.tcl

# ---------------------------------------------------------------- rounds
set setup_target 0.08e-9
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  extract part_antenna_round$round
  lassign [report_extracted part_antenna_round$round] setup hold electrical
  set antennas [check_antennas -report_file $reports/part_antenna_round${round}_antennas.rpt]
  puts "Round $round: $antennas nets over an antenna ratio with the partitions' gates"
  if {$round > 1 && $setup >= $setup_target && $hold >= 0 && $electrical == 0 && $antennas == 0} {
    break
  }

  remove_fillers
  set before [snapshot]
  array unset start_location
  array set start_location {}
  foreach inst [$block getInsts] {
    set start_location([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # As in the repair stage: buffers of sg13g2_buf_4 and up, since the
  # repairs see no wire on the nets that they make, and delay cells only
  # for hold
  set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set_dont_use [concat {sg13g2_buf_1 sg13g2_buf_2} $delay_cells]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin 0.03 -skip_pin_swap -skip_buffer_removal
  unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  if {$round == 1} {
    set diode_nets [place_pin_diodes flow/gcr_top/pin_diodes.txt]
  }

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_location($name)] ||
        [lindex $start_location($name) 2] ne [[$inst getMaster] getName]} {
      incr changed
    }
  }
  detailed_placement
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_location($name)] &&
        [lrange $start_location($name) 0 1] ne [$inst getLocation]} {
      incr moved
    }
  }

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
  puts [format "Round %d: %d cells new or resized, %d moved, %d nets routed again" $round $changed $moved $touched]
  global_route -end_incremental

  global_connect
  filler_placement $fill_cells
  global_connect
  check_placement -verbose

  # The router, then antenna repair with every placed cell held, which
  # places the diodes beside the partitions' input pins
  route
}

if {$round > $rounds} {
  extract part_antenna_result
  lassign [report_extracted part_antenna_result] setup hold electrical
}

# ---------------------------------------------------------------- checks
foreach net $diode_nets {
  set joined 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
      incr joined
    }
  }
  if {$joined == 0 || [$net getWire] eq "NULL"} {
    error "[$net getName] lost its listed diode or its route"
  }
}
puts "Listed pins with a routed diode: [llength $diode_nets]"
check_antennas -report_file $reports/part_antenna.rpt
check_placement -verbose
puts "Violations after the route: [detailed_route_num_drvs]"

# ---------------------------------------------------------------- results
global_connect
write_db $build/antenna.odb
