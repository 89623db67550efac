# ============================================================================
# floorplan.tcl : gcr_top outline, partitions, SRAMs, rows, pins and gates
# ============================================================================

set stage_input $::env(TOP_SYNTH)/1_2_yosys.v
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- synthesized area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "Synthesized standard-cell area %.0f um2" $cell_area]

# ---------------------------------------------------------------- sizes
set part [[ord::get_db] findMaster $part_master]
set part_width  [expr {double([$part getWidth]) / $dbu}]
set part_height [expr {double([$part getHeight]) / $dbu}]

set sram [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# ---------------------------------------------------------------- outline
# Two partitions a row with the channel between them set the width, and
# the frozen outline the spine's height. The spine holds, from south to
# north, the south logic strip, the SRAM band and the north logic strip.
set core_width [expr {2 * $part_width + $channel}]
if {abs($core_width + 2 * $die_margin_x - $die_width) > 0.005} {
  error [format "partitions give a die %.2f um wide, not %.2f" [expr {$core_width + 2 * $die_margin_x}] $die_width]
}
set spine_height [expr {$die_height - 2 * $die_margin_y - 2 * $part_height}]

# SRAM band in whole rows: a pin-edge keep-out, an SRAM, the back-to-back
# gap, an SRAM and a pin-edge keep-out
set band_height [expr {ceil((2 * $halo_pin_edge + 2 * $sram_height + $halo) / $row_height) * $row_height}]

# The strips share the rest of the spine evenly, each with one row kept
# clear at the partitions' pin edge
set strip_rows  [expr {round(($spine_height - $band_height) / $row_height)}]
set south_strip [expr {($strip_rows / 2) * $row_height}]
set north_strip [expr {$spine_height - $band_height - $south_strip}]

set core_x0 $die_margin_x
set core_y0 $die_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + 2 * $part_height + $spine_height}]
set die_x1  $die_width
set die_y1  $die_height

# Spine edges, from south to north
set spine_y0 [expr {$core_y0 + $part_height}]
set band_y0  [expr {$spine_y0 + $south_strip}]
set band_y1  [expr {$band_y0 + $band_height}]
set spine_y1 [expr {$band_y1 + $north_strip}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      CoreSite
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um, aspect ratio %.3f" \
  $core_width [expr {$core_y1 - $core_y0}] $die_x1 $die_y1 [expr {max($die_x1, $die_y1) / min($die_x1, $die_y1)}]]
puts [format "Spine %.2f um: south strip %.2f, SRAM band %.2f, north strip %.2f" \
  $spine_height $south_strip $band_height $north_strip]

# ---------------------------------------------------------------- tracks
# Metal1 to Metal5 on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
source flow/common/routing.tcl

# ---------------------------------------------------------------- partitions
# North row in R0 and south row in MX, so that every pin edge faces the
# spine, and the channel between the two of a row
proc find_inst {block master pattern} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      return $inst
    }
  }
  error "no $master instance matches $pattern"
}

dict for {index place} $part_places {
  lassign $place row column
  set inst [find_inst $block $part_master "g_part\\\[$index\\\].*"]
  set x [expr {$column eq "west" ? $core_x0 : $core_x1 - $part_width}]
  set y [expr {$row eq "north" ? $spine_y1 : $core_y0}]
  set orient [expr {$row eq "north" ? "R0" : "MX"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-32s at %8.2f %8.2f %s" [$inst getName] $x $y $orient]
}

# ---------------------------------------------------------------- SRAMs
# Back to back in two rows, the north row in MX with pins up and the south
# row in R0 with pins down, each against its own strip. A gap with rows is
# left at each end of the band and between the two columns, the corridor.
set outer [expr {$end_gap + $halo}]
set sram_x(west) [expr {round(($core_x0 + $outer) / $site_width) * $site_width}]
set sram_x(east) [expr {floor(($core_x1 - $outer - $sram_width) / $site_width) * $site_width}]
set sram_y(south) [expr {$band_y0 + $halo_pin_edge}]
set sram_y(north) [expr {$band_y1 - $halo_pin_edge - $sram_height}]

dict for {index place} $sram_places {
  lassign $place row column
  set inst [find_inst $block $sram_master "u_rate/u_mem\\\[$index\\\].*"]
  set orient [expr {$row eq "north" ? "MX" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $sram_x($column) $sram_y($row)] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "%-32s at %8.2f %8.2f %s" [$inst getName] $sram_x($column) $sram_y($row) $orient]
}

# Hard keep-outs around each SRAM, as far as the band's edge on its pin side
# and across the whole gap between the two rows on its back
set back_gap [expr {$band_height - 2 * $halo_pin_edge - 2 * $sram_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($halo * $dbu), round($core_x0 * $dbu))}]
  set x1 [expr {min([$box xMax] + round($halo * $dbu), round($core_x1 * $dbu))}]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMin] - round($back_gap * $dbu)}]
    set y1 [expr {round($band_y1 * $dbu)}]
  } else {
    set y0 [expr {round($band_y0 * $dbu)}]
    set y1 [expr {[$box yMax] + round($back_gap * $dbu)}]
  }
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
set corridor_x0 [expr {$sram_x(west) + $sram_width + $halo}]
set corridor_x1 [expr {$sram_x(east) - $halo}]
puts [format "Corridor %.2f to %.2f um, %.2f um wide" $corridor_x0 $corridor_x1 [expr {$corridor_x1 - $corridor_x0}]]

