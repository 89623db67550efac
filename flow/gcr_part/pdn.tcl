# ============================================================================
# pdn.tcl : gcr_part power grid
# ============================================================================

set stage_input $::env(BUILD_DIR)/floorplan.odb
source flow/common/open.tcl

# ---------------------------------------------------------------- supply nets
# The SRAM's array supply joins VDD
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- standard cells
# Metal1 rails fed from vertical TopMetal1 straps, which are the block's
# supply pins. VDD and VSS straps run in close pairs, so that each side
# channel beside the SRAMs holds one of each.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_layer

set rail_width     0.44
set strap_width    2.20
set strap_spacing  4.00
set strap_pitch   75.60
set strap_offset  10.00

add_pdn_stripe -grid core -layer Metal1        -width $rail_width  -followpins
add_pdn_stripe -grid core -layer $supply_layer -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list Metal1 $supply_layer]

# ---------------------------------------------------------------- SRAMs
# Horizontal Metal5 straps cross the SRAM's upright Metal4 supply pins
# (VDD! in the lower part, VDDARRAY! above it, VSS! all along) and reach the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master

set sram_strap_width    2.00
set sram_strap_pitch   15.00
set sram_strap_offset   5.00

add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_layer]

pdngen

# ---------------------------------------------------------------- results
write_db $build/pdn.odb
