#!/usr/bin/env bash
# ============================================================================
# handoff.sh : collect both levels' hand-off views with a manifest
# ============================================================================
#
# usage: handoff.sh SOURCE_BUILD OUTPUT_FOLDER
#
# Both paths count from the project's root.

set -euo pipefail

if [[ $# -ne 2 || -z $1 || -z $2 ]]; then
  echo "usage: handoff.sh SOURCE_BUILD OUTPUT_FOLDER" >&2
  exit 2
fi
source_build=${1%/}
out=${2%/}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# ---------------------------------------------------------------- views
# Hand-off name, then the file that it is copied from
part=$source_build/gcr_part
top=$source_build/gcr_top
views=(
  gds/gcr_part.gds        "$part/final.gds"
  gds/gcr_top.gds         "$top/final.gds"
  lef/gcr_part.lef        "$part/views/gcr_part.lef"
  lib/gcr_part_slow.lib   "$part/views/gcr_part_slow.lib"
  lib/gcr_part_typ.lib    "$part/views/gcr_part_typ.lib"
  lib/gcr_part_fast.lib   "$part/views/gcr_part_fast.lib"
  netlist/gcr_part.v      "$part/final.v"
  netlist/gcr_top.v       "$top/final.v"
  spef/gcr_part_slow.spef "$part/final_slow.spef"
  spef/gcr_part_typ.spef  "$part/final_typ.spef"
  spef/gcr_part_fast.spef "$part/final_fast.spef"
  spef/gcr_top_slow.spef  "$top/final_slow.spef"
  spef/gcr_top_typ.spef   "$top/final_typ.spef"
  spef/gcr_top_fast.spef  "$top/final_fast.spef"
)

# Stand-alone SDC files, written below for each level, mode and corner
# from the flow's SDC and the final database
sdc_levels=(gcr_part gcr_top)
sdc_modes=(func shift)
sdc_corners=(slow fast)

# ---------------------------------------------------------------- missing views
missing=0
for ((index = 1; index < ${#views[@]}; index += 2)); do
  if [[ ! -s ${views[index]} ]]; then
    echo "handoff.sh: ${views[index]} is missing or empty" >&2
    missing=$((missing + 1))
  fi
done
if (( missing > 0 )); then
  echo "FAIL handoff: $missing of $(( ${#views[@]} / 2 )) views missing in $source_build, nothing written" >&2
  exit 1
fi

# ---------------------------------------------------------------- copy
# The views are gathered in a folder of their own, which replaces the old
# hand-off only once every file and the manifest are written. A failure
# therefore never leaves a mixed hand-off behind.
staging=$out.partial
rm -rf "$staging"
mkdir -p "$staging"
for ((index = 0; index < ${#views[@]}; index += 2)); do
  name=${views[index]}
  mkdir -p "$staging/$(dirname "$name")"
  cp "${views[index + 1]}" "$staging/$name"
done

# ---------------------------------------------------------------- stand-alone SDC
# Each file is written in a session on its final database and corner
# (scripts/handoff_sdc.tcl), then read alone in a new session, which must
# find the same worst setup and hold slack
mkdir -p "$staging/sdc" "$staging/sdc_logs"
for level in "${sdc_levels[@]}"; do
  folder=$source_build/$level
  for mode in "${sdc_modes[@]}"; do
    [[ -s flow/$level/$mode.sdc ]] || { echo "FAIL handoff: flow/$level/$mode.sdc is missing" >&2; exit 1; }
    for corner in "${sdc_corners[@]}"; do
      name=${level}_${mode}_$corner
      for step in write check; do
        env SDC_STEP=$step SDC_LEVEL=$level SDC_MODE=$mode SDC_CORNER=$corner \
            SDC_DB="$folder/final.odb" SDC_SPEF="$folder/final_$corner.spef" SDC_VIEWS="$part/views" \
            SDC_IN=flow/$level/$mode.sdc SDC_OUT="$staging/sdc/$name.sdc" \
            SDC_FIGURES="$staging/sdc_logs/$name.figures" \
          openroad -no_init -no_splash -exit -threads 4 scripts/handoff_sdc.tcl \
          > "$staging/sdc_logs/${name}_$step.log" 2>&1 || true
        if ! grep -q "^RESULT $step PASS$" "$staging/sdc_logs/${name}_$step.log"; then
          echo "FAIL handoff: the $step of sdc/$name.sdc failed, see $staging/sdc_logs/${name}_$step.log" >&2
          grep "^FAIL  " "$staging/sdc_logs/${name}_$step.log" >&2 || true
          exit 1
        fi
      done
      grep -h "^FIGURE" "$staging/sdc_logs/${name}_write.log" "$staging/sdc_logs/${name}_check.log" \
        | sed 's/^FIGURE //' >> "$staging/sdc_logs/summary.txt"
      views+=("sdc/$name.sdc" "flow/$level/$mode.sdc on $folder/final.odb")
    done
  done
done
mv "$staging/sdc_logs/summary.txt" "$staging/sdc/resolved.txt"
rm -rf "$staging/sdc_logs"
views+=("sdc/resolved.txt" "scripts/handoff_sdc.tcl, both sessions of each file")

# ---------------------------------------------------------------- antenna values
# The partition's abstract gets the gate area behind each input, from its
# routed database (scripts/lef_antenna.py), so that chip integration's
# antenna check sees those gates; the top's flow gives them to its own
# check in the same way (flow/gcr_top/part_antenna.tcl).
env ANTENNA_DB="$part/final.odb" ANTENNA_TABLE="$staging/lef/gcr_part_antenna.txt" \
  openroad -no_init -no_splash -exit -threads 1 flow/gcr_part/antenna_table.tcl \
  > "$staging/lef/antenna_table.log" 2>&1 \
  || { echo "FAIL handoff: no antenna table from $part/final.odb (see $staging/lef/antenna_table.log)" >&2; exit 1; }
python3 scripts/lef_antenna.py "$part/views/gcr_part.lef" "$staging/lef/gcr_part_antenna.txt" "$staging/lef/gcr_part.lef"
rm "$staging/lef/gcr_part_antenna.txt" "$staging/lef/antenna_table.log"

# ---------------------------------------------------------------- manifest
revision=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
if [[ $revision != unknown && -n $(git status --porcelain --untracked-files=no 2>/dev/null) ]]; then
  revision="$revision with uncommitted changes"
fi

{
  echo "Wigtown-GCR hand-off views"
  echo
  echo "Build     $source_build"
  echo "Checkout  $revision"
  echo
  printf '%-28s  %-60s  %s\n' File Source SHA-256
  for ((index = 0; index < ${#views[@]}; index += 2)); do
    name=${views[index]}
    printf '%-28s  %-60s  %s\n' "$name" "${views[index + 1]}" "$(sha256sum < "$staging/$name" | cut -d' ' -f1)"
  done
  echo
  echo "lef/gcr_part.lef is the partition's abstract with ANTENNAMODEL OXIDE1 and"
  echo "ANTENNAGATEAREA (um2) on each input pin that drives a gate, the kit's"
  echo "gate areas of the partition's cells behind it; its SHA-256 above is that"
  echo "of the file written here. The port diodes inside the partition are not"
  echo "given as ANTENNADIFFAREA."
  echo
  echo "The SPEF files hold one extraction a corner (flow/common/corner_rc.tcl):"
  echo "the kit's rules (IHP_rcx_patterns.rules), 20 ohm on every cut of Via1 to"
  echo "Via4 as in the technology LEF, and 1.12 (slow), 1.00 (typ) and 0.88 (fast)"
  echo "times the rules' coupling and ground capacitance. Each partition copy"
  echo "takes gcr_part_CORNER.spef under its own instance path."
  echo
  echo "The SDC files stand alone, one for each level, mode (func, shift) and"
  echo "corner (slow, fast): they read no other file and no environment"
  echo "variable. Each port budget counts from the clock pin of the register"
  echo "nearest the mean clock arrival of that level's registers in its final"
  echo "database at that corner, written out as a reference pin; the clocks are"
  echo "propagated, and the func files hold scan_en and test_mode at 0. Each was"
  echo "read alone in a session of its own and gave the worst setup and hold"
  echo "slack of the session that resolved it (sdc/resolved.txt)."
} > "$staging/MANIFEST"

rm -rf "$out"
mv "$staging" "$out"
echo "PASS handoff: $(( ${#views[@]} / 2 )) views from $source_build in $out"
