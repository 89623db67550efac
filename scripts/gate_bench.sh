#!/usr/bin/env bash
# ============================================================================
# gate_bench.sh : clock gates closed through the idle trace and A shots
# ============================================================================
#
# usage: gate_bench.sh [RESULTS_FOLDER]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=${1:-$root/build/checks/gate_bench}
mkdir -p "$results"
results=$(cd "$results" && pwd)

fail() {
  echo "FAIL gate_bench: $*"
  exit 1
}

# ---------------------------------------------------------------- build
# The SRAM's kit model, the clock gate cell's model, the RTL and the bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
read -ra sources < <(cd "$root" && python3 scripts/design_files.py design.json)
cd "$root"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 +define+FUNCTIONAL \
     --Mdir "$results/obj" --top-module gcr_gate_tb -o gate_sim \
     "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
     tb/gcr_clock_gate_cell.sv "${sources[@]}" tb/gcr_model_pkg.sv tb/gcr_tb.sv tb/gcr_gate_probe.sv tb/gcr_gate_tb.sv \
     > "$results/build.log" 2>&1; then
  fail "the bench did not build, see $results/build.log"
fi

# ---------------------------------------------------------------- run
log=$results/run.log
if ! timeout 300 "$results/obj/gate_sim" +test=workload > "$log" 2>&1; then
  fail "the bench stopped with an error or timed out, see $log"
fi
if ! tail -n 20 "$log" | grep -q "^BENCH PASS" || grep -q -E "BENCH FAIL|BENCH ERROR|%Error" "$log"; then
  fail "$(grep -m1 -E 'BENCH ERROR|BENCH FAIL' "$log" | cut -c1-200), see $log"
fi
echo "PASS gate_bench: $(grep -m1 -E '^NOTE gates' "$log" | cut -c1-160)"
