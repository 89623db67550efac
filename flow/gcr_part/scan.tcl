# ============================================================================
# scan.tcl : gcr_part scan chains stitched by location
# ============================================================================

set stage_input $::env(BUILD_DIR)/global.odb
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- flops by clock branch
# Before the tree each branch is one net: the port's own, and one behind
# each line's clock gate. The partition has one clock domain and no
# synchronizer, so every flop joins a chain.
set branch_order {clk_smp {u_line[1].line_clk} {u_line[0].line_clk}}

set branches {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [string map {\\ {}} [[[$inst findITerm CLK] getNet] getName]]
  if {$clock ni $branch_order} {
    error "scan flop [$inst getName] is clocked by $clock, outside the known branches"
  }
  dict lappend branches $clock $inst
}

# ---------------------------------------------------------------- order by location
# Each branch is walked in strips of four rows, west to east and back, so
# that neighbours in a chain are neighbours on the die. The port's branch
# runs from the pin edge northwards, and the line branches from the north
# back to the pin edge, line 1 first.
set strip_height [expr {4 * 3.78 * $dbu}]

proc serpentine {insts strip_height} {
  set placed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set strip [expr {int($y / $strip_height)}]
    set key [expr {$strip % 2 == 0 ? $x : -$x}]
    lappend placed [list $strip $key $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $placed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

set walk {}
foreach clock $branch_order {
  set order [serpentine [dict get $branches $clock] $strip_height]
  if {$clock ne "clk_smp"} {
    set order [lreverse $order]
  }
  lappend walk {*}$order
}

# ---------------------------------------------------------------- chains
# Four chains of equal length, cut from the walk in turn
set chains 4
set flops [llength $walk]
puts "Scan flops $flops in $chains chains"

set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
set port_buffer  [[ord::get_db] findMaster sg13g2_buf_2]

set order_file [open $build/scan_chains.txt w]
puts $order_file "# chain position kind instance clock"

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $flops / $chains}]
  set last  [expr {($chain + 1) * $flops / $chains - 1}]
  set previous_net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_clock ""
  set previous_inst  ""
  set lockups 0

  for {set index $first} {$index <= $last} {incr index} {
    set inst  [lindex $walk $index]
    set clock [[$inst findITerm CLK] getNet]

    # Lockup latch where the chain leaves one clock branch for another.
    # The latch is open while the launching clock is low, so the next flop
    # takes the old value however late its own branch is.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $latch_master $name]
      set tie   [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$lockups"]
      set tie_net   [odb::dbNet_create $block "${name}_reset_n"]
      set latch_net [odb::dbNet_create $block "${name}_q"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $latch_net

      lassign [$previous_inst getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED

      puts $order_file "$chain - lockup $name [string map {\\ {}} [$previous_clock getName]]"
      set previous_net $latch_net
      incr lockups
    }

    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_enable
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    puts $order_file "$chain [expr {$index - $first}] flop [string map {\\ {}} [$inst getName]] [string map {\\ {}} [$clock getName]]"

    set previous_net   [$output getNet]
    set previous_clock $clock
    set previous_inst  $inst
  }

  # The chain's last flop drives scan_out through a buffer at the pin, in
  # place of the tie cell that held it low
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne "sg13g2_tielo"} {
      error "scan_out\[$chain\] is driven by [$driver getName]"
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $port_buffer "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $port_net
  set pin_box [lindex [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED

  puts [format "Chain %d: %4d flops, %d lockup latches, scan_in\[%d\] to scan_out\[%d\]" \
    $chain [expr {$last - $first + 1}] $lockups $chain $chain]
}
close $order_file

# ---------------------------------------------------------------- results
global_connect
write_db $build/scan.odb
