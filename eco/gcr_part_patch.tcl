# ============================================================================
# gcr_part_patch.tcl : ECO cones, placement, repair and global route
# ============================================================================

set ::clock_tree_built 1
set stage_input $::env(ECO_START)
source flow/common/open.tcl
source $build/cones.tcl

set reports $build/reports
set dbu     [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- frozen state
# Fill goes first, so that the new cells find the free sites. The frozen
# cells are kept, to tell afterwards which cells are new.
remove_fillers

array set frozen_status {}
array set frozen_master {}
foreach inst [$block getInsts] {
  set frozen_status([$inst getName]) [$inst getPlacementStatus]
  set frozen_master([$inst getName]) [[$inst getMaster] getName]
}

# Every signal net is routed again from a whole global route, as the frozen
# flow routed it. An incremental route against the frozen wires left the
# detailed router short of tracks in the side channels and in the full rows
# of line 0's band, where it stalled at about 270 violations.
proc release_wires {} {
  global block
  set released 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr released
  }
  return $released
}

# Frozen cells are locked while the placer legalizes and the antenna
# repair places its diodes, so that only new cells and those of the
# replaced units move
array set released_frozen {}
proc lock_frozen {status} {
  global block frozen_status frozen_master released_frozen
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists frozen_status($name)] && $frozen_status($name) eq "PLACED" &&
        ![info exists released_frozen($name)] &&
        ([[$inst getMaster] getName] eq $frozen_master($name) || ![replaced $name])} {
      $inst setPlacementStatus [expr {$status ? "LOCKED" : "PLACED"}]
    }
  }
}

# A cell that finds no free site within the legalizer's reach is placed
# from a wider window
proc legalize {} {
  lock_frozen 1
  if {[catch {detailed_placement}]} {
    detailed_placement -max_displacement {2000 200}
  }
  lock_frozen 0
}

# Frozen cells outside the units that the change replaces must keep their
# sites. A repair may resize one only where the larger cell overlaps no
# other, and is undone elsewhere, because the legalizer would then move it.
# Their nets may still be buffered.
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

proc restore_frozen {} {
  global block frozen_master
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists frozen_master($name)] && [[$inst getMaster] getName] ne $frozen_master($name) &&
        ![replaced $name]} {
      lappend resized $inst
    }
  }
  set restored 0
  foreach inst $resized {
    set box [$inst getBBox]
    set overlap 0
    foreach other [$block getInsts] {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
          [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      $inst swapMaster [[ord::get_db] findMaster $frozen_master([$inst getName])]
      incr restored
    }
  }
  puts "Frozen cells resized [llength $resized], of which given their own size again $restored"
}

# ---------------------------------------------------------------- patch nets
# A reference is a frozen net, a new net, an SRAM pin or a constant. Each
# constant input gets a tie cell of its own, as repair_tie_fanout gave the
# frozen netlist.
array set new_nets {}
set ties {}

proc reference_net {reference} {
  global block new_nets
  lassign $reference kind name
  switch $kind {
    old {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "frozen net $name is missing"
      }
      return $net
    }
    new {
      if {![info exists new_nets($name)]} {
        if {[$block findNet $name] ne "NULL"} {
          error "new net $name exists in the frozen database"
        }
        set new_nets($name) [odb::dbNet_create $block $name]
      }
      return $new_nets($name)
    }
    pin {
      set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
      set pin_name  [string range $name [expr {[string last / $name] + 1}] end]
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "${inst_name}_[string map {[ _ ] _} $pin_name]"]
      }
      return [$iterm getNet]
    }
  }
  error "unknown reference $reference"
}

proc connect_reference {iterm reference} {
  global block ties
  lassign $reference kind value
  if {$kind eq "const"} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set output [expr {$value ? "L_HI" : "L_LO"}]
    set name "eco_tie_[llength $ties]"
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $output] connect $net
    $iterm connect $net
    lappend ties [list $tie [$iterm getInst]]
    return
  }
  $iterm connect [reference_net $reference]
}

# ---------------------------------------------------------------- new registers
# Scan flops like the rest. The clock and the chain follow once they are
# placed.
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set new_flops {}
foreach flop $patch_flops {
  lassign $flop name master clock data reset output
  if {![dict exists $scan_twin $master]} {
    error "register $name maps to $master, which has no scan twin here"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master]] $name]
  [$inst findITerm Q] connect [reference_net [list new $output]]
  lappend new_flops [list $inst $clock $data $reset]
}

