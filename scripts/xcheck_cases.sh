#!/bin/sh
# ----------------------------------------------------------------------
# xcheck_cases.sh    Runs the four-state check on its failing cases
# ----------------------------------------------------------------------

# Each tests/cases/xcheck_*/ patch breaks a copy of the RTL, and the
# four-state check must then fail.
set -e
cd "$(dirname "$0")/.."
for case in tests/cases/xcheck_*/; do
  name=$(basename "$case")
  copy=build/xcheck-cases/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  patch -s -d "$copy" -p1 < "$(ls "$case"*.patch)"
  if scripts/xcheck.sh "$copy/rtl" "$copy/build" > "$copy/check.log" 2>&1; then
    echo "FAIL $name: the four-state check passed on a broken design"
    exit 1
  fi
  grep -q "^XCHECK FAIL" "$copy/check.log" || { echo "FAIL $name: the check did not run"; cat "$copy/check.log"; exit 1; }
  echo "PASS $name: the four-state check failed as expected"
done
