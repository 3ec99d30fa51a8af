#!/usr/bin/env bash
set -euo pipefail

if [ -z "${SIM4:-}" ]; then
  echo "xcheck: FAIL, SIM4 is not set; the make include in tools/ names the four-state simulator" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${XCHECK_DIR:-$root/build/xcheck}
mkdir -p "$work"

# sources
required=(
  "$root/rtl/es_pkg.sv"
  "$root/rtl/egress_shaper.sv"
  "$root/tests/xcheck/xcheck_tb.sv"
)
for file in "${required[@]}"; do
  if [ ! -f "$file" ]; then
    echo "xcheck: FAIL, missing $file" >&2
    exit 2
  fi
done

shopt -s nullglob
models=("$root"/sram/*.v "$root"/tb/cells/*.v)
if [ ${#models[@]} -eq 0 ]; then
  echo "xcheck: FAIL, no SRAM or cell models in $root/sram and $root/tb/cells" >&2
  exit 2
fi

# XCHECK_RTL names another RTL folder, such as a broken copy
rtl=${XCHECK_RTL:-$root/rtl}
list=$work/files.f
{
  echo "$rtl/es_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/es_pkg.sv" ] || echo "$file"
  done
  printf '%s\n' "${models[@]}"
  echo "$root/tests/xcheck/xcheck_tb.sv"
} > "$list"

# run
log=$work/xcheck.log
set +e
# SIM4 may hold several words
$SIM4 -f "$list" --top xcheck_tb > "$log" 2>&1
status=$?
set -e

grep '^xcheck:' "$log" || true
if [ $status -ne 0 ] || ! grep -q '^xcheck: PASS' "$log"; then
  tail -n 20 "$log" | grep -v '^xcheck:' || true
  echo "xcheck: FAIL, simulator exit $status, log in $log" >&2
  exit 1
fi
