#!/usr/bin/env bash
# ============================================================================
# frontend_check.sh : slang netlists against Verilator RTL, per module
# ============================================================================
#
# usage: frontend_check.sh [--module-file FILE] [--cycles N] [--seed N]
#                          [DESIGN_JSON] [RESULTS_FOLDER]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cycles=200000
seed=1
module_file=
while [[ $# -gt 0 && $1 == --* ]]; do
  case $1 in
    --module-file) module_file=$(realpath -m "$2"); shift 2 ;;
    --cycles)      cycles=$2; shift 2 ;;
    --seed)        seed=$2; shift 2 ;;
    *)             echo "FAIL frontend_check: unknown option $1"; exit 1 ;;
  esac
done
design=$(realpath -m "${1:-$root/design.json}")
results=${2:-$root/build/checks/frontend_check}

fail() {
  echo "FAIL frontend_check: $*"
  exit 1
}

[[ $cycles =~ ^[1-9][0-9]*$ ]] || fail "--cycles needs a positive count"
[[ $seed =~ ^[0-9]+$ ]] || fail "--seed needs a count"

# ---------------------------------------------------------------- tools and kit
for tool in yosys verilator python3 make timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cell_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_liberty=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/gcr_clock_gate_cell.sv"
)
negative=$root/tests/cases/frontend_signed_select.sv
for file in "$cell_liberty" "$sram_liberty" "${models[@]}" "$design" "$negative"; do
  [[ -f $file ]] || fail "$file is missing"
done

mkdir -p "$results"
results=$(cd "$results" && pwd)

# ---------------------------------------------------------------- design files
# Paths in a design description are relative to the project
sources=()
for name in $(cd "$root" && python3 scripts/design_files.py "$design"); do
  path=$(cd "$root" && realpath -m "$name")
  [[ -f $path ]] || fail "design file $name is missing"
  sources+=("$path")
