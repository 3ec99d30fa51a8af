#!/usr/bin/env bash
# The checks that the lost_count change adds are run once on a bad input
# each and must fail on it.
# usage: tests/own_checks/eco.sh RELEASED_DEF ECO_DIR
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
released=${1:-$root/build/layout/egress_shaper.def}
eco=${2:-$root/build/eco/lost_count}
work=${OWN_CHECKS_DIR:-$eco/own_checks}
python=${PYTHON:-python3}
rm -rf "$work" && mkdir -p "$work"

for file in "$released" "$eco/cells/es_lost_count_eco.v" "$eco/synth/reports/summary.txt"; do
  if [ ! -f "$file" ]; then
    echo "own checks: FAIL, missing $file"
    exit 2
  fi
done

failed=0
source "$root/tests/own_checks/expect_fail.sh"
expected=$(sed -n 's/^RELEASED_DEF_SHA256 := //p' "$root/eco/lost_count.mk")

# released DEF: one component moved by a site
moved="$work/released_moved.def"
perl -pe 'if (!$done && s/PLACED \( (\d+) /"PLACED ( " . ($1 + 54) . " "/e) { $done = 1 }' "$released" > "$moved"
cmp -s "$released" "$moved" && { echo "own checks: FAIL, no placed component in $released"; exit 2; }
expect_fail released_def "is not release 1.2's" bash "$root/scripts/check_sha256.sh" "$moved" "$expected" "release 1.2's"

# the change's logic: a netlist with a continuous assignment
assigned="$work/cells_assigned.v"
sed '0,/^endmodule/s/^endmodule/  assign response_ready_d = response_ready_next;\nendmodule/' "$eco/cells/es_lost_count_eco.v" > "$assigned"
expect_fail eco_netlist "assign" "$python" "$root/scripts/eco_netlist.py" "$assigned" --tcl "$work/cells.tcl"

# synthesis figures: a summary without its total
cut="$work/summary_cut.txt"
grep -v '^total' "$eco/synth/reports/summary.txt" > "$cut"
expect_fail synth_added "no total" "$python" "$root/scripts/synth_added.py" "$root/build/synth/reports/summary.txt" "$cut"

# the change's netlist against its synthesis, with one of its gates turned
# from AND to OR; the checker ends with no answer (exit 2) or a difference
if [ -z "${EQUIV_LAYOUT:-}" ] || [ ! -f "$eco/equiv_layout_in/layout.v" ]; then
  echo "own checks: FAIL, EQUIV_LAYOUT is not set or make eco-equiv has not run"
  exit 2
fi
perl -pe 'if (!$done && /^\s*AND2x2_ASAP7_75t_\w+\s+lost_count_/) { s/AND2x2_/OR2x2_/; $done = 1 }' \
  "$eco/equiv_layout_in/layout.v" > "$work/layout_gate_changed.v"
cmp -s "$eco/equiv_layout_in/layout.v" "$work/layout_gate_changed.v" && { echo "own checks: FAIL, no AND2 of the change"; exit 2; }
$EQUIV_LAYOUT "$work/equiv" "$eco/equiv_layout_in/synth.v" "$work/layout_gate_changed.v" > "$work/equiv.log" 2>&1
status=$?
if [ $status -ne 0 ] && grep -q 'Verdict: \(NOT EQUIVALENT\|INCONCLUSIVE\)' "$work/equiv.log"; then
  echo "seen to fail: equivalence (exit $status, \"$(grep -m1 'Verdict' "$work/equiv.log" | cut -c1-100)\")"
else
  echo "NOT SEEN TO FAIL: equivalence (exit $status, log $work/equiv.log)"
  failed=$((failed + 1))
fi

if [ $failed -gt 0 ]; then
  echo "own checks: FAIL, $failed checks passed on a bad input"
  exit 1
fi
echo "own checks: PASS, every check failed on its bad input"
