#!/usr/bin/env bash
# ============================================================================
# latency.sh : input to pair sum latency at every sample phase
# ============================================================================
#
# usage: latency.sh [--rtl FOLDER] [RESULTS_FOLDER]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# The specification's latency limit, in cycles of clk_smp
limit=13

fail() {
  echo "FAIL latency: $*"
  exit 1
}

rtl=$root/rtl
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    *)     echo "latency.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
results=${1:-$root/build/checks/latency}
mkdir -p "$results"
results=$(cd "$results" && pwd)

# ---------------------------------------------------------------- compile
source "$root/scripts/icarus_bench.sh"
icarus_build gcr_latency_tb "$results/latency.vvp" "$results/compile.log"

# ---------------------------------------------------------------- one run per phase
worst=0
figures=()
for phase in 0 1 2 3; do
  log=$results/phase_$phase.log
  if ! timeout 600 vvp -n "$results/latency.vvp" "+phase=$phase" > "$log" 2>&1; then
    fail "phase $phase: vvp stopped with an error or timed out, see $log"
  fi
  result=$(grep -E "^RESULT latency phase $phase worst [0-9]+$" "$log" || true)
  if [[ -z $result ]]; then
    bench_fail=$(grep -m1 -E "^FAIL latency" "$log" || true)
    fail "phase $phase gave no result${bench_fail:+ (${bench_fail#FAIL latency })}, see $log"
  fi
  cycles=${result##* }
  figures+=("$cycles at phase $phase")
  if (( cycles > worst )); then
    worst=$cycles
  fi
done

# ---------------------------------------------------------------- verdict
detail=$(IFS=,; echo "${figures[*]}" | sed 's/,/, /g')
if (( worst <= limit )); then
  verdict="PASS latency: worst $worst cycles, limit $limit ($detail)"
else
  verdict="FAIL latency: worst $worst cycles, limit $limit ($detail)"
fi
echo "$verdict" | tee "$results/summary.txt"
[[ $verdict == PASS* ]]
