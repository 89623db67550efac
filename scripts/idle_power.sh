#!/usr/bin/env bash
# ============================================================================
# idle_power.sh : idle standard-cell power against the sustained workload
# ============================================================================
#
# usage: scripts/idle_power.sh [OUTPUT_FOLDER]

set -euo pipefail

out=${1:-build/checks/idle_power}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/*.tsv "$out"/*.vcd "$out"/summary.txt

export TOP_NETLIST=${TOP_NETLIST:-build/gcr_top/final.v}
# Each SPEF variable is a stem: the power is taken at the slow corner, on
# STEM_slow.spef
export TOP_SPEF=${TOP_SPEF:-build/gcr_top/final}
export PART_NETLIST=${PART_NETLIST:-build/gcr_part/final.v}
export PART_SPEF=${PART_SPEF:-build/gcr_part/final}

# Requirement 8: idle standard-cell power at most 15% of full-load power
limit_pct=15
workload_period=1333

fail() {
  echo "FAIL idle_power: $1" | tee -a "$out/summary.txt"
  exit 1
}

# ---------------------------------------------------------------- inputs
for file in "$TOP_NETLIST" "${TOP_SPEF}_slow.spef" "$PART_NETLIST" "${PART_SPEF}_slow.spef"; do
  [[ -s $file ]] || fail "$file is missing"
done

# ---------------------------------------------------------------- cell models
# Cell functions from the kit's Liberty; the clock gate has its own model
yosys -q -p "read_liberty -ignore_miss_func $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  > "$out/cells.log" 2>&1 || fail "no cell models from the Liberty, see $out/cells.log"

# ---------------------------------------------------------------- netlist simulation
# Yosys names many cells and nets with a leading underscore, which Verilator
# leaves out of the dump unless asked. Only the design is dumped: the
# testbench's real variables stop OpenSTA's VCD reader.
printf '`verilator_config\ntracing_off -scope "*"\ntracing_on -scope "gcr_power_tb.bench.dut*"\n' > "$out/trace.vlt"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verilator --binary --timing --trace --trace-underscore -j 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
  --top-module gcr_power_tb --Mdir "$out/obj" -o power_sim "$out/trace.vlt" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$out/cells.v" tb/gcr_clock_gate_cell.sv "$PART_NETLIST" "$TOP_NETLIST" \
  tb/gcr_model_pkg.sv tb/gcr_tb.sv tb/gcr_power_tb.sv \
  > "$out/build.log" 2>&1 || fail "the netlist simulation did not build, see $out/build.log"

# Both traces come from the workload run: the whole sustained workload, and
# the part of one shot period after its lists have left
for trace in workload idle; do
  log=$out/${trace}_sim.log
  timeout 1800 "$out/obj/power_sim" +test=workload +window=$trace +dump="$out/$trace.vcd" \
    > "$log" 2>&1 || fail "the $trace simulation ended in error, see $log"
  if grep -q -E "BENCH (ERROR|FAIL)|%Error|Assertion failed" "$log"; then
    fail "the testbench failed on the netlists in the $trace run, see $log"
  fi
  window=$(grep "^POWER WINDOW $trace " "$log" || true)
  [[ -n $window ]] || fail "the $trace run printed no window, see $log"
  period=$(sed -n 's/.*shot period \([0-9]*\).*/\1/p' <<< "$window")
  [[ $period == "$workload_period" ]] || fail "the $trace run has a shot period of ${period:-none} cycles, not $workload_period"
done
grep -q "lists matched [1-9]" "$out/workload_sim.log" || fail "no list matched the model in the workload run"
grep -q "records in window 0" "$out/idle_sim.log" || fail "records left the design in the idle window"

# ---------------------------------------------------------------- power
status=0
for trace in workload idle; do
  log=$out/${trace}_power.log
  if ! POWER_TRACE=$trace POWER_VCD=$out/$trace.vcd POWER_OUT=$out SIGNOFF_MODE=func \
       timeout 3600 sta -no_init -exit scripts/idle_power.tcl > "$log" 2>&1; then
    status=1
  fi
  grep -q "^RESULT $trace PASS$" "$log" || status=1
done

# ---------------------------------------------------------------- ratio
{
  grep -h "^POWER WINDOW" "$out/workload_sim.log" "$out/idle_sim.log"
  for trace in workload idle; do
    echo
    echo "# $trace"
    grep -h -E "^(FIGURE|FAIL|RESULT|Error)" "$out/${trace}_power.log" | sed 's/^FIGURE *//' || true
  done
  echo
} > "$out/summary.txt"

workload=$(awk '$1 == "workload_standard_cell_mw" {print $2}' "$out/summary.txt")
idle=$(awk '$1 == "idle_standard_cell_mw" {print $2}' "$out/summary.txt")
always_on=$(awk '$1 == "idle_always_on_mw" {print $2}' "$out/summary.txt")
[[ -n $workload && -n $idle && -n $always_on ]] || fail "a power figure is missing, see $out/*_power.log"

ratio=$(awk -v idle="$idle" -v load="$workload" 'BEGIN { if (load > 0) printf "%.2f", 100 * idle / load; else print "none" }')
share=$(awk -v on="$always_on" -v idle="$idle" 'BEGIN { if (idle > 0) printf "%.1f", 100 * on / idle; else print "none" }')
if [[ $ratio == none ]] || awk -v ratio="$ratio" -v limit="$limit_pct" 'BEGIN { exit !(ratio > limit) }'; then
  status=1
fi

if [[ $status -eq 0 ]]; then
  verdict=PASS
else
  verdict=FAIL
fi
echo "$verdict idle_power: idle $idle mW against workload $workload mW of standard cells, ratio $ratio% (limit $limit_pct%), always-on $share% of idle" \
  | tee -a "$out/summary.txt"
exit $status
