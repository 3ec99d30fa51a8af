#!/usr/bin/env bash
# The checks of the hand-off views are run once on a bad view made from the
# current ones and must fail on it.
# usage: tests/own_checks/views.sh LAYOUT_DIR VIEWS_DIR
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
layout=${1:-$root/build/layout}
views=${2:-$root/build/views}
work=${OWN_CHECKS_DIR:-$root/build/own_checks_views}
python=${PYTHON:-python3}
rm -rf "$work" && mkdir -p "$work"

for file in egress_shaper.lef egress_shaper.v egress_shaper.spef egress_shaper_ss.lib func.model.sdc; do
  if [ ! -f "$views/$file" ]; then
    echo "own checks: FAIL, missing $views/$file"
    exit 2
  fi
done
if [ ! -f "$layout/egress_shaper.def" ]; then
  echo "own checks: FAIL, missing $layout/egress_shaper.def"
  exit 2
fi

failed=0
source "$root/tests/own_checks/expect_fail.sh"

# abstract: in_data[5] moved 0.216 um along the west edge
moved="$work/egress_shaper_moved_pin.lef"
awk 'BEGIN { pin = 0; done = 0 }
     /^  PIN in_data\[5\]$/ { pin = 1 }
     pin && !done && $1 == "RECT" { $3 += 0.216; $5 += 0.216; $0 = "        " $0; done = 1 }
     { print }
     END { if (!done) exit 3 }' "$views/egress_shaper.lef" > "$moved" || { echo "own checks: FAIL, no in_data[5] in the abstract"; exit 2; }
expect_fail lef_pins "pin in_data\[5\] is moved" \
  "$python" "$root/scripts/check_lef_pins.py" --lef "$moved" --def "$layout/egress_shaper.def"

# timing model: the SS hold of in_data[5] against clk_core lowered by 20 ps
lowered="$work/egress_shaper_ss_hold_lowered.lib"
"$python" - "$views/egress_shaper_ss.lib" "$lowered" <<'PYTHON' || { echo "own checks: FAIL, no hold arc of in_data[5] in the SS model"; exit 2; }
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
start = text.index('pin("in_data[5]")')
arc = text.index("timing_type : hold_rising;", start)
if "pin(" in text[start + 5:arc]:
    sys.exit(3)
end = min(position for position in (text.find("timing()", arc), text.find("pin(", arc)) if position > 0)
lowered = re.sub(r'"([-0-9.,]+)"',
                 lambda match: '"' + ",".join(f"{float(value) - 20:.2f}" for value in match.group(1).split(",")) + '"',
                 text[arc:end])
open(target, "w").write(text[:arc] + lowered + text[end:])
PYTHON
expect_fail liberty_timing "FAIL in_data\[5\] hold against clk_core" \
  "$python" "$root/scripts/check_liberty_timing.py" --liberty "$lowered" --netlist "$views/egress_shaper.v" \
  --spef "$views/egress_shaper.spef" --sdc "$views/func.model.sdc" --corner ss --work "$work/liberty_timing"

if [ $failed -gt 0 ]; then
  echo "own checks: FAIL, $failed checks passed on a bad input"
  exit 1
fi
echo "own checks: PASS, every check failed on its bad input"
