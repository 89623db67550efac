#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : gate-level scan shift through every chain of a level
# ============================================================================
#
# usage: scan_shift_sim.sh [--netlist FILE] [--chains FILE] [--part-netlist FILE]
#                          [--part-chains FILE] gcr_part|gcr_top [RESULTS_FOLDER]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL scan_shift_sim: $*"
  exit 1
}

netlist=
chains=
part_netlist=$root/build/gcr_part/final.v
part_chains=$root/build/gcr_part/scan_chains.txt
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --netlist)      netlist=$2;      shift 2 ;;
    --chains)       chains=$2;       shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --part-chains)  part_chains=$2;  shift 2 ;;
    *)              echo "scan_shift_sim.sh: unknown option $1" >&2; exit 2 ;;
  esac
done
[[ $# -ge 1 ]] || { echo "usage: scan_shift_sim.sh [options] LEVEL [RESULTS_FOLDER]" >&2; exit 2; }
level=$1
netlist=${netlist:-$root/build/$level/final.v}
chains=${chains:-$root/build/$level/scan_chains.txt}
results=${2:-$root/build/checks/scan_shift_sim/$level}
mkdir -p "$results"
results=$(cd "$results" && pwd)
rm -f "$results/misses.txt"

case $level in
  gcr_part) chain_count=4;  defines=() ;;
  gcr_top)  chain_count=20; defines=(+define+LEVEL_TOP) ;;
  *)        fail "level $level is neither gcr_part nor gcr_top" ;;
esac

for file in "$netlist" "$chains"; do
  [[ -f $file ]] || fail "$file is missing"
done

# The top's chains 0 to 15 pass through the four partitions
netlists=("$netlist")
if [[ $level == gcr_top ]]; then
  for file in "$part_netlist" "$part_chains"; do
    [[ -f $file ]] || fail "$file is missing"
  done
  netlists+=("$part_netlist")
fi

# ---------------------------------------------------------------- chain files
# Lines are "chain position kind instance clock". Flop positions count from
# 0 in each chain, and lockup latches (position -) add no shift cycle.
count_flops() {
  awk -v file="$1" -v chains="$2" '
    /^#/ || NF == 0 { next }
    NF != 5 || $1 !~ /^[0-9]+$/ || $1 >= chains { print "unparsed line " NR " of " file ": " $0; bad = 1; exit }
    $3 == "flop" {
      if ($2 != flops[$1] + 0) { print "chain " $1 " position " $2 " out of order in " file; bad = 1; exit }
      flops[$1]++
      next
    }
    $3 == "lockup" && $2 == "-" { lockups[$1]++; next }
    { print "unparsed line " NR " of " file ": " $0; bad = 1; exit }
    END {
      if (bad) exit 1
      for (chain = 0; chain < chains; chain++)
        print chain, flops[chain] + 0, lockups[chain] + 0
    }' "$1"
}

count_flops "$chains" "$chain_count" > "$results/chains_level.txt" || fail "$(cat "$results/chains_level.txt")"
if [[ $level == gcr_top ]]; then
  count_flops "$part_chains" 4 > "$results/chains_part.txt" || fail "$(cat "$results/chains_part.txt")"
fi

# Expected shift length of each chain: its own flops, and for the top's
# chains 0 to 15 also those of the partition chain that it passes through
declare -a expected
declare -a lockups
while read -r chain flops latches; do
  expected[chain]=$flops
  lockups[chain]=$latches
done < "$results/chains_level.txt"
if [[ $level == gcr_top ]]; then
  while read -r chain flops latches; do
    for part in 0 1 2 3; do
      index=$((4 * part + chain))
      expected[index]=$((expected[index] + flops))
      lockups[index]=$((lockups[index] + latches))
    done
  done < "$results/chains_part.txt"
fi

# Every scan flop of a netlist must be on a chain
check_listed() {
  local listed placed
  listed=$(awk '{ total += $2 } END { print total + 0 }' "$3")
  placed=$(grep -cE '^\s*sg13g2_sdf' "$1" || true)
  [[ $placed -eq $listed ]] || fail "$1 has $placed scan flops, $2 lists $listed"
}

check_listed "$netlist" "$chains" "$results/chains_level.txt"
if [[ $level == gcr_top ]]; then
  check_listed "$part_netlist" "$part_chains" "$results/chains_part.txt"
fi

longest=0
for chain in "${!expected[@]}"; do
  if (( expected[chain] == 0 )); then
    fail "chain $chain has no flops in the chain files"
  fi
  if (( expected[chain] > longest )); then
    longest=${expected[chain]}
  fi
done
# Every chain returns at least 256 bits of its pattern to compare
cycles=$((longest + 256))

# ---------------------------------------------------------------- cell models
# Behavioral models of the kit's cells from its Liberty. Yosys skips the
# clock gates, whose model is in tb/.
liberty=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[[ -f $liberty ]] || fail "$liberty is missing"
if ! yosys -q -l "$results/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $results/cells.v" > /dev/null 2>&1; then
  fail "Yosys did not write the cell models, see $results/cells.log"
fi

# ---------------------------------------------------------------- build
command -v verilator > /dev/null || fail "verilator is not on PATH"
rm -rf "$results/obj"
if ! verilator --binary --timing -j 2 --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style --top-module gcr_scan_tb "${defines[@]}" \
    -Mdir "$results/obj" -o gcr_scan_tb \
    "$results/cells.v" "$root/tb/gcr_scan_gate_model.sv" "$root/tb/gcr_scan_sram_stub.sv" \
    "${netlists[@]}" "$root/tb/gcr_scan_tb.sv" > "$results/build.log" 2>&1; then
  fail "Verilator did not build the bench, see $results/build.log"
fi

# ---------------------------------------------------------------- shift
if ! timeout 1800 "$results/obj/gcr_scan_tb" +verilator+rand+reset+2 "+cycles=$cycles" > "$results/sim.log" 2>&1; then
  fail "the shift simulation stopped with an error or timed out, see $results/sim.log"
fi
grep -q "^shift done, $cycles cycles$" "$results/sim.log" || fail "the shift did not finish, see $results/sim.log"

# ---------------------------------------------------------------- compare
misses=0
lengths=()
for ((chain = 0; chain < chain_count; chain++)); do
  measured=$(awk -v chain=$chain '$1 == "chain" && $2 == chain && $3 == "length" { print $4 }' "$results/sim.log")
  [[ -n $measured ]] || fail "no length for chain $chain in $results/sim.log"
  if [[ $measured == none ]]; then
    echo "chain $chain: pattern never came back in $cycles cycles, chain files give ${expected[chain]} flops" \
      | tee -a "$results/misses.txt"
    misses=$((misses + 1))
  elif [[ $measured != "${expected[chain]}" ]]; then
    echo "chain $chain: pattern back after $measured cycles, chain files give ${expected[chain]} flops" \
      | tee -a "$results/misses.txt"
    misses=$((misses + 1))
  fi
  lengths+=("${expected[chain]}")
done

flops=0
latches=0
for ((chain = 0; chain < chain_count; chain++)); do
  flops=$((flops + expected[chain]))
  latches=$((latches + lockups[chain]))
done
figure="$chain_count chains, $flops flops, $latches lockup latches, lengths ${lengths[*]}, $cycles shift cycles"
if (( misses == 0 )); then
  verdict="PASS scan_shift_sim $level: every chain shifts back its pattern after exactly its length ($figure)"
else
  verdict="FAIL scan_shift_sim $level: $misses of $chain_count chains miss ($figure)"
fi
echo "$verdict" | tee "$results/summary.txt"
[[ $verdict == PASS* ]]
