# ============================================================================
# gcr_top_antenna.tcl : diodes for the ECO partition's new gates
# ============================================================================
#
# The ECO top keeps the frozen top's placement, diodes of the frozen
# partition-antenna stage included (flow/gcr_top/part_antenna.tcl). The
# ECO partition drives gates from inputs that the frozen one left unread
# (cfg_ghost_win), so its gate areas go on the relinked master, and only
# the nets that then break an antenna rule get diodes, placed with every
# other cell held, and routed.
#
# Reads the relinked repaired.odb and PART_DB, the routed ECO partition,
# and writes antenna.odb, which the final stage reads.

set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/repaired.odb
source flow/common/open.tcl

set reports    $build/reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

set route_name part_antenna
source flow/gcr_top/routed_procs.tcl
source flow/gcr_top/part_gates.tcl
annotate_part_gates $::env(PART_DB)

set antennas [check_antennas -report_file $reports/part_antenna_before.rpt]
puts "Nets over an antenna ratio with the ECO partition's gates: $antennas"
if {$antennas > 0} {
  route
}

check_antennas -report_file $reports/part_antenna.rpt
check_placement -verbose
puts "Violations after the route: [detailed_route_num_drvs]"

global_connect
write_db $build/antenna.odb