set tech [[ord::get_db] getTech]

# The die margin beside the partitions holds only the core ring. A global
# route of a clock net in the strip left it through a channel and came
# back round the die's corner, 4 mm for 200 um, so the signal layers are
# blocked there: along the west and east edges beside the partitions, and
# along the north and south edges outside the channels' mouths.
set channel_x0 [expr {$core_x0 + $part_width}]
set channel_x1 [expr {$channel_x0 + $channel}]
set margins [list \
  [list 0 0 $core_x0 $spine_y0] \
  [list 0 $spine_y1 $core_x0 $die_y1] \
  [list $core_x1 0 $die_x1 $spine_y0] \
  [list $core_x1 $spine_y1 $die_x1 $die_y1] \
  [list $core_x0 0 $channel_x0 $core_y0] \
  [list $channel_x1 0 $core_x1 $core_y0] \
  [list $core_x0 $core_y1 $channel_x0 $die_y1] \
  [list $channel_x1 $core_y1 $core_x1 $die_y1]]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set tech_layer [$tech findLayer $layer]
  foreach margin $margins {
    lassign $margin x0 y0 x1 y1
    odb::dbObstruction_create $block $tech_layer \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  }
}

# ---------------------------------------------------------------- rows
# Rows stay only in the spine: across both strips, less one row at each
# partition pin edge, and in the band's three gaps. The channels and the
# partitions get none.
set row_regions [list \
  [list $core_x0 [expr {$spine_y0 + $part_halo}] $core_x1 $band_y0] \
  [list $corridor_x0 $band_y0 $corridor_x1 $band_y1] \
  [list $core_x0 $band_y1 $core_x1 [expr {$spine_y1 - $part_halo}]] \
  [list $core_x0 $band_y0 [expr {$sram_x(west) - $halo}] $band_y1] \
  [list [expr {$sram_x(east) + $sram_width + $halo}] $band_y0 $core_x1 $band_y1]]

# Each row is cut to the regions that hold it whole in height, keeping its
# orientation
proc keep_rows {block regions site} {
  set dbu [$block getDbUnitsPerMicron]
  set site_width [$site getWidth]
  set number 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set orient [$row getOrient]
    foreach region $regions {
      lassign $region x0 y0 x1 y1
      if {[$box yMin] < round($y0 * $dbu) || [$box yMax] > round($y1 * $dbu)} {
        continue
      }
      set left  [expr {max([$box xMin], int(ceil($x0 * $dbu / $site_width)) * $site_width)}]
      set right [expr {min([$box xMax], int(floor($x1 * $dbu / $site_width)) * $site_width)}]
      set sites [expr {($right - $left) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block "spine_row_$number" $site $left [$box yMin] $orient HORIZONTAL $sites $site_width
        incr number
      }
    }
    odb::dbRow_destroy $row
  }
}
keep_rows $block $row_regions $site

# The placer sees rows only through blockages, so the channels and the
# partitions' pin-edge keep-outs are blocked as well
set keepouts [list \
  [list $channel_x0 $core_y0 $channel_x1 $spine_y0] \
  [list $channel_x0 $spine_y1 $channel_x1 $core_y1] \
  [list $core_x0 $spine_y0 $core_x1 [expr {$spine_y0 + $part_halo}]] \
  [list $core_x0 [expr {$spine_y1 - $part_halo}] $core_x1 $spine_y1]]
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
puts [format "Rows %d, %.0f um2; utilization %.1f%%" [llength [$block getRows]] $free_area [expr {100 * $cell_area / $free_area}]]

# ---------------------------------------------------------------- clock gates
# The four partition clock gates sit at the spine centre, in the corridor,
# each on the side of its partition row
set centre_x [expr {($corridor_x0 + $corridor_x1) / 2}]
set centre_y [expr {($band_y0 + $band_y1) / 2}]
set gate_step 10.0
foreach index [dict keys $part_places] {
  lassign [dict get $part_places $index] row column
  set inst [find_inst $block sg13g2_slgcp_1 "u_gates/g_part_gate\\\[$index\\\].*"]
  set x [expr {$centre_x + ($column eq "west" ? -$gate_step : $gate_step / 2)}]
  set row_index [expr {round(($centre_y - $core_y0) / $row_height) + ($row eq "north" ? 1 : -2)}]
  set y [expr {$core_y0 + $row_index * $row_height}]
  set orient [expr {$row_index % 2 == 0 ? "R0" : "MX"}]
  place_inst -name [$inst getName] -location [list [expr {round($x / $site_width) * $site_width}] $y] \
    -orientation $orient -status FIRM
}

