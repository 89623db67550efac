#!/usr/bin/env bash
# ============================================================================
# netlist_replay.sh : partition RTL against its netlists on fixed steps
# ============================================================================
#
# usage: netlist_replay.sh [RESULTS_FOLDER]
#
# Replays each step file of tests/fixtures on the RTL and a netlist in one
# Icarus run, with the kit's cell models and no delays, and compares every
# output at every step. The frozen and ECO partitions' final netlists must
# agree with their RTL. The frozen layout netlist, synthesized with
# release 1.3's threshold compare, must differ from the present RTL on the
# frozen steps, or the replay shows nothing.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=${1:-$root/build/checks/netlist_replay}
mkdir -p "$results"
results=$(cd "$results" && pwd)

fail() {
  echo "FAIL netlist_replay: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog is not on PATH"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${models[@]}"; do
  [[ -f $model ]] || fail "kit model $model is missing"
done

# ---------------------------------------------------------------- one replay
# usage: replay NAME DESIGN NETLIST KIND STEPS EXPECTED
replay() {
  local name=$1 design=$2 netlist=$3 kind=$4 steps=$5 expected=$6
  local folder=$results/$name
  [[ -f $root/$netlist ]] || fail "$name: netlist $netlist is missing"
  [[ -f $root/$steps ]] || fail "$name: step file $steps is missing"
  mkdir -p "$folder"
  read -ra sources < <(cd "$root" && python3 scripts/design_files.py "$design")
  python3 "$root/scripts/replay_steps.py" "$root/$steps" "$folder/replay_steps.svh" "$kind" \
    || fail "$name: $steps could not be read"
  sed -e 's/^module gcr_part\b/module gcr_part_netlist/' -e 's/^module gcr_part(/module gcr_part_netlist(/' \
    "$root/$netlist" > "$folder/netlist.v"
  grep -q '^module gcr_part_netlist' "$folder/netlist.v" || fail "$name: no module gcr_part in $netlist"
  if ! (cd "$root" && iverilog -g2012 -DFUNCTIONAL -s gcr_replay_tb -o "$folder/replay" -I "$folder" \
        "${sources[@]}" "$folder/netlist.v" tb/gcr_replay_tb.sv "${models[@]}") > "$folder/build.log" 2>&1; then
    fail "$name: Icarus did not compile the replay, see $folder/build.log"
  fi
  if ! timeout 600 vvp -n "$folder/replay" > "$folder/run.log" 2>&1; then
    fail "$name: the replay stopped with an error or timed out, see $folder/run.log"
  fi
  local verdict
  verdict=$(grep -m1 -o -E '^REPLAY (AGREE|DIFFER)' "$folder/run.log" | cut -d' ' -f2) \
    || fail "$name: no verdict in $folder/run.log"
  if [[ $verdict != "$expected" ]]; then
    fail "$name: the designs $(tr 'A-Z' 'a-z' <<< "$verdict"), $(tr 'A-Z' 'a-z' <<< "$expected") expected: $(grep -m1 -E '^MISMATCH|^REPLAY' "$folder/run.log")"
  fi
  echo "$name: $(grep -m1 "^REPLAY" "$folder/run.log")" >> "$results/summary.txt"
}

# ---------------------------------------------------------------- replays
rm -f "$results/summary.txt"
replay layout_netlist designs/gcr_part.json build/gcr_part_base/synth/1_2_yosys.v hierarchical \
  tests/fixtures/lnk_data_frozen.txt DIFFER
replay frozen_final designs/gcr_part.json build/gcr_part/final.v flat \
  tests/fixtures/lnk_data_frozen.txt AGREE
replay frozen_final_eco_steps designs/gcr_part.json build/gcr_part/final.v flat \
  tests/fixtures/lnk_data_eco.txt AGREE
replay eco_final designs/gcr_part_eco.json build/eco/gcr_part/final.v flat \
  tests/fixtures/lnk_data_eco.txt AGREE
replay eco_final_frozen_steps designs/gcr_part_eco.json build/eco/gcr_part/final.v flat \
  tests/fixtures/lnk_data_frozen.txt AGREE

echo "PASS netlist_replay: both final netlists agree with their RTL on both step files, and the layout netlist differs"
