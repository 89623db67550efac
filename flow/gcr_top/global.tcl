# ============================================================================
# global.tcl : gcr_top global placement
# ============================================================================

set stage_input $::env(BUILD_DIR)/pdn.odb
source flow/common/open.tcl

# ---------------------------------------------------------------- placement
# Timing- and routability-driven, at a density a little above the cells'
# share of the spine's rows after scan and tie cells
set place_density 0.70

global_placement -timing_driven -routability_driven -density $place_density

# Buffers from the timing-driven passes join the supply nets
global_connect

# ---------------------------------------------------------------- timing
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

# ---------------------------------------------------------------- results
write_db $build/global.odb
