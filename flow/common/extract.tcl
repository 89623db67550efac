# ============================================================================
# extract.tcl : extraction of a routed database in a session of its own
# ============================================================================
#
# extract_parasitics drops the detailed router's patches (the small shapes
# that meet Metal2 to Metal4's minimum area) from the database it runs on,
# so a stage that goes on routing writes a copy and extracts it here.
#
# Reads EXTRACT_DB and writes EXTRACT_SPEF. Sign-off gives each cut of Via1
# to Via4 the technology LEF's 20 ohm, where the kit's estimate gives 2.

read_db $::env(EXTRACT_DB)
foreach via {Via1 Via2 Via3 Via4} {
  [[ord::get_db_tech] findLayer $via] setResistance 20.0
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
