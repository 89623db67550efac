# ============================================================================
# corner_rc.tcl : extracted parasitics of a routed database, one SPEF a corner
# ============================================================================
#
# Sign-off extracts each corner itself, with the technology LEF's 20 ohm on
# every cut of Via1 to Via4 and 1.12 times the kit's nominal capacitance at
# the slow corner, 0.88 times at the fast corner. The kit's setRC.tcl gives
# the cuts 2 ohm, which the flow's own placement and routing estimates keep.
# extract_corners gives the session's database the cuts' 20 ohm, extracts it
# once with the kit's rules and writes STEM_CORNER.spef for each corner,
# with the coupling and ground capacitance scaled to that corner (the
# typical corner at 1.00). The extraction drops the detailed router's
# patches from the database, so a stage writes its database first.

namespace eval corner_rc {
  variable capacitance {slow 1.12 typ 1.00 fast 0.88}
}

proc corner_capacitance {corner} {
  dict get $::corner_rc::capacitance $corner
}

proc extract_corners {corners stem} {
  foreach via {Via1 Via2 Via3 Via4} {
    [[ord::get_db_tech] findLayer $via] setResistance 20.0
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  # Each adjust_rc scales the extraction's own values, not the last call's
  foreach corner $corners {
    set scale [corner_capacitance $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
    write_spef ${stem}_$corner.spef
  }
}
