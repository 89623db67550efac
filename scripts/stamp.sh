#!/usr/bin/env bash
# ============================================================================
# stamp.sh : rerun a flow stage only when its inputs' content changes
# ============================================================================
#
# usage: stamp.sh STAMP -i INPUT... -o OUTPUT... -- COMMAND...
#
# The stamp holds one SHA-256 over the command line and the content of every
# input. The command runs when the stamp is missing or differs, or when an
# output is missing, and the stamp is written only after it succeeds.

set -euo pipefail

stamp=$1
shift

inputs=()
outputs=()
list=none
while [[ $# -gt 0 && $1 != "--" ]]; do
  case $1 in
    -i) list=inputs ;;
    -o) list=outputs ;;
    *)
      case $list in
        inputs)  inputs+=("$1") ;;
        outputs) outputs+=("$1") ;;
        *)       echo "stamp.sh: $1 is neither an input nor an output" >&2; exit 2 ;;
      esac
      ;;
  esac
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stamp.sh: no command after --" >&2
  exit 2
fi
shift
command=("$@")

# Content hash
for input in "${inputs[@]}"; do
  if [[ ! -f $input ]]; then
    echo "stamp.sh: input $input is missing" >&2
    exit 1
  fi
done
hash=$(
  {
    printf '%s\n' "${command[*]}"
    for input in "${inputs[@]}"; do
      printf '%s %s\n' "$input" "$(sha256sum < "$input" | cut -d' ' -f1)"
    done
  } | sha256sum | cut -d' ' -f1
)

# Up-to-date test
current=yes
if [[ ! -f $stamp || $(cat "$stamp") != "$hash" ]]; then
  current=no
fi
for output in "${outputs[@]}"; do
  if [[ ! -f $output ]]; then
    current=no
  fi
done
if [[ $current == yes ]]; then
  echo "stamp.sh: $(basename "$stamp" .stamp) is up to date"
  exit 0
fi

# Run and record
rm -f "$stamp"
mkdir -p "$(dirname "$stamp")"
"${command[@]}"
echo "$hash" > "$stamp"
