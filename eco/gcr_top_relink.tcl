# ============================================================================
# gcr_top_relink.tcl : frozen top layout over the ECO partition's abstract
# ============================================================================

set level    $::env(LEVEL)
set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count $::env(NUM_CORES)
source flow/$level/settings.tcl

# ---------------------------------------------------------------- abstracts
# A database carries the masters that it was made with, so the frozen
# layout is read from its DEF over the ECO partition's LEF instead
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach views $macro_views {
  read_lef [lindex $views 0]
}

# ---------------------------------------------------------------- frozen layout
# ECO_START names the frozen final database, and its DEF lies beside it
set frozen_db $::env(ECO_START)
read_def [file rootname $frozen_db].def
set block [ord::get_db_block]

set parts [llength [lsearch -all -exact [lmap inst [$block getInsts] {[$inst getMaster] getName}] $part_master]]
if {$parts != 4} {
  error "$parts instances of $part_master in the frozen DEF, 4 expected"
}
puts "Relinked $parts instances of $part_master to [lindex $macro_views end 0]"

# A DEF holds no core area, and the database then takes the rows' extent,
# which is the spine alone. The frozen core area is copied, because
# sign-off compares the outline with the frozen database's.
set frozen [odb::dbDatabase_create]
odb::read_db $frozen $frozen_db
$block setCoreArea [[[$frozen getChip] getBlock] getCoreArea]

# The DEF holds no route guides either, and the router needs them for any
# net that a later stage changes (DRT-0626, 'Guide loading failed'). The
# frozen database's guides are copied net by net.
set tech   [ord::get_db_tech]
set guides 0
foreach frozen_net [[[$frozen getChip] getBlock] getNets] {
  set net [$block findNet [$frozen_net getName]]
  foreach guide [$frozen_net getGuides] {
    if {$net eq "NULL"} {
      error "net [$frozen_net getName] of the frozen database is missing from its DEF"
    }
    set layer     [$tech findLayer [[$guide getLayer] getName]]
    set via_layer [$tech findLayer [[$guide getViaLayer] getName]]
    odb::dbGuide_create $net $layer $via_layer [$guide getBox] [$guide isCongested]
    incr guides
  }
}
puts "Route guides copied from the frozen database: $guides"

# Nor does it hold the grid stage's global connections, without which the
# fill cells that a later stage places stay off the supplies. They are the
# rules of flow/gcr_top/pdn.tcl.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
odb::dbDatabase_destroy $frozen
set core [$block getCoreArea]
puts "Core area from the frozen database: [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# ---------------------------------------------------------------- database
# The partition-antenna stage reads repaired.odb, the routed top after its
# repair stage, so the relinked layout takes that name
write_db $build/repaired.odb
