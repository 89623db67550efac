# ============================================================================
# open.tcl : kit views, corners and a level's database
# ============================================================================
#
# Sourced by each stage after it sets stage_input, a synthesized netlist
# (.v) or a database (.odb).

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(NUM_CORES)
source flow/$level/settings.tcl

# ---------------------------------------------------------------- corners
# Setup is repaired at the slow corner and hold at the fast one
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach views $macro_views {
  lassign $views lef slow fast
  read_liberty -corner slow $slow
  read_liberty -corner fast $fast
}

# ---------------------------------------------------------------- design
if {[file extension $stage_input] eq ".v"} {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach views $macro_views {
    read_lef [lindex $views 0]
  }
  read_verilog $stage_input
  link_design $level
} else {
  read_db $stage_input
}

# The constraints' messages are kept for the stage checks
utl::teeStringBegin
read_sdc flow/$level/func.sdc
set sdc_messages [utl::teeStringEnd]
source $platform/setRC.tcl

set block [ord::get_db_block]

# ---------------------------------------------------------------- cells
# Cells that the kit's flow keeps out of mapping and repair
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ---------------------------------------------------------------- routing
# Needs the tracks, which the floorplan makes
if {[llength [$block getTrackGrids]] > 0} {
  source flow/common/routing.tcl
}
