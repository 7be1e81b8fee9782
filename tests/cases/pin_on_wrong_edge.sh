#!/bin/bash
# The floorplan check must fail on a placed layout whose req_valid pin was
# moved from the west edge to the north edge.
set -euo pipefail
placed=${1:?usage: pin_on_wrong_edge.sh PLACED_DEF CONFIG}
config=${2:?usage: pin_on_wrong_edge.sh PLACED_DEF CONFIG}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

awk '
  /^DIEAREA/ { width = $7; height = $8 }
  /^    - req_valid / { moving = 1 }
  moving && /PLACED|FIXED/ {
    sub(/\( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "( " int(width / 2) " " height " ) S")
  }
  moving && /;[ \t]*$/ { moving = 0 }
  { print }
' "$placed" > "$work/3_place.def"
cp "$(dirname "$placed")/2_floorplan.def" "$work/2_floorplan.def"

if python3 "$root/scripts/check_floorplan.py" --def "$work/3_place.def" --config "$config" > "$work/check.log" 2>&1; then
  echo "FAIL: the floorplan check passed a layout with req_valid on the north edge"
  exit 1
fi
if ! grep -q "FAIL: port req_valid is not on the west edge" "$work/check.log"; then
  echo "FAIL: the floorplan check failed for another reason:"
  grep FAIL "$work/check.log"
  exit 1
fi
grep "FAIL\|passed" "$work/check.log"
echo "the floorplan check rejects req_valid on the north edge, as it must"
