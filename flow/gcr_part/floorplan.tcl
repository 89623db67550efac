# ============================================================================
# floorplan.tcl : gcr_part outline, SRAMs, pins, rows and scan flops
# ============================================================================

# The layout netlist (flow/gcr_part/part.mk)
set stage_input $::env(LAYOUT_NETLIST)
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- synthesized area
# Standard-cell area of the netlist as synthesized, by line. Cells outside
# the lines (input aligner, window control, link sender) share line 0's band.
set lines 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    incr lines
  }
}
for {set line 0} {$line < $lines} {incr line} {
  set line_area($line) 0.0
}
set shared_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_line\[(\d+)\]\.} $name -> line]} {
    set line_area($line) [expr {$line_area($line) + $area}]
  } else {
    set shared_area [expr {$shared_area + $area}]
  }
}
set cell_area $shared_area
for {set line 0} {$line < $lines} {incr line} {
  set cell_area [expr {$cell_area + $line_area($line)}]
}
puts [format "Synthesized standard-cell area %.0f um2, shared %.0f um2" $cell_area $shared_area]

# ---------------------------------------------------------------- outline
# The SRAMs are stacked: line 1's against the north edge, line 0's across
# the middle, pins facing south. Each line's logic lies in the band below
# its SRAM, and the shared logic at the pin edge in line 0's band. The side
# channels beside the SRAMs hold no rows and carry the upper line's nets,
# since an SRAM blocks Metal1 to Metal4.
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

set core_width [expr {ceil(($sram_width + 2 * $side_channel) / $site_width) * $site_width}]

# Band heights from each band's share of the area at the target
# utilization, in whole rows
for {set line 0} {$line < $lines} {incr line} {
  set band_area [expr {$line_area($line) / $utilization}]
  if {$line == 0} {
    set band_area [expr {$band_area + $shared_area / $utilization}]
  }
  set band_height($line) [expr {ceil($band_area / $core_width / $row_height) * $row_height}]
}

# Stack from the south edge
set core_x0 $die_margin_x
set core_y0 $die_margin_y
set y $core_y0
for {set line 0} {$line < $lines} {incr line} {
  set y [expr {$y + $band_height($line)}]
  set sram_y($line) [expr {$y + $halo_pin_edge}]
  set y [expr {$sram_y($line) + $sram_height}]
  if {$line < $lines - 1} {
    set rows_above [expr {ceil(($y + $halo - $core_y0) / $row_height)}]
    set y [expr {$core_y0 + $rows_above * $row_height}]
  }
}

# The core ends on a whole row, with the top SRAM flush against it
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
set sram_y([expr {$lines - 1}]) [expr {$core_y1 - $sram_height}]
set die_x1  [expr {$core_x1 + $die_margin_x}]
set die_y1  [expr {$core_y1 + $die_margin_y}]

initialize_floorplan \
  -die_area  [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      CoreSite
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width [expr {$core_y1 - $core_y0}] $die_x1 $die_y1]

# ---------------------------------------------------------------- tracks
# Metal1 to Metal5 on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00
source flow/common/routing.tcl

# ---------------------------------------------------------------- SRAMs
# Centred between the side channels, pins facing south
set sram_x [expr {$core_x0 + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]
for {set line 0} {$line < $lines} {incr line} {
  set store ""
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $sram_master && [string first "u_line\[$line\].u_store/" $name] == 0} {
      set store $inst
    }
  }
  if {$store eq ""} {
    error "no $sram_master instance under u_line\[$line\].u_store"
  }
  place_macro -macro_name [$store getName] -location [list $sram_x $sram_y($line)] -orientation R0 -exact
  $store setPlacementStatus FIRM
  puts [format "%-32s at %8.2f %8.2f R0" [$store getName] $sram_x $sram_y($line)]
}

# ---------------------------------------------------------------- halos and channels
# Hard keep-outs of 10 um, and 4 um on the pin edge so that the read
# registers sit next to the pins. Rows end within the pin-edge distance
# above and below an SRAM, which keeps the Metal1 rails clear of its
# obstructions, and beside it up to the core edge, which leaves the side
# channels to routing.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] - round($halo * $dbu), round($core_x0 * $dbu))}]
  set y0 [expr {[$box yMin] - round($halo_pin_edge * $dbu)}]
  set x1 [expr {min([$box xMax] + round($halo * $dbu), round($core_x1 * $dbu))}]
  set y1 [expr {min([$box yMax] + round($halo * $dbu), round($core_y1 * $dbu))}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
cut_rows -halo_width_x $side_channel -halo_width_y $halo_pin_edge

# ---------------------------------------------------------------- pins
# One row of pins on the south edge, centred, in the fixed order
set order [pin_order $block]
if {[llength $order] != [llength [$block getBTerms]]} {
  error "pin order names [llength $order] of [llength [$block getBTerms]] ports"
}
set span  [expr {([llength $order] - 1) * $pin_pitch}]
set pin_x [expr {round(($die_x1 - $span) / 2 / $site_width) * $site_width}]
foreach name $order {
  place_pin -pin_name $name -layer $pin_layer -location [list $pin_x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length] -placed_status
  set pin_x [expr {$pin_x + $pin_pitch}]
}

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
# Scan flops replace the plain ones here, because scan_replace fails on
# this kit once the power grid exists. Chains are stitched later.
scan_replace

# ---------------------------------------------------------------- results
report_design_area
write_db $build/floorplan.odb
