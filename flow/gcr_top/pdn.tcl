# ============================================================================
# pdn.tcl : gcr_top power grid
# ============================================================================

set stage_input $::env(BUILD_DIR)/floorplan.odb
source flow/common/open.tcl

set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- supply nets
# The SRAM's array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- channels
# The top's upright straps must miss the channels between the partitions,
# which hold no rails and no via stacks. The straps' offset puts each
# channel midway between two strap pairs.
set strap_width    2.20
set strap_spacing  4.00
set strap_pitch   75.60

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    lappend parts $inst
  }
}
set channel_x0 {}
foreach inst $parts {
  foreach other $parts {
    set box  [$inst getBBox]
    set next [$other getBBox]
    if {[$box yMin] == [$next yMin] && [$box xMax] < [$next xMin]} {
      set channel_x0 [expr {double([$box xMax]) / $dbu}]
      set channel_x1 [expr {double([$next xMin]) / $dbu}]
    }
  }
}
set pair_width    [expr {2 * $strap_width + $strap_spacing}]
set channel_mid   [expr {($channel_x0 + $channel_x1) / 2 - $core_x0}]
set strap_offset  [expr {fmod($channel_mid - $pair_width - ($strap_pitch - $pair_width) / 2, $strap_pitch)}]
set strap_offset  [expr {round($strap_offset / 0.01) * 0.01}]
set channel_clear [expr {($strap_pitch - $pair_width - ($channel_x1 - $channel_x0)) / 2}]
puts [format "Channel %.2f to %.2f um, strap offset %.2f um, %.2f um clear on each side" \
  $channel_x0 $channel_x1 $strap_offset $channel_clear]
if {$channel_clear <= 0} {
  error "the channel is wider than the space between two strap pairs"
}

# ---------------------------------------------------------------- standard cells
# Metal1 rails in the spine rows, fed from upright TopMetal1 straps, which
# horizontal TopMetal2 straps join. The TopMetal2 straps are the block's
# supply pins and cross the partitions too.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

set rail_width        0.44
set cross_width       4.00
set cross_spacing     4.00
set cross_pitch      60.00
set cross_offset     10.00

# The partitions cut the upright straps, so the spine and the two partition
# rows would form three separate grids. A core ring joins the ends of all
# TopMetal2 straps on both sides.
set ring_widths   {4.00 2.20}
set ring_spacings {2.00 1.64}
set ring_offset    1.00

add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} -widths $ring_widths -spacings $ring_spacings \
  -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core -layer Metal1    -width $rail_width  -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $cross_width -spacing $cross_spacing -pitch $cross_pitch -offset $cross_offset \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------- SRAMs
# Horizontal Metal5 straps cross the SRAM's upright Metal4 supply pins
# and reach the TopMetal1 straps above, as in the partition
define_pdn_grid -name sram -macro -cells $sram_master

set sram_strap_width    2.00
set sram_strap_pitch   15.00
set sram_strap_offset   5.00

add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- partitions
# The partition's supply pins are its upright TopMetal1 straps, which the
# TopMetal2 straps cross
define_pdn_grid -name partition -macro -cells $part_master
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# ---------------------------------------------------------------- results
write_db $build/pdn.odb