# ---------------------------------------------------------------- new gates
set new_gates {}
foreach cell $patch_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach {pin reference} $pins {
    connect_reference [$inst findITerm $pin] $reference
  }
  lappend new_gates $inst
}
foreach flop $new_flops {
  lassign $flop inst clock data reset
  connect_reference [$inst findITerm D] $data
  connect_reference [$inst findITerm RESET_B] $reset
}

# ---------------------------------------------------------------- changed endpoints
set released {}
foreach endpoint $patch_reconnect {
  lassign $endpoint inst_name pin reference
  if {$inst_name eq "port"} {
    set bterm [$block findBTerm $pin]
    lappend released [$bterm getNet]
    $bterm connect [reference_net $reference]
    continue
  }
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend released [$iterm getNet]
  }
  $iterm disconnect
  connect_reference $iterm $reference
}
puts "Patch: [llength $new_flops] registers, [llength $new_gates] gates, [llength $ties] tie cells, [llength $patch_reconnect] endpoints reconnected"

# ---------------------------------------------------------------- sweep
# From the nets that lost an endpoint back towards the registers, a gate
# whose outputs reach nothing but antenna diodes goes, with the diodes.
# Registers, clock gates and SRAMs stay. The emptied nets are destroyed
# once the new cells are placed.
set empty_nets {}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set removed_cells {}
set pending $released
array set gone {}
while {[llength $pending] > 0} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if {[info exists gone($net)]} {
    continue
  }
  set driver ""
  set loads [llength [$net getBTerms]]
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getInst] getMaster] eq $diode_master} {
      lappend diodes [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach diode $diodes {
    lappend removed_cells [$diode getName]
    odb::dbInst_destroy $diode
  }
  if {$driver eq ""} {
    set gone($net) 1
    lappend empty_nets $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne $net} {
        set live 1
      }
    } else {
      lappend inputs [$iterm getNet]
    }
  }
  if {$live} {
    continue
  }
  lappend removed_cells [$driver getName]
  odb::dbInst_destroy $driver
  set gone($net) 1
  lappend empty_nets $net
  lappend pending {*}$inputs
}
puts "Swept [llength $removed_cells] frozen cells"

# ---------------------------------------------------------------- removed registers
# Each chain closes over a register that the change removes
foreach name $patch_removed {
  error "register $name is removed by the change, which this stage does not stitch around"
}

