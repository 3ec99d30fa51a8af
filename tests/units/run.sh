#!/usr/bin/env bash
# usage: tests/units/run.sh [TEST...], with TEST counters or read_engine; all by default
set -uo pipefail

if [ -z "${SIM4:-}" ]; then
  echo "units: FAIL, SIM4 is not set; the make include in tools/ names the four-state simulator" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${UNITS_DIR:-$root/build/units}
mkdir -p "$work"

# UNITS_RTL names another RTL folder, such as a copy with one change
rtl=${UNITS_RTL:-$root/rtl}

# unit sources
declare -A sources=(
  [counters]="es_pkg.sv es_clock_gate.sv es_lost_count.sv es_counters.sv"
  [read_engine]="es_pkg.sv es_clock_gate.sv es_read_engine.sv"
)

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(counters read_engine)
fi

failed=0
for name in "${tests[@]}"; do
  if [ -z "${sources[$name]:-}" ]; then
    echo "units: FAIL, no unit test named $name" >&2
    exit 2
  fi

  # file list
  files=()
  for file in ${sources[$name]}; do
    files+=("$rtl/$file")
  done
  files+=("$root/tb/cells/ICGx1_ASAP7_75t_L.v" "$root/tests/units/${name}_tb.sv")
  for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
      echo "units: FAIL, missing $file" >&2
      exit 2
    fi
  done
  printf '%s\n' "${files[@]}" > "$work/$name.f"

  # run
  log=$work/$name.log
  # SIM4 may hold several words
  $SIM4 -f "$work/$name.f" --top "${name}_tb" > "$log" 2>&1
  status=$?

  if [ $status -eq 0 ] && grep -q "^$name: PASS" "$log"; then
    grep -m1 "^$name: PASS" "$log"
  else
    grep "$name: " "$log" | head -n 10
    echo "unit $name: FAIL, simulator exit $status, log in $log"
    failed=$((failed + 1))
  fi
done

passed=$((${#tests[@]} - failed))
echo "$passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  exit 1
fi
