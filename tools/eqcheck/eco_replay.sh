#!/bin/bash
# Replay of the ECO stages of earlier releases, read with the proof report
# reader of this tree (make eco-reader-replay, tools/tools.mk).
#
#   eco_replay.sh OUT COMMIT:ECO:TARGET,TARGET... ...
#
# For each replay, a scratch checkout OUT/COMMIT of that commit runs its own
# make targets (its ECO stages through the paired proof, and their bad
# inputs). Then, for every proof folder that they left (build/ECO/pnr/proof*):
#   1. the commit's own points command reads the report (the old reader);
#   2. this tree's reader writes the proof points file of the same report;
#   3. the two lists are set side by side and must be equal, point for point.
# Last, this tree's derivation runs on the commit's own inputs with the proof
# points file in place of the report (eco_patch.py derive for a cell ECO,
# eco_spares.py for a metal-only one), and its plan must be byte-equal to the
# plan that the commit's stage wrote.
# The list goes to OUT/points.rst and the comparisons to OUT/derivations.txt.
# Both comparisons are made by replay_compare.sh, which the bad input of the
# replay runs on its own.
set -u
out=$1
shift
here=$(pwd)
python=${PYTHON:-python3}
reader="$python $here/tools/eqcheck/proof_report.py"
compare=$here/tools/eqcheck/replay_compare.sh
mkdir -p "$out"
rm -f "$out/points.rst" "$out/compared.txt" "$out/derivations.txt"
fail() { echo "eco replay: $*"; exit 1; }

for replay in "$@"; do
  commit=${replay%%:*}; rest=${replay#*:}; eco=${rest%%:*}; targets=$(echo "${rest#*:}" | tr , ' ')
  tree=$out/$commit
  [ -d "$tree" ] || git worktree add --detach "$tree" "$commit" > /dev/null || fail "no checkout of $commit"
  [ "$(git -C "$tree" rev-parse --short=7 HEAD)" = "$commit" ] || fail "$tree is not at $commit"
  for target in $targets; do
    log=$tree/replay_$(echo "$target" | tr / _).log
    echo "replay $commit: make $target"
    make --no-print-directory -C "$tree" "$target" > "$log" 2>&1 || { tail -20 "$log"; fail "make $target failed at $commit"; }
  done

  # The old commit's own settings, read from its make files
  value() { make --no-print-directory -C "$tree" --eval 'print-%: ; @echo $($*)' "print-$1"; }
  proofs=0
  for proof in "$tree/build/$eco/pnr"/proof*/; do
    proof=${proof%/}; name=$(basename "$proof")
    [ -f "$proof/report.json" ] || continue
    (cd "$tree" && $python scripts/eco_patch.py points --proof-report "build/$eco/pnr/$name/report.json" > "$proof/old_points.txt" 2>&1)
    $reader read --report "$proof/report.json" --status report --netlist "$proof/in/new.v" --out "$proof/new_points.tsv" \
      || fail "the reader refused $proof/report.json"
    "$compare" points "$commit $eco $name" "$proof/old_points.txt" "$proof/new_points.tsv" "$out/points.rst" || exit 1
    echo "$commit $eco $name" >> "$out/compared.txt"
    proofs=$((proofs + 1))
  done
  [ "$proofs" -gt 0 ] || fail "no proof report at $commit"

  # The derivation of this tree on the commit's inputs, from the proof points file
  points=$tree/build/$eco/pnr/proof/new_points.tsv
  again=$tree/build/$eco/pnr/rederived
  rm -rf "$again" && mkdir -p "$again"
  if [ "$(value ECO_MODE)" = metal ]; then
    spares=$(value ECO_SPARES | sed -e "s|scripts/eco_spares.py|$here/scripts/eco_spares.py|" \
      -e "s|--proof-report [^ ]*|--points $points|")
    case "$spares" in *"--points $points"*) ;; *) fail "the spare mapping of $commit names no proof report";; esac
    (cd "$tree" && $spares --unit "$(value ECO_UNIT)" --plan "$again/plan.tsv" --derivation "$again/derivation.txt") \
      > "$again/derive.log" 2>&1 || { tail -5 "$again/derive.log"; fail "the spare mapping failed on $commit"; }
    files="plan.tsv derivation.txt"
  else
    lefs=$(value ECO_LEFS); twins=$(value ECO_SCAN_TWINS); pnr=$(value PNR_DIR); proof_dir=$(value ECO_PROOF_DIR)
    (cd "$tree" && $python "$here/scripts/eco_patch.py" derive --new "$(value ECO_SYN_DIR)/$(value TOP).v" \
      --old "$proof_dir/start.v" --old-def "$pnr/final.def" $(for lef in $lefs; do echo --lef "$lef"; done) \
      --registers "$proof_dir/registers.json" --points "$points" --chains "$pnr/scan_chains.txt" \
      --chains-out "$again/scan_chains.txt" --plan "$again/plan.json" --derivation "$again/derivation.txt" \
      --prefix "$eco" $(for twin in $twins; do echo --scan-twin "$twin"; done)) \
      > "$again/derive.log" 2>&1 || { tail -5 "$again/derive.log"; fail "the derivation failed on $commit"; }
    files="plan.json plan.tsv derivation.txt scan_chains.txt"
  fi
  for file in $files; do
    "$compare" plan "$commit $eco $file" "$tree/build/$eco/pnr/$file" "$again/$file" "$out/derivations.txt" || exit 1
  done
done
cat "$out/points.rst" "$out/derivations.txt"
echo "eco replay: $(wc -l < "$out/compared.txt") reports read, each point list equal to the old reader's;" \
  "$(wc -l < "$out/derivations.txt") files of the derivation byte-equal"
