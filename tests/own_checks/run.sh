#!/usr/bin/env bash
# Each own check is run once on a bad input made from the current layout and
# must fail on it. The script fails if any check passes on its bad input, or
# if an input it needs is missing.
# usage: tests/own_checks/run.sh [LAYOUT_DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:-$root/build/layout}
work=${OWN_CHECKS_DIR:-$root/build/own_checks}
python=${PYTHON:-python3}
rm -rf "$work" && mkdir -p "$work"

for file in 1_floorplan.def 2_place.def 2_place.v 2_place_chains.txt egress_shaper.def egress_shaper.v chains.txt \
  5_repair.log reports/4_3_route_drc.rpt reports/4_4_eco_drc.rpt reports/5_route_drc_final.rpt; do
  if [ ! -f "$layout/$file" ]; then
    echo "own checks: FAIL, missing $layout/$file"
    exit 2
  fi
done

failed=0
source "$root/tests/own_checks/expect_fail.sh"

# floorplan: one data macro of an even bank drawn unmirrored
placed="$work/2_place_unmirrored.def"
awk 'BEGIN { done = 0 }
     !done && /fakeram_256x128 \+ (FIXED|PLACED) .* FN ;/ { sub(/ FN ;/, " N ;"); done = 1 }
     { print }
     END { if (!done) exit 3 }' "$layout/2_place.def" > "$placed" || { echo "own checks: FAIL, no FN data macro"; exit 2; }
expect_fail floorplan "wanted FN" \
  "$python" "$root/scripts/check_floorplan.py" --layout-dir "$layout" --placed "$placed"

# hold-fix area: every buffer drawn as the largest hold-fix delay cell. With
# the smallest one, the layout of run P25 came to 5.66%, under the limit.
held_def="$work/egress_shaper_buffers_held.def"
held_netlist="$work/egress_shaper_buffers_held.v"
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/ BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL) / HB4xp67_ASAP7_75t_\1 /' \
  "$layout/egress_shaper.def" > "$held_def"
sed -E 's/\bBUFx[0-9a-z]+_ASAP7_75t_(L|R|SL)\b/HB4xp67_ASAP7_75t_\1/g' "$layout/egress_shaper.v" > "$held_netlist"
expect_fail hold_buffers "hold buffers: FAIL" \
  "$python" "$root/scripts/hold_buffers.py" --layout-dir "$layout" --def "$held_def" --netlist "$held_netlist"

# cell mix: every LVT and RVT cell drawn as its SLVT twin
mixed="$work/egress_shaper_all_slvt.def"
sed -E '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_(L|R) /_ASAP7_75t_SL /' "$layout/egress_shaper.def" > "$mixed"
expect_fail cell_mix "cell mix: FAIL" \
  "$python" "$root/scripts/cell_mix.py" --layout-dir "$layout" --def "$mixed"

# utilization: the same floorplan judged against a target of 75%
sed -E 's/^set target_utilization .*/set target_utilization 0.75/' "$root/flow/settings.tcl" > "$work/settings_75.tcl"
expect_fail utilization "starting utilization" \
  "$python" "$root/scripts/check_floorplan.py" --layout-dir "$layout" --settings "$work/settings_75.tcl"

# routing: a short on M2 put ahead of the router's final report, with the
# last count in a copy of the repair log raised to match, and the wires of
# one signal net taken out of the routed DEF. Both runs read an empty pending
# list, so that a miss listed for the layout cannot hide the bad input.
: > "$work/pending_empty"
final_report="$layout/reports/5_route_drc_final.rpt"
count=$(grep -c '^violation type:' "$final_report")
pair=$(awk '/^NETS / { nets = 1; next } nets && $1 == "-" { printf "net:%s ", $2; if (++found == 2) exit }' \
  "$layout/egress_shaper.def")
{ printf 'violation type: Short\n\tsrcs: %s\n\tbbox = (100.0000, 100.0000) - (100.0180, 100.0360) on Layer M2\n' "${pair% }"
  cat "$final_report"; } > "$work/5_route_drc_shorted.rpt"
