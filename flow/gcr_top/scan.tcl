# ============================================================================
# scan.tcl : gcr_top scan chains stitched by location
# ============================================================================

set stage_input $::env(BUILD_DIR)/global.odb
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clock domains
# A flop's clock net leads back through the unit clock gates to one of the
# two clock ports
proc clock_root {net} {
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne "sg13g2_slgcp_1"} {
      error "clock net [$net getName] is not driven by a port or a unit clock gate"
    }
    set net [[$driver findITerm CLK] getNet]
  }
}

set branches {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict lappend branches [clock_root $clock] $clock
  incr flop_count
}
foreach root [dict keys $branches] {
  dict set branches $root [lsort -unique [dict get $branches $root]]
}
if {[lsort [dict keys $branches]] ne {clk_smp hclk}} {
  error "scan flops are clocked from [dict keys $branches], not clk_smp and hclk"
}

# ---------------------------------------------------------------- synchronizers
# The first stage of a synchronizer is followed in its chain by its own
# second stage, so that its output reaches no other flop and no chain ends
# on it
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![string match *stage1* [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "synchronizer stage [$inst getName] drives [llength $loads] flops"
  }
  dict set second_stage $inst [lindex $loads 0]
}
set followers [dict values $second_stage]
puts "Synchronizers [dict size $second_stage]"

# ---------------------------------------------------------------- order by location
# Each clock branch is walked in strips of four rows across the spine, west
# to east and back, from the south. The branches follow each other, so a
# chain changes branch only a few times.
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

# Walk units: a flop, or a synchronizer's two stages
proc domain_walk {root} {
  global block branches strip_height second_stage followers
  set walk {}
  foreach clock [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $branches $root]] {
    set insts {}
    foreach iterm [$clock getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && $inst ni $followers} {
        lappend insts $inst
      }
    }
    foreach inst [serpentine $insts $strip_height] {
      if {[dict exists $second_stage $inst]} {
        lappend walk [list $inst [dict get $second_stage $inst]]
      } else {
        lappend walk [list $inst]
      }
    }
  }
  return $walk
}

# ---------------------------------------------------------------- chains
# Chains 16 to 18 hold the clk_smp flops in three parts of equal length,
# chain 19 the hclk flops. Chains 0 to 15 run through the partitions.
set chain_plan {
  16 clk_smp 0 3
  17 clk_smp 1 3
  18 clk_smp 2 3
  19 hclk    0 1
}

set scan_enable [[$block findBTerm scan_en] getNet]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]
set port_buffer  [[ord::get_db] findMaster sg13g2_buf_2]

set order_file [open $build/scan_chains.txt w]
puts $order_file "# chain position kind instance clock"

set walks [dict create clk_smp [domain_walk clk_smp] hclk [domain_walk hclk]]
set stitched 0

foreach {chain root part parts} $chain_plan {
  set walk  [dict get $walks $root]
  set units [llength $walk]
  set first [expr {$part * $units / $parts}]
  set last  [expr {($part + 1) * $units / $parts - 1}]

  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$in_bterm getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_bterm connect $previous_net
  }
  set previous_clock ""
  set previous_inst  ""
  set lockups  0
  set position 0

  foreach unit [lrange $walk $first $last] {
    foreach inst $unit {
      set clock [[$inst findITerm CLK] getNet]

      # Lockup latch where the chain leaves one clock branch for another.
      # The latch is open while the launching clock is low, so the next
      # flop takes the old value however late its own branch is.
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
      puts $order_file "$chain $position flop [string map {\\ {}} [$inst getName]] [string map {\\ {}} [$clock getName]]"

      set previous_net   [$output getNet]
      set previous_clock $clock
      set previous_inst  $inst
      incr position
      incr stitched
    }
  }

  # The chain's last flop drives scan_out through a buffer at the pin, in
  # place of the tie cell that held it low
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$out_bterm getNet]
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
  set pin_box [lindex [[lindex [$out_bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
  $buffer setPlacementStatus PLACED

  puts [format "Chain %d: %4d flops on %s, %d lockup latches, scan_in\[%d\] to scan_out\[%d\]" \
    $chain $position $root $lockups $chain $chain]
}
close $order_file

if {$stitched != $flop_count} {
  error "stitched $stitched of $flop_count scan flops"
}

# ---------------------------------------------------------------- results
global_connect
write_db $build/scan.odb