done
[[ ${#sources[@]} -gt 0 ]] || fail "$design lists no files"

if [[ -n $module_file ]]; then
  [[ -f $module_file ]] || fail "$module_file is missing"
  modules=$(python3 "$root/scripts/frontend_check.py" modules "$module_file")
  [[ " ${sources[*]} " == *" $module_file "* ]] || sources+=("$module_file")
else
  modules=$(python3 "$root/scripts/frontend_check.py" modules "${sources[@]}")
fi
[[ -n $modules ]] || fail "no module is defined in the files"
printf '%s\n' "${sources[@]}" > "$results/sources.txt"
printf '%s\n' "$negative" > "$results/negative_sources.txt"

# ---------------------------------------------------------------- netlist and bench
# usage: prepare MODULE SOURCE_LIST FOLDER SEED
# Kit cells stay black boxes, so that both sides share the kit's models.
# bwmuxmap rewrites the bitwise multiplexers that the Verilog writer leaves
# as cells.
prepare() {
  local module=$1 list=$2 folder=$3 module_seed=$4
  local files
  mapfile -t files < "$list"
  mkdir -p "$folder"
  if ! timeout 600 yosys -q -l "$folder/yosys.log" -p "
      read_liberty -lib $cell_liberty
      read_liberty -lib $sram_liberty
      read_slang ${files[*]} --top $module
      proc
      flatten
      opt_clean
      bwmuxmap
      rename $module frontend_$module
      write_json $folder/ports.json
      write_verilog -noattr $folder/netlist.v" > /dev/null 2>&1; then
    echo "ERROR Yosys did not read $module, see $folder/yosys.log" > "$folder/result"
    return 0
  fi
  # Verilator's own view of the module's variables, for their unpacked shapes
  if ! timeout 300 verilator --json-only -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
       --Mdir "$folder/tree" --top-module "$module" "${models[@]}" "${files[@]}" \
       > "$folder/tree.log" 2>&1; then
    echo "ERROR Verilator did not read $module, see $folder/tree.log" > "$folder/result"
    return 0
  fi
  if ! python3 "$root/scripts/frontend_check.py" bench "$folder/ports.json" "$module" "frontend_$module" \
       "$folder/frontend_tb.sv" --tree "$folder/tree/V$module.tree.json" \
       --cycles "$cycles" --seed "$module_seed" > "$folder/ports.txt" 2>&1; then
    echo "ERROR no bench for $module: $(tail -n 1 "$folder/ports.txt")" > "$folder/result"
  fi
}

# ---------------------------------------------------------------- build and run
# usage: simulate MODULE SOURCE_LIST FOLDER
# Verilator reads the RTL with its own parser. Both sides start from zero.
simulate() {
  local module=$1 list=$2 folder=$3
  local files
  mapfile -t files < "$list"
  [[ -f $folder/result ]] && return 0
  local start=$SECONDS
  if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       -j 1 --x-initial 0 --x-assign 0 +define+FUNCTIONAL --Mdir "$folder/obj" \
       --top-module frontend_tb -o frontend_sim \
       "${models[@]}" "${files[@]}" "$folder/netlist.v" "$folder/frontend_tb.sv" \
       > "$folder/build.log" 2>&1; then
    echo "ERROR Verilator did not build $module, see $folder/build.log" > "$folder/result"
    return 0
  fi
  local built=$SECONDS
  if ! timeout 600 "$folder/obj/frontend_sim" > "$folder/run.log" 2>&1; then
    echo "ERROR the simulation of $module stopped with an error or timed out, see $folder/run.log" > "$folder/result"
    return 0
  fi
  local mismatch
  mismatch=$(grep -m1 "^FRONTEND MISMATCH" "$folder/run.log" || true)
  if [[ -n $mismatch ]]; then
    echo "MISMATCH $module ${mismatch#FRONTEND MISMATCH }" > "$folder/result"
  elif grep -q "^FRONTEND PASS $cycles cycles" "$folder/run.log"; then
    local still watched
    still=$(grep -c "^NOTE .* changed 0 times" "$folder/run.log" || true)
    watched=$(grep -c "^NOTE " "$folder/run.log" || true)
    echo "PASS $module $cycles cycles, $still of $watched compared values never changed," \
         "build $((built - start)) s, run $((SECONDS - built)) s" > "$folder/result"
  else
    echo "ERROR no verdict in $folder/run.log" > "$folder/result"
  fi
}

export -f prepare simulate
export root cycles cell_liberty sram_liberty
export model_list="${models[*]}"

# ---------------------------------------------------------------- jobs
# One job per module and one for the signed-select case, which must differ.
# A module's seed follows from its name.
jobs=$results/jobs.txt
: > "$jobs"
seen=" "
for module in $modules; do
  [[ $seen == *" $module "* ]] && fail "module $module is defined twice"
  seen+="$module "
  rm -rf "${results:?}/$module"
  echo "$module $results/sources.txt $results/$module $(( (seed << 32) ^ $(cksum <<< "$module" | cut -d' ' -f1) ))" >> "$jobs"
done
rm -rf "${results:?}/negative"
echo "frontend_signed_select $results/negative_sources.txt $results/negative $(( (seed << 32) ^ 1 ))" >> "$jobs"

# Four jobs at a time, the largest netlists built first. A job that ends
# without a result is caught in the verdict.
start=$SECONDS
xargs -P 4 -L 1 bash -c 'models=($model_list); prepare "$@"' prepare < "$jobs" || true
while read -r module list folder _; do
  echo "$(stat -c %s "$folder/netlist.v" 2>/dev/null || echo 0) $module $list $folder"
done < "$jobs" | sort -rn | cut -d' ' -f2- \
  | xargs -P 4 -L 1 bash -c 'models=($model_list); simulate "$@"' simulate || true
elapsed=$((SECONDS - start))

# ---------------------------------------------------------------- verdict
summary=$results/summary.txt
: > "$summary"
first=
count=0
for module in $modules; do
  result=$(cat "$results/$module/result" 2>/dev/null || echo "ERROR no result for $module")
  echo "$result" >> "$summary"
  count=$((count + 1))
  if [[ $result != PASS* && -z $first ]]; then
    first=$result
  fi
done
negative_result=$(cat "$results/negative/result" 2>/dev/null || echo "ERROR no result for the signed-select case")
echo "signed-select case: $negative_result" >> "$summary"
echo "time: $elapsed s" >> "$summary"

if [[ -n $first ]]; then
  fail "$(sed -E 's/^(MISMATCH|ERROR) //' <<< "$first"), see $summary"
fi
if [[ $negative_result != MISMATCH* ]]; then
  fail "the signed-select case was not caught ($negative_result), see $summary"
fi
echo "PASS frontend_check: $count modules, $cycles cycles each"
