#!/bin/sh
# usage: floorplan_flipped_macro.sh GOOD_DEF CHAIN_FILE WORK_DIR
set -eu
good=$1
chains=$2
work=$3
mkdir -p "$work"
bad=$work/flipped_macro.def

# The first unrotated template bank is turned upside down, so its pins face
# the core edge, and the check must refuse it.
sed -E '0,/(- u_tx\.g_bank\S* RM_IHPSG13_\S+ \+ (FIXED|FIRM|PLACED) \( [0-9]+ [0-9]+ \)) N ;/s//\1 FS ;/' "$good" > "$bad"
if cmp -s "$good" "$bad"; then
  echo "flipped_macro: no unrotated template bank found in $good"
  exit 1
fi

if python3 "$(dirname "$0")/../../scripts/check_floorplan.py" "$bad" --chains "$chains" > "$work/flipped_macro.txt"; then
  echo "flipped_macro: the check passed a flipped macro"
  exit 1
fi
if ! grep -q '^FAIL  T[0-3] north' "$work/flipped_macro.txt"; then
  echo "flipped_macro: the check failed, but not on the flipped macro"
  cat "$work/flipped_macro.txt"
  exit 1
fi
grep '^FAIL' "$work/flipped_macro.txt"
echo "flipped_macro: refused as expected"
