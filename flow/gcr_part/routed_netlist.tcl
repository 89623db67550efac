# ============================================================================
# routed_netlist.tcl : gcr_part netlist of the routed database
# ============================================================================

# The ECO build's cones and sizing read the partition as routed, before
# the threshold stage, as the final stage writes its netlist
set ::clock_tree_built 1
set stage_input $::env(BUILD_DIR)/routed.odb
source flow/common/open.tcl

write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build/routed.v