# ---------------------------------------------------------------- pins
# Evenly along one stretch of an edge, on the layers in turn, up to four
# tracks apart, each pin on a track
proc place_edge_pins {names edge layers low high} {
  global die_x1 die_y1 pin_width pin_length
  set track [expr {$edge in {west east} ? 0.42 : 0.48}]
  set count [expr {int(ceil(double([llength $names]) / [llength $layers]))}]
  set step  [expr {min(4 * $track, ($high - $low) / $count)}]
  if {$step < $track} {
    error "[llength $names] pins don't fit on the $edge edge between $low and $high"
  }
  set start [expr {($low + $high) / 2 - ($count - 1) * $step / 2}]
  set index 0
  foreach name $names {
    set layer    [lindex $layers [expr {$index % [llength $layers]}]]
    # West and east run from north to south
    set position [expr {$start + ($index / [llength $layers]) * $step}]
    if {$edge in {west east}} {
      set position [expr {$low + $high - $position}]
    }
    set position [expr {round($position / $track) * $track}]
    switch $edge {
      west  { set location [list [expr {$pin_length / 2}] $position] }
      east  { set location [list [expr {$die_x1 - $pin_length / 2}] $position] }
      north { set location [list $position [expr {$die_y1 - $pin_length / 2}]] }
      south { set location [list $position [expr {$pin_length / 2}]] }
    }
    set size [expr {$edge in {west east} ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

set groups [pin_groups $block]
set placed_pins 0
foreach group [dict keys $groups] {
  incr placed_pins [llength [dict get $groups $group]]
}
if {$placed_pins != [llength [$block getBTerms]]} {
  error "pin groups name $placed_pins of [llength [$block getBTerms]] ports"
}

# Samples at the west end of each strip, with the clock, reset and valid
# at the north strip's band side; detections and laser outputs at the east
# end of the north strip; the bus and the scan pins at the channel mouths.
# No pin sits at the height of an SRAM stack.
set pin_margin  0.5
set clock_pins [list [expr {$band_y1 + 20}] [expr {$band_y1 + 30}]]
place_edge_pins [dict get $groups west_north] west  $pin_layer_side [expr {$band_y1 + 36}] [expr {$spine_y1 - $part_halo}]
place_edge_pins [dict get $groups west_clock] west  $pin_layer_side {*}$clock_pins
place_edge_pins [dict get $groups west_south] west  $pin_layer_side [expr {$spine_y0 + $part_halo}] $band_y0
place_edge_pins [dict get $groups east_north] east  $pin_layer_side [expr {$band_y1 + 4}] [expr {$spine_y1 - $part_halo}]
place_edge_pins [dict get $groups north]       north $pin_layers_end [expr {$channel_x0 + $pin_margin}] [expr {$channel_x1 - $pin_margin}]
place_edge_pins [dict get $groups south]       south $pin_layers_end [expr {$channel_x0 + $pin_margin}] [expr {$channel_x1 - $pin_margin}]

# ---------------------------------------------------------------- netlist clean-up
# Buffers from synthesis go, so that placement sizes the nets itself
remove_buffers

# Each tie cell drives one load, placed beside it
set tie_separation 5
foreach {cell port} {sg13g2_tielo L_LO sg13g2_tiehi L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $tie_separation $library/$cell/$port
}

# ---------------------------------------------------------------- scan flops
# Scan flops replace the plain ones before the power grid, which
# scan_replace can't follow on this kit. Chains are stitched later.
scan_replace

# ---------------------------------------------------------------- gate enable registers
# Each enable register sits in the next row away from the centre, on its
# gate's side of the corridor's middle
foreach index [dict keys $part_places] {
  lassign [dict get $part_places $index] row column
  set gate [find_inst $block sg13g2_slgcp_1 "u_gates/g_part_gate\\\[$index\\\].*"]

  # A register that resets to 1 is a reset flop with an inverter after it
  set net [[$gate findITerm GATE] getNet]
  set driver ""
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![[$driver getMaster] isSequential]} {
    error "the enable of [$gate getName] is not driven by a register"
  }

  set flop_width [expr {double([[$driver getMaster] getWidth]) / $dbu}]
  set row_index [expr {round(($centre_y - $core_y0) / $row_height) + ($row eq "north" ? 2 : -3)}]
  set y [expr {$core_y0 + $row_index * $row_height}]
  set orient [expr {$row_index % 2 == 0 ? "R0" : "MX"}]
  if {$column eq "west"} {
    set x [expr {floor(($centre_x - $flop_width) / $site_width) * $site_width}]
  } else {
    set x [expr {ceil($centre_x / $site_width) * $site_width}]
  }
  place_inst -name [$driver getName] -location [list $x $y] -orientation $orient -status FIRM
}

# ---------------------------------------------------------------- band
# The band and its corridor are kept in the database for placement and
# its checks
foreach {name value} [list band_y0 $band_y0 band_y1 $band_y1 corridor_x0 $corridor_x0 corridor_x1 $corridor_x1] {
  odb::dbDoubleProperty_create $block $name $value
}

# ---------------------------------------------------------------- results
report_design_area
write_db $build/floorplan.odb
