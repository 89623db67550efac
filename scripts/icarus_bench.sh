# ============================================================================
# icarus_bench.sh : Icarus build of a gcr_top bench with the kit's models
# ============================================================================
#
# Sourced by the RTL check scripts, with root, rtl and fail set.

# ---------------------------------------------------------------- kit models
# The SRAM's functional model never initializes its array, so a word that
# was never written reads as unknown. The clock gate is the kit's own cell.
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

# ---------------------------------------------------------------- design files
# Files under rtl/ come from the folder that rtl names. Another design
# description, such as the ECO's, may list files elsewhere in the project.
design=${design:-$root/design.json}
sources=()
for name in $(python3 "$root/scripts/design_files.py" "$design"); do
  if [[ $name == rtl/* ]]; then
    sources+=("$rtl/${name#rtl/}")
  elif [[ $design != "$root/design.json" ]]; then
    sources+=("$root/$name")
  else
    fail "design file $name lies outside rtl/"
  fi
done

# ---------------------------------------------------------------- compile
# usage: icarus_build BENCH OUTPUT LOG
icarus_build() {
  command -v iverilog > /dev/null || fail "iverilog is not on PATH"
  { iverilog -V 2>&1 || true; } | head -1 > "$3"
  if ! iverilog -g2012 -DFUNCTIONAL -s "$1" -o "$2" -I "$root/tb" \
      "${sources[@]}" "$root/tb/$1.sv" "${models[@]}" >> "$3" 2>&1; then
    fail "Icarus did not compile $1, see $3"
  fi
}
