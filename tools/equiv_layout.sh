#!/usr/bin/env bash
set -uo pipefail

threads=4
wall=600
libs=()
while [ $# -gt 0 ]; do
  case $1 in
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    --lib) libs+=("$2"); shift 2 ;;
    -*) echo "equivalence: FAIL, unknown option $1" >&2; exit 4 ;;
    *) break ;;
  esac
done
if [ $# -ne 3 ]; then
  echo "usage: $0 [--threads N] [--wall SECONDS] [--lib FILE]... WORK_DIR EARLIER LATER" >&2
  exit 4
fi
work=$1
earlier=$2
later=$3
if [ ${#libs[@]} -eq 0 ]; then
  echo "equivalence: FAIL, no libraries given" >&2
  exit 4
fi
for file in "$earlier" "$later" "${libs[@]}"; do
  if [ ! -f "$file" ]; then
    echo "equivalence: FAIL, missing $file" >&2
    exit 4
  fi
done
command -v eqcheck > /dev/null || { echo "equivalence: FAIL, eqcheck is not installed" >&2; exit 5; }
echo "equivalence: $later against $earlier in $work"

# inputs
# The checker refuses links and inputs in its own folder, so it runs in the
# real path of WORK_DIR with both netlists one folder below.
rm -rf "$work" && mkdir -p "$work/in"
cp "$earlier" "$work/in/earlier.v"
cp "$later" "$work/in/later.v"
copies=$(grep -cE '^\s*ICGx\w+\s+\S+_copy[0-9]+\s*\(' "$work/in/later.v")
echo "equivalence: $copies clock-gate copies in $later"

# job
# Registers keep their names through layout and are paired one to one, from
# power-up on. A register may take a copy of its clock gate that the
# clock-tree stage made. The checker pairs each copy with the gate of the same
# clock, enable and test enable functions, and assumes that the two power up
# alike.
list() {
  local item out=""
  for item in "$@"; do
    out="$out${out:+, }'$item'"
  done
  printf '[%s]' "$out"
}
cat > "$work/job.yaml" << EOF
input_paths: ['in/earlier.v', 'in/later.v']
verilog_design1_top: egress_shaper
verilog_design2_top: egress_shaper
liberty_files: $(list "${libs[@]}")
mode: strict
registers: paired
clock: [clk_core, clk_mac, pclk]
constants: {scan_mode: 0, scan_en: 0}
control_rule: off
cloned_gates: allow
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: equiv.log
EOF

cd "$(realpath "$work")" || exit 5
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
grep -E 'Verdict:|diagnosis:|Found difference' run.log | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //' | head -20
echo "equivalence: eqcheck exit $status after $(($(date +%s) - start)) s"
if [ $status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' run.log; then
  echo "equivalence: FAIL, exit 0 without an equivalent verdict in run.log" >&2
  exit 5
fi
exit $status
