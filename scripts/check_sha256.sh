#!/usr/bin/env bash
# usage: scripts/check_sha256.sh FILE EXPECTED WHAT
set -uo pipefail
if [ $# -ne 3 ]; then
  echo "sha256: FAIL, usage: $0 FILE EXPECTED WHAT" >&2
  exit 2
fi
if [ ! -f "$1" ]; then
  echo "sha256: FAIL, missing $1"
  exit 2
fi
sum=$(sha256sum "$1" | cut -c1-64)
if [ "$sum" != "$2" ]; then
  echo "sha256: FAIL, $1 ($sum) is not $3 ($2)"
  exit 1
fi
echo "sha256: PASS, $1 is $3"
