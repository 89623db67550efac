# ============================================================================
# gcr_part_netlist.tcl : flat ECO netlist with the database's names
# ============================================================================

# The synthesized netlist is linked as the floorplan links the frozen one,
# so that its instance and net names follow the frozen database's.
set stage_input [expr {[info exists ::env(ECO_NETLIST)] ? $::env(ECO_NETLIST) : "$::env(BUILD_DIR)/synth/1_2_yosys.v"}]
source flow/common/open.tcl

write_verilog $build/synth_flat.v
