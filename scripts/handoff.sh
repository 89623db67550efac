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
  spef/gcr_part.spef      "$part/final.spef"
  spef/gcr_top.spef       "$top/final.spef"
  sdc/gcr_part_func.sdc   flow/gcr_part/func.sdc
  sdc/gcr_part_shift.sdc  flow/gcr_part/shift.sdc
  sdc/gcr_top_func.sdc    flow/gcr_top/func.sdc
  sdc/gcr_top_shift.sdc   flow/gcr_top/shift.sdc
)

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
  printf '%-24s  %-40s  %s\n' File Source SHA-256
  for ((index = 0; index < ${#views[@]}; index += 2)); do
    name=${views[index]}
    printf '%-24s  %-40s  %s\n' "$name" "${views[index + 1]}" "$(sha256sum < "$staging/$name" | cut -d' ' -f1)"
  done
  echo
  echo "lef/gcr_part.lef is the partition's abstract with ANTENNAMODEL OXIDE1 and"
  echo "ANTENNAGATEAREA (um2) on each input pin that drives a gate, the kit's"
  echo "gate areas of the partition's cells behind it; its SHA-256 above is that"
  echo "of the file written here. The port diodes inside the partition are not"
  echo "given as ANTENNADIFFAREA."
  echo
  echo "The SPEF files are the flow's one extraction with the kit's nominal rules"
  echo "(IHP_rcx_patterns.rules), which the flow uses at both corners. Each"
  echo "partition copy takes gcr_part.spef under its own instance path."
  echo
  echo "The SDC files source /opt/signoff/sdc.tcl, the sign-off tool's procedure"
  echo "at_mean_arrival, which sets every port budget against the mean clock"
  echo "arrival at the level's registers. The func files hold scan_en and"
  echo "test_mode at 0 only when SIGNOFF_MODE is set in the environment."
} > "$staging/MANIFEST"

rm -rf "$out"
mv "$staging" "$out"
echo "PASS handoff: $(( ${#views[@]} / 2 )) views from $source_build in $out"
