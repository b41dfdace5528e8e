#!/bin/bash
# usage: replay_compare.sh points LABEL OLD_POINTS NEW_POINTS TABLE
#        replay_compare.sh plan LABEL COMMIT_FILE REDERIVED_FILE RECORD
set -u
python=${PYTHON:-python3}
reader="$python $(dirname "$0")/proof_report.py"

[ $# -eq 5 ] || { echo "eco replay: replay_compare.sh takes points or plan and four arguments"; exit 2; }
label=$2

case $1 in
  points)
    $reader compare --label "$label" --old "$3" --new "$4" >> "$5" \
      || { echo "eco replay: the points of $(dirname "$4") differ from the old reader's"; exit 1; }
    ;;
  plan)
    cmp -s "$3" "$4" || { echo "eco replay: $label differs from the plan of the commit's own stage"; exit 1; }
    echo "$label: byte-equal ($(wc -l < "$4") lines)" >> "$5"
    ;;
  *)
    echo "eco replay: no comparison named $1"; exit 2
    ;;
esac
