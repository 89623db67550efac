# ============================================================================
# place.tcl : gcr_top timing repair and detailed placement
# ============================================================================

set stage_input $::env(BUILD_DIR)/scan.odb
source flow/common/open.tcl

# ---------------------------------------------------------------- band crossings
# Scan stitching and legalization can leave a net across the band
band_crossings $block gap_cross_place PLACED
global_connect

estimate_parasitics -placement

# ---------------------------------------------------------------- electrical repair
# Slew and capacitance with margins for the routes' detours around the
# SRAMs and partition keep-outs
repair_design -slew_margin 20 -cap_margin 20

# ---------------------------------------------------------------- setup repair
# Ideal clocks, clk_smp at 7.5 ns and hclk at 10 ns, slow corner, with the
# constraints' uncertainty and derates
repair_timing -setup -repair_tns 100

# ---------------------------------------------------------------- legalization
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------- reports
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 -corner slow > $build/reports/place_setup.rpt
report_design_area

# ---------------------------------------------------------------- results
write_db $build/placed.odb
