#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh : Icarus run of gcr_top from unknown power-up state
# ============================================================================
#
# usage: four_state_sim.sh [--rtl FOLDER] [--design DESIGN_JSON] [RESULTS_FOLDER]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL four_state_sim: $*"
  exit 1
}

rtl=$root/rtl
design=$root/design.json
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --rtl)    rtl=$(cd "$2" && pwd); shift 2 ;;
    --design) design=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    *)        echo "four_state_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
results=${1:-$root/build/checks/four_state_sim}
mkdir -p "$results"
results=$(cd "$results" && pwd)

# ---------------------------------------------------------------- compile
source "$root/scripts/icarus_bench.sh"
icarus_build gcr_four_state_tb "$results/four_state.vvp" "$results/compile.log"

# ---------------------------------------------------------------- run
if ! timeout 1800 vvp -n "$results/four_state.vvp" > "$results/sim.log" 2>&1; then
  fail "vvp stopped with an error or timed out, see $results/sim.log"
fi

verdict=$(grep -E '^(PASS|FAIL) four_state_sim' "$results/sim.log" | tail -1 || true)
[[ -n $verdict ]] || fail "the bench gave no verdict, see $results/sim.log"
echo "$verdict" | tee "$results/summary.txt"
[[ $verdict == PASS* ]]
