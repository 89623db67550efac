#!/usr/bin/env bash
# ============================================================================
# strict_antenna.sh : kit antenna deck without driver protection
# ============================================================================
#
# usage: scripts/strict_antenna.sh GDS TOP_CELL OUTPUT_FOLDER
#
# The kit's antenna deck takes a net as protected once it reaches a
# diffusion area, and so counts a driver that only a higher metal joins.
# This copy of the deck counts a diode cell only, and never the driver,
# as the sign-off command's notes give it (signoff help closing, section
# ihp-sg13g2). Sign-off's own antenna check is not changed by it.

set -euo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: scripts/strict_antenna.sh GDS TOP_CELL OUTPUT_FOLDER" >&2
  exit 2
fi
top=$2
out=$3
mkdir -p "$out"
rm -f "$out"/strict.drc "$out"/antenna.lyrdb "$out"/klayout.log "$out"/summary.txt

fail() {
  echo "FAIL strict_antenna: $1" | tee "$out/summary.txt"
  exit 1
}

# ---------------------------------------------------------------- deck
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$decks/antenna.drc
[[ -s $1 ]] || fail "$1 is missing"

# The deck opens its report relative to the layout's folder
gds=$(realpath "$1")
report=$(realpath "$out")/antenna.lyrdb
[[ -s $kit_deck ]] || fail "the kit's antenna deck is missing"

# Each edit must find its line, or the copy would be the kit's deck under
# another name
for pattern in "area(d) > 0.16 ? 1 : 0" "{ var =>" "area(#{var})" "script_dir = "; do
  grep -qF "$pattern" "$kit_deck" || fail "the kit's deck has no line with '$pattern'"
done
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$kit_deck" > "$out/strict.drc"
[[ $(diff "$kit_deck" "$out/strict.drc" | grep -c '^>') -eq 4 ]] || fail "the deck's copy has not exactly four changed lines"

# ---------------------------------------------------------------- run
if ! timeout 3600 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
       -rd report="$report" -rd threads="${STRICT_THREADS:-6}" > "$out/klayout.log" 2>&1; then
  fail "klayout stopped (see $out/klayout.log)"
fi
if grep -q "^ERROR" "$out/klayout.log"; then
  fail "klayout reported an error (see $out/klayout.log)"
fi

python3 scripts/antenna_ratios.py "$report" | tee "$out/summary.txt"