# ---------------------------------------------------------------- placement
# Each new cell starts at the mean position of the pins that it connects
# to, found in rounds across the new cones. From the core's centre the
# placer ran out of iterations and left new registers up to 660 um from
# their cones.
#
# The detectors' frozen gates are placed again with the new ones, since
# the free sites left between the locked frozen cells lie scattered over
# the partition. With only the new cells free, the new cones spread over
# them, the global route grew by 38% and setup missed by 5.4 ns after the
# slew repair. The detectors' registers, and so their clock leaves, stay.
# The timing-driven placer's trial repairs are undone, since they removed
# frozen cells.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "PLACED" && ![$master isBlock] && ![$master isSequential] &&
      ![string match sg13g2_*lgcp* [$master getName]] &&
      [string match {u_line*.u_detect/*} [string map {\\ {}} [$inst getName]]]} {
    set released_frozen([$inst getName]) 1
  }
}
puts "Frozen detector gates placed again: [array size released_frozen]"

set new_cells {}
foreach flop $new_flops {
  lappend new_cells [lindex $flop 0]
}
lappend new_cells {*}$new_gates
foreach tie $ties {
  lappend new_cells [lindex $tie 0]
}

set core      [$block getCoreArea]
set seed_pins 16
array set seed_x {}
array set seed_y {}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
          [llength [$net getITerms]] > $seed_pins} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[info exists frozen_status([$neighbour getName])]} {
          set box [$other getBBox]
          set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
          set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
          incr count
        } elseif {[info exists seed_x($neighbour)]} {
          set sum_x [expr {$sum_x + $seed_x($neighbour)}]
          set sum_y [expr {$sum_y + $seed_y($neighbour)}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      set seed_x($inst) [expr {$sum_x / $count}]
      set seed_y($inst) [expr {$sum_y / $count}]
    }
  }
}
foreach inst $new_cells {
  if {![info exists seed_x($inst)]} {
    set seed_x($inst) [expr {([$core xMin] + [$core xMax]) / 2}]
    set seed_y($inst) [expr {([$core yMin] + [$core yMax]) / 2}]
  }
  set master [$inst getMaster]
  $inst setLocation [expr {int($seed_x($inst)) - [$master getWidth] / 2}] \
    [expr {int($seed_y($inst)) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

lock_frozen 1
global_placement -skip_initial_place -density 0.80 -timing_driven -keep_resize_below_overflow 0 -routability_driven
lock_frozen 0

# ---------------------------------------------------------------- bands
# An SRAM blocks Metal1 to Metal4, so a net between the bands above and
# below line 0's SRAM must take a side channel, which the frozen nets
# already fill. The new cells and released gates are given bands so that
# as few of their nets as possible span two, and each cell that changes
# band is legalized there.
set band_cells $new_cells
foreach name [array names released_frozen] {
  lappend band_cells [$block findInst $name]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getBBox]
  }
}
set srams [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $srams]
set band_edges {}
foreach box $srams {
  lappend band_edges [$box yMax]
}
proc band {y} {
  global band_edges
  set band 0
  foreach edge $band_edges {
    if {$y >= $edge} {
      incr band
    }
  }
  return $band
}

proc band_range {band} {
  global srams core
  set low  [expr {$band == 0 ? [$core yMin] : [[lindex $srams [expr {$band - 1}]] yMax]}]
  set high [expr {$band < [llength $srams] ? [[lindex $srams $band] yMin] : [$core yMax]}]
  return [list $low $high]
}

array set new_band {}
foreach inst $band_cells {
  set new_band($inst) [band [lindex [center $inst] 1]]
}

# Each touched net keeps its band cells and the bands of its other pins,
# which stay. Ports are on the south edge.
set touched_nets {}
array set net_cells {}
array set net_fixed {}
array set net_small {}
foreach inst $band_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [info exists net_cells($net)] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set cells {}
    set fixed {}
    foreach pin [$net getITerms] {
      set other [$pin getInst]
      if {[info exists new_band($other)]} {
        lappend cells $other
      } else {
        set box [$pin getBBox]
        lappend fixed [band [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend fixed 0
    }
    lappend touched_nets $net
    set net_cells($net) [lsort -unique $cells]
    set net_fixed($net) [lsort -unique $fixed]
    set net_small($net) [expr {[llength [$net getITerms]] <= 16}]
  }
}

proc crossing_nets {} {
  global touched_nets net_cells net_fixed new_band
  set count 0
  foreach net $touched_nets {
    set bands $net_fixed($net)
    foreach inst $net_cells($net) {
      lappend bands $new_band($inst)
    }
    if {[llength [lsort -unique $bands]] > 1} {
      incr count
    }
  }
  return $count
}
set crossing_before [crossing_nets]

# Row area of each band
array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_band [band [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![info exists row_area($row_band)]} {
    set row_area($row_band) 0.0
  }
  set row_area($row_band) [expr {$row_area($row_band) + double([$box dx]) * [$box dy]}]
}
set row_bands [lsort -integer [array names row_area]]

# ---------------------------------------------------------------- endpoint bands
# A gate goes to the band of the endpoints that its output reaches
# (registers, SRAM pins, ports and the frozen cells that stay), so that a
# cone stays in one band and mostly register outputs span an SRAM. In the
# run before this rule the placer left line 1's detector cones on both
# sides of line 0's SRAM, and 303 global-route tiles over it overflowed.
# A gate that reaches two bands goes where most of its small nets lie.
set new_registers {}
array set is_register {}
foreach flop $new_flops {
  set inst [lindex $flop 0]
  lappend new_registers $inst
  set is_register($inst) 1
}

set band_gates {}
array set gate_loads {}
array set gate_nets {}
foreach inst $band_cells {
  if {[info exists is_register($inst)]} {
    continue
  }
  lappend band_gates $inst
  set loads {}
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![info exists net_cells($net)]} {
      continue
    }
    if {$net_small($net)} {
      lappend nets $net
    }
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach other $net_cells($net) {
      if {$other ne $inst} {
        lappend loads $other
      }
    }
    lappend loads {*}$net_fixed($net)
  }
  set gate_loads($inst) [lsort -unique $loads]
  set gate_nets($inst) [lsort -unique $nets]
}

proc assign_gates {} {
  global band_gates gate_loads gate_nets is_register new_band net_cells net_fixed
  array set reach {}
  foreach inst $band_gates {
    set reach($inst) 0
  }
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst $band_gates {
      set mask 0
      foreach load $gate_loads($inst) {
        if {[string is integer -strict $load]} {
          set mask [expr {$mask | (1 << $load)}]
        } elseif {[info exists is_register($load)]} {
          set mask [expr {$mask | (1 << $new_band($load))}]
        } else {
          set mask [expr {$mask | $reach($load)}]
        }
      }
      if {$mask != $reach($inst)} {
        set reach($inst) $mask
        set changed 1
      }
    }
  }

  set shared {}
  foreach inst $band_gates {
    set bands {}
    for {set band 0} {(1 << $band) <= $reach($inst)} {incr band} {
      if {$reach($inst) & (1 << $band)} {
        lappend bands $band
      }
    }
    if {[llength $bands] == 1} {
      set new_band($inst) [lindex $bands 0]
    } elseif {[llength $bands] > 1} {
      lappend shared [list $inst $bands]
    }
  }
  foreach item $shared {
    lassign $item inst bands
    set best [lindex $bands 0]
    set best_count -1
    foreach band $bands {
      set count 0
      foreach net $gate_nets($inst) {
        set others $net_fixed($net)
        foreach cell $net_cells($net) {
          if {$cell ne $inst} {
            lappend others $new_band($cell)
          }
        }
        if {$band in $others} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $band
        set best_count $count
      }
    }
    set new_band($inst) $best
  }
  return [llength $shared]
}

# The new registers of one bus, named by their outputs, share a band, the
# one that leaves the fewest nets across an SRAM once the gates have
# followed
array set buses {}
foreach inst $new_registers {
  regsub {(\[[0-9]+\])+$} [string map {\\ {}} [[[$inst findITerm Q] getNet] getName]] {} bus
  lappend buses($bus) $inst
}
puts "Register buses [array size buses]"

foreach bus [array names buses] {
  set votes {}
  foreach inst $buses($bus) {
    lappend votes $new_band($inst)
  }
  set first [lindex [lsort -integer $votes] [expr {[llength $votes] / 2}]]
  foreach inst $buses($bus) {
    set new_band($inst) $first
  }
}
for {set round 0} {$round < 2} {incr round} {
  foreach bus [lsort [array names buses]] {
    set best ""
    set best_cost -1
    foreach band $row_bands {
      foreach inst $buses($bus) {
        set new_band($inst) $band
      }
      assign_gates
      set cost [crossing_nets]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best $band
        set best_cost $cost
      }
    }
    foreach inst $buses($bus) {
      set new_band($inst) $best
    }
  }
}
set shared [assign_gates]
set crossing_after [crossing_nets]

array set band_count {}
foreach inst $band_cells {
  incr band_count($new_band($inst))
}
foreach band $row_bands {
  puts "Band $band: [expr {[info exists band_count($band)] ? $band_count($band) : 0}] new and released cells"
}
puts "Nets across an SRAM $crossing_after (after the first placement $crossing_before), gates reaching two bands $shared"

# ---------------------------------------------------------------- placement in bands
# A cell that changed band goes to the median height of its small nets'
# pins in its new band, and the legalizer finds it a site there. Placed
# again band by band with the other bands blocked, the global placer
# diverged at once (GPL-0305).
set band_moves 0
foreach inst $band_cells {
  lassign [center $inst] x y
  if {[band $y] == $new_band($inst)} {
    continue
  }
  set heights {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![info exists net_small($net)] || !$net_small($net)} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin getInst] eq $inst} {
        continue
      }
      set box [$pin getBBox]
      set height [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[band $height] == $new_band($inst)} {
        lappend heights $height
      }
    }
  }
  lassign [band_range $new_band($inst)] low high
  if {[llength $heights] > 0} {
    set y [lindex [lsort -integer $heights] [expr {[llength $heights] / 2}]]
  }
  set height [expr {min(max($y, $low + 10 * $dbu), $high - 10 * $dbu)}]
  $inst setLocation [lindex [$inst getLocation] 0] [expr {int($height)}]
  incr band_moves
}
puts "Cells moved to their band: $band_moves"

# ---------------------------------------------------------------- legalization
# The legalizer can push a cell past an SRAM into the next band. Such a
# cell starts again inside its own band, once.
#
# The new cells are legalized with a site of padding on each side, which
# is dropped afterwards. The repairs then find room for their buffers and
# larger cells beside the new cones. Without it the legalizer moved a
# repaired cell up to 134 um in the full rows and took back 0.4 to 0.7 ns
# of each round's setup repair.
set padding 1
foreach inst $new_cells {
  dpl::set_padding_inst $inst $padding $padding
}
global_connect
legalize
set strays 0
foreach inst $band_cells {
  if {[band [lindex [center $inst] 1]] != $new_band($inst)} {
    lassign [band_range $new_band($inst)] low high
    set height [expr {min(max([lindex [center $inst] 1], $low + 10 * $dbu), $high - 10 * $dbu)}]
    $inst setLocation [lindex [$inst getLocation] 0] [expr {int($height)}]
    incr strays
  }
}
if {$strays > 0} {
  legalize
}
set strays 0
foreach inst $band_cells {
  if {[band [lindex [center $inst] 1]] != $new_band($inst)} {
    incr strays
  }
}
puts "Nets across an SRAM [crossing_nets], new cells outside their band $strays"
foreach inst $new_cells {
  dpl::set_padding_inst $inst 0 0
}

# ---------------------------------------------------------------- clocks of the new registers
# Each register joins the nearest leaf of its own branch (the port's, or
# the gate of its line) that has room under Liberty's fanout limit of 8.
# Most leaves near the new registers are full, and the nearest with room
# lay up to 850 um away, which made the new registers launch about 0.4 ns
# late. A register with no such leaf within 60 um gets a leaf buffer of
# its own beside it, a copy of a leaf buffer of its branch, on the parent
# net with room whose driver is nearest. Measured from the leaf instead,
# the parent's wire needed a buffer for its length and the new leaf
# added 0.6 ns.
#
# Leaves and parents that the frozen tree clocks late are not taken. Below
# line 0's SRAM, line 1's leaves hang on wire buffers behind a
# sg13g2_buf_2 and arrive up to 0.4 ns after the rest of the branch. New
# registers put there launched 0.53 ns late, and the extra load made the
# frozen list registers on those leaves break the port skew limit.
set fanout_limit   8
set leaf_reach     [expr {60 * $dbu}]
set late_tolerance 0.08

estimate_parasitics -placement
proc clock_arrival {inst pin} {
  set arrival [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
  return [expr {$arrival eq "" || $arrival eq "INF" ? 1e9 : $arrival}]
}

proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "open"
    }
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      return "icg [$driver getName]"
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "open"
    }
    set net [$input getNet]
  }
}

set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || $clock_pin eq "NULL" ||
      [$clock_pin getNet] eq "NULL" || [dict exists $leaves [[$clock_pin getNet] getName]]} {
    continue
  }
  set clock_net [$clock_pin getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [center [$iterm getInst]] x y
      dict set leaves [$clock_net getName] [list $clock_net [clock_root $clock_net] $x $y [$iterm getInst]]
    }
  }
}

# Usual arrival at the leaves and at their parents, per branch
array set leaf_arrivals {}
array set parent_arrivals {}
array set leaf_arrival {}
array set parent_arrival {}
dict for {name leaf} $leaves {
  lassign $leaf net root x y driver
  set root [string map {\\ {} \{ {} \} {}} $root]
  if {[$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
    continue
  }
  set leaf_arrival($name) [clock_arrival $driver X]
  lappend leaf_arrivals($root) $leaf_arrival($name)
  set parent [[$driver findITerm A] getNet]
  foreach iterm [$parent getITerms] {
    if {[$iterm isOutputSignal] && ![info exists parent_arrival([$parent getName])]} {
      set parent_arrival([$parent getName]) [clock_arrival [$iterm getInst] X]
      lappend parent_arrivals($root) $parent_arrival([$parent getName])
    }
  }
}
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
array set leaf_limit {}
array set parent_limit {}
foreach root [array names leaf_arrivals] {
  set leaf_limit($root)   [expr {[median $leaf_arrivals($root)] + $late_tolerance}]
  set parent_limit($root) [expr {[median $parent_arrivals($root)] + $late_tolerance}]
  puts [format "Clock branch %-28s leaves at most %.3f ns, parents at most %.3f ns" \
    $root $leaf_limit($root) $parent_limit($root)]
}

set leaf_buffers 0
foreach flop $new_flops {
  lassign $flop inst clock
  lassign [center $inst] fx fy
  set best ""
  set best_distance 0
  set model ""
  set model_distance 0
  set branch [string map {\\ {} \{ {} \} {}} $clock]
  dict for {name leaf} $leaves {
    lassign $leaf net root x y driver
    if {[string map {\\ {} \{ {} \} {}} $root] ne $branch} {
      continue
    }
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    set early [expr {![info exists leaf_arrival($name)] || $leaf_arrival($name) <= $leaf_limit($branch)}]
    if {$early && [llength [$net getITerms]] - 1 < $fanout_limit && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL" ||
        [llength [[$input getNet] getITerms]] - 1 >= $fanout_limit ||
        ([info exists parent_arrival([[$input getNet] getName])] &&
         $parent_arrival([[$input getNet] getName]) > $parent_limit($branch))} {
      continue
    }
    set parent ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq ""} {
      continue
    }
    lassign [center $parent] px py
    set distance [expr {abs($px - $fx) + abs($py - $fy)}]
    if {$model eq "" || $distance < $model_distance} {
      set model $driver
      set model_distance $distance
    }
  }
  if {($best eq "" || $best_distance > $leaf_reach) && $model ne ""} {
    set name "eco_clock_leaf_$leaf_buffers"
    set buffer [odb::dbInst_create $block [$model getMaster] $name]
    set best [odb::dbNet_create $block "${name}_net"]
    $best setSigType CLOCK
    [$buffer findITerm A] connect [[$model findITerm A] getNet]
    [$buffer findITerm X] connect $best
    $buffer setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set leaves [$best getName] [list $best $clock $fx $fy $buffer]
    set best_distance 0
    incr leaf_buffers
  }
  if {$best eq ""} {
    error "no clock leaf of $clock has room for [$inst getName]"
  }
  [$inst findITerm CLK] connect $best
  puts [format "%-48s clock leaf %-36s %6.1f um" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
puts "Clock leaf buffers added $leaf_buffers"

# ---------------------------------------------------------------- scan chains
# A new register goes between two frozen flops of its clock branch that
# follow each other on a chain, so that no lockup latch is needed, where it
# adds the least wire. Its enable is that neighbour's. A chain longer than
# its share counts 50 um further away for each flop over, which keeps the
# chains near balance where a branch spans two of them. A link to the other
# side of an SRAM counts 1,000 um more. Taken by distance to the neighbour
# alone, a new register below line 0's SRAM fed a successor above it, and
# that scan load doubled its output's delay. The chain file holds names
# without the database's quoting of brackets.
set band_penalty [expr {1000.0 * $dbu}]
proc link_cost {from to} {
  global band_penalty
  lassign [center $from] x1 y1
  lassign [center $to] x2 y2
  set cost [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  if {[band $y1] != [band $y2]} {
    set cost [expr {$cost + $band_penalty}]
  }
  return $cost
}
set chain_file [open $::env(ECO_CHAINS)]
set chains {}
while {[gets $chain_file line] >= 0} {
  if {[string match #* $line] || [llength $line] != 5} {
    continue
  }
  lassign $line chain position kind name clock
  dict lappend chains $chain [list $kind $name $clock]
}
close $chain_file

set chain_share [expr {([llength [lsearch -all -index 0 [concat {*}[dict values $chains]] flop]] + [llength $new_flops] + 3) / 4}]
set chain_penalty [expr {50.0 * $dbu}]

foreach flop $new_flops {
  lassign $flop inst clock
  set source [string map {\\ {}} [lindex $clock 1]]
  set chain_clock [expr {[string match {icg *} $clock] ? "[lindex [split $source .] 0].line_clk" : $source}]
  set best ""
  dict for {chain entries} $chains {
    set excess [expr {max(0, [llength [lsearch -all -index 0 $entries flop]] - $chain_share)}]
    for {set index 0} {$index < [llength $entries] - 1} {incr index} {
      lassign [lindex $entries $index] kind name entry_clock
      lassign [lindex $entries [expr {$index + 1}]] next_kind next_name next_clock
      if {$kind ne "flop" || $next_kind ne "flop" || $entry_clock ne $chain_clock || $next_clock ne $chain_clock} {
        continue
      }
      set name [string map {[ \\[ ] \\]} $name]
      if {![info exists frozen_status($name)]} {
        continue
      }
      set neighbour [$block findInst $name]
      set successor [$block findInst [string map {[ \\[ ] \\]} $next_name]]
      set distance [expr {[link_cost $neighbour $inst] + [link_cost $inst $successor] -
                          [link_cost $neighbour $successor] + $excess * $chain_penalty}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $chain $index $neighbour $successor]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no chain position for [$inst getName] on $chain_clock"
  }
  lassign $best chain index neighbour successor

  # The successor's scan input may hang on a buffer of the neighbour's
  # output, so the new register takes that net, whatever drives it
  set chain_net [[$successor findITerm SCD] getNet]
  set source $chain_net
  while {1} {
    set driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || $driver eq $neighbour || [$driver findITerm A] eq "NULL"} {
      break
    }
    set source [[$driver findITerm A] getNet]
  }
  if {$driver ne $neighbour} {
    error "[$successor getName] does not follow [$neighbour getName] on chain $chain"
  }
  [$inst findITerm SCD] connect $chain_net
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  [$successor findITerm SCD] connect [[$inst findITerm Q] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] \
    [list flop [string map {\\ {}} [$inst getName]] $chain_clock]]
}

set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# chain position kind instance clock"
dict for {chain entries} $chains {
  set position 0
  foreach entry $entries {
    lassign $entry kind name clock
    if {$kind eq "flop"} {
      puts $chain_file "$chain $position flop $name $clock"
      incr position
    } else {
      puts $chain_file "$chain - lockup $name $clock"
    }
  }
  puts "Chain $chain: $position flops"
}
close $chain_file

global_connect
foreach net $empty_nets {
  odb::dbNet_destroy $net
}
legalize

# ---------------------------------------------------------------- repair
# The first rounds take wires from the placement, which is quick. On the
# global route's wires the slew repair alone took eight minutes.
estimate_parasitics -placement
puts "Patched database"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# The new cones come without synthesis buffers, as the frozen netlist did
# after its floorplan, so this repair buffers their wide fanouts
repair_design -slew_margin 30 -cap_margin 35 -max_wire_length 400
restore_frozen

# A buffer that the wire-length repair puts on a clock leaf gets the
# tree's own strength, as in the frozen flow
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_16]
set resized 0
foreach inst [$block getInsts] {
  if {[info exists frozen_status([$inst getName])] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
      [[$inst getMaster] getName] eq "sg13g2_buf_16"} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "CLK" && [[[$load getInst] getMaster] isSequential]} {
      $inst swapMaster $clock_buffer
      incr resized
      break
    }
  }
}
puts "Clock leaf buffers resized $resized"
legalize

estimate_parasitics -placement
repair_timing -setup -setup_margin 0.30 -repair_tns 100 -skip_buffer_removal
restore_frozen
legalize
estimate_parasitics -placement
report_worst_slack -max -digits 3

# ---------------------------------------------------------------- global route
# Metal4 gets its whole track count. With the frozen 0.15, the side
# channels beside line 0's SRAM ran out of upright tracks, and four nets
# between the middles of the bands were routed over the SRAM (65 tiles
# over capacity), while Metal4 was under a fifth used over the partition.
# Each global route must end without overflow, since no wire can follow a
# guide over an SRAM.
set_global_routing_layer_adjustment Metal4 0.00

set rerouted [release_wires]
pin_access
global_route -congestion_report_file $reports/patch_congestion.rpt -verbose

# The last repair round, on the global route's wires, and the antenna
# repair follow in the route stage, in a session of their own
global_connect
check_placement -verbose
puts "Nets rerouted: $rerouted"

# ---------------------------------------------------------------- reports
set added 0
foreach inst [$block getInsts] {
  if {![info exists frozen_status([$inst getName])] && ![string match FILLER* [$inst getName]]} {
    incr added
  }
}
set resized_frozen 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists frozen_status($name)]} {
    continue
  }
  if {[[$inst getMaster] getName] ne $frozen_master($name)} {
    incr resized_frozen
  }
}
puts "Cells added $added, frozen cells removed [llength $removed_cells], frozen cells resized $resized_frozen"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -corner slow > $reports/patch_setup.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $reports/patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/patch_electrical.rpt
report_design_area

# ---------------------------------------------------------------- results
write_db $build/patched.odb