awk -v count=$((count + 1)) \
  'NR == FNR { if (/Number of violations = [0-9]+\./) last = FNR; next }
   FNR == last { sub(/Number of violations = [0-9]+\./, "Number of violations = " count ".") }
   { print }
   END { if (!last) exit 3 }' "$layout/5_repair.log" "$layout/5_repair.log" > "$work/5_repair_shorted.log" \
  || { echo "own checks: FAIL, no violation count of the router in 5_repair.log"; exit 2; }
expect_fail routing_short "Short on M2 at (100.000, 100.000)" \
  "$python" "$root/scripts/check_routing.py" --layout-dir "$layout" --drc-report "$work/5_route_drc_shorted.rpt" \
  --log "$work/5_repair_shorted.log" --pending "$work/pending_empty"

unwired="$work/egress_shaper_unwired.def"
net=$(awk '/^NETS / { nets = 1 }
           /^END NETS/ { nets = 0 }
           skip { if (/;$/) skip = 0; next }
           held != "" {
             if ($1 == "+" && $2 == "ROUTED") {
               print held " ;"; print name > "/dev/stderr"; done = 1; held = ""
               if (!/;$/) skip = 1
               next
             }
             print held; held = ""
           }
           nets && !done && $1 == "-" && $2 ~ /^[A-Za-z0-9_]+$/ && /\+ USE SIGNAL$/ && split($0, parts, "[(]") >= 3 {
             held = $0; name = $2; next
           }
           { print }
           END { if (!done) exit 3 }' "$layout/egress_shaper.def" 2>&1 > "$unwired") \
  || { echo "own checks: FAIL, no routed signal net of two pins or more in egress_shaper.def"; exit 2; }
expect_fail routing_unrouted "unrouted net $net (" \
  "$python" "$root/scripts/check_routing.py" --layout-dir "$layout" --def "$unwired" --pending "$work/pending_empty"

# four-state check after reset: a copy of the RTL whose output skid resets
# out_valid to an unknown value
mkdir -p "$work/rtl_unknown_valid"
cp "$root"/rtl/*.sv "$work/rtl_unknown_valid/"
sed -i -E "s/out_valid <= 1'b0;/out_valid <= 1'bx;/" "$work/rtl_unknown_valid/es_out_skid.sv"
if cmp -s "$root/rtl/es_out_skid.sv" "$work/rtl_unknown_valid/es_out_skid.sv"; then
  echo "own checks: FAIL, the out_valid reset was not found in es_out_skid.sv"
  exit 2
fi
expect_fail xcheck "xcheck: FAIL" \
  env XCHECK_RTL="$work/rtl_unknown_valid" XCHECK_DIR="$work/xcheck" bash "$root/tests/xcheck/run.sh"

# unit tests: a copy of the RTL in which bit 27 of the TRIM2 snapshot is stuck
# at 0, and one in which the clk_core reset leaves link_read_valid as
# planned; TRIM2 is counter 7, kind 1 (trim) of class 2
mkdir -p "$work/rtl_trim2_bit27"
cp "$root"/rtl/*.sv "$work/rtl_trim2_bit27/"
sed -i -E "s/^( *)snap_counts <= counter_next;$/&\n\1snap_counts[7][27] <= 1'b0;/" "$work/rtl_trim2_bit27/es_counters.sv"
if cmp -s "$root/rtl/es_counters.sv" "$work/rtl_trim2_bit27/es_counters.sv"; then
  echo "own checks: FAIL, the snapshot load was not found in es_counters.sv"
  exit 2
fi
expect_fail unit_trim2_bit27 "carry into bit 27, TRIM2 snapshot 0x00000000, expected 0x08000000" \
  env UNITS_RTL="$work/rtl_trim2_bit27" UNITS_DIR="$work/units_trim2_bit27" bash "$root/tests/units/run.sh" counters

mkdir -p "$work/rtl_link_read_reset"
cp "$root"/rtl/*.sv "$work/rtl_link_read_reset/"
sed -i -E "s/^( *)link_read_valid <= 1'b0;$/\1link_read_valid <= !link_error \&\& link_read;/" \
  "$work/rtl_link_read_reset/es_read_engine.sv"
if cmp -s "$root/rtl/es_read_engine.sv" "$work/rtl_link_read_reset/es_read_engine.sv"; then
  echo "own checks: FAIL, the link_read_valid reset was not found in es_read_engine.sv"
  exit 2
fi
expect_fail unit_link_read_reset "read_engine: command after reset edge 1: link_read_valid 1" \
  env UNITS_RTL="$work/rtl_link_read_reset" UNITS_DIR="$work/units_link_read_reset" bash "$root/tests/units/run.sh" read_engine

# scan shift: chain 5 cut after its tenth flop; in this mode the script
# itself exits 0 only when the shift check failed on chain 5 and no other
name=scan_shift
"$python" "$root/scripts/scan_shift.py" --netlist "$layout/egress_shaper.v" --chains "$layout/chains.txt" \
  --work "$work/scan_shift" --break-chain 5 --break-position 10 > "$work/$name.log" 2>&1
status=$?
if [ $status -eq 0 ] && grep -q "the check failed on chain 5 alone" "$work/$name.log"; then
  echo "seen to fail: $name (\"$(grep -m1 "scan_shift: FAIL" "$work/$name.log")\")"
else
  echo "NOT SEEN TO FAIL: $name (exit $status, log $work/$name.log)"
  failed=$((failed + 1))
fi

# clock report: the placed layout, whose clocks have no tree yet
expect_fail clock_report "clock report: FAIL" \
  env CLOCK_DEF="$layout/2_place.def" OUT_DIR="$work" "${OPENROAD:-openroad}" -exit "$root/scripts/clock_report.tcl"

# layout equivalence: the first clock-gate copy of the routed netlist moved to
# the enable of another gate
if [ -z "${EQUIV_LAYOUT:-}" ]; then
  echo "own checks: FAIL, EQUIV_LAYOUT is not set; the make include in tools/ names the equivalence step"
  exit 2
fi
name=equiv_copy_enable
moved="$work/egress_shaper_copy_enable.v"
copy=$(awk 'NR == FNR {
              if (other == "" && $1 ~ /^ICGx/ && $2 !~ /_copy[0-9]+$/ && match($0, /\.ENA\([^)]*\)/)) {
                other = substr($0, RSTART, RLENGTH); base = $2
                gsub(/\\/, "", base); gsub(/[.\[\]]/, "_", base)
              }
              next
            }
            !done && $1 ~ /^ICGx/ && $2 ~ /_copy[0-9]+$/ && match($0, /\.ENA\([^)]*\)/) {
              own = $2; sub(/_copy[0-9]+$/, "", own)
              if (own != base && substr($0, RSTART, RLENGTH) != other) {
                $0 = substr($0, 1, RSTART - 1) other substr($0, RSTART + RLENGTH)
                print $2 > "/dev/stderr"; done = 1
              }
            }
            { print }
            END { if (!done) exit 3 }' "$layout/egress_shaper.v" "$layout/egress_shaper.v" 2>&1 > "$moved") \
  || { echo "own checks: FAIL, no clock-gate copy found in egress_shaper.v"; exit 2; }
# The checker pairs no copy once one copy's pins differ, and gives no answer
# (exit 2) rather than a difference; the log names the copy as the suspect.
$EQUIV_LAYOUT "$work/$name" "$layout/2_place.v" "$moved" > "$work/$name.log" 2>&1
status=$?
if { [ $status -eq 1 ] || [ $status -eq 2 ]; } && grep -q "suspect: $copy " "$work/$name.log"; then
  echo "seen to fail: $name (exit $status, \"$(grep -m1 "suspect: $copy " "$work/$name.log")\")"
else
  echo "NOT SEEN TO FAIL: $name (exit $status, log $work/$name.log)"
  failed=$((failed + 1))
fi

if [ $failed -gt 0 ]; then
  echo "own checks: FAIL, $failed checks passed on a bad input"
  exit 1
fi
echo "own checks: PASS, every check failed on its bad input"
