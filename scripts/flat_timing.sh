#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : flat timing of both levels, every mode and corner
# ============================================================================
#
# usage: scripts/flat_timing.sh [OUTPUT_FOLDER]

set -euo pipefail

out=${1:-build/checks/flat_timing}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.rpt "$out"/*.tsv "$out"/summary.txt

export TOP_NETLIST=${TOP_NETLIST:-build/gcr_top/final.v}
# Each SPEF variable is a stem: STEM_slow.spef and STEM_fast.spef are the
# final stages' extractions at those corners
export TOP_SPEF=${TOP_SPEF:-build/gcr_top/final}
export PART_NETLIST=${PART_NETLIST:-build/gcr_part/final.v}
export PART_SPEF=${PART_SPEF:-build/gcr_part/final}
export SDC_DIR=${SDC_DIR:-flow/gcr_top}

# ---------------------------------------------------------------- inputs
for file in "$TOP_NETLIST" "${TOP_SPEF}_slow.spef" "${TOP_SPEF}_fast.spef" "$PART_NETLIST" \
            "${PART_SPEF}_slow.spef" "${PART_SPEF}_fast.spef" "$SDC_DIR/func.sdc" "$SDC_DIR/shift.sdc"; do
  if [[ ! -s $file ]]; then
    echo "FAIL flat_timing: $file is missing" | tee "$out/summary.txt"
    exit 1
  fi
done

# ---------------------------------------------------------------- sessions
# One corner a session, one session at a time. SIGNOFF_MODE holds the test
# pins by case analysis, as in sign-off.
status=0
for session in func:slow func:fast shift:slow shift:fast; do
  mode=${session%:*}
  corner=${session#*:}
  log=$out/${mode}_$corner.log
  if ! SIGNOFF_MODE=$mode FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
       timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > "$log" 2>&1; then
    status=1
  fi
  if ! grep -q "^RESULT ${mode}_$corner PASS$" "$log"; then
    status=1
    grep -q "^RESULT " "$log" || echo "FAIL  ${mode}_$corner: the session ended without a result, see $log" >> "$log"
  fi
done

# ---------------------------------------------------------------- summary
{
  for session in func_slow func_fast shift_slow shift_fast; do
    echo "# $session"
    grep -h -E "^(FIGURE|FAIL|RESULT)" "$out/$session.log" | sed 's/^FIGURE *//'
    echo
  done
} > "$out/summary.txt"

if [[ $status -eq 0 ]]; then
  verdict=PASS
else
  verdict=FAIL
fi
setup=$(awk '$1 == "func_slow_setup_wns_ns" {print $2}' "$out/summary.txt")
hold=$(awk '$1 ~ /_hold_wns_ns$/ {print $2}' "$out/summary.txt" | sort -g | head -1)
failing=$(grep -c "^RESULT .* FAIL$\|ended without a result" "$out/summary.txt" || true)
first=$(grep -m1 "^FAIL  " "$out/summary.txt" | sed 's/^FAIL  //' || true)
echo "$verdict flat_timing: setup WNS ${setup:-none} ns (func, slow), hold WNS ${hold:-none} ns (worst session), $failing of 4 sessions failing${first:+, first: $first}" \
  | tee -a "$out/summary.txt"
exit $status
