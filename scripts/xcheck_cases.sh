#!/bin/sh
# ----------------------------------------------------------------------
# xcheck_cases.sh    Runs the four-state check on its failing cases
# ----------------------------------------------------------------------

# xcheck_cases.sh [BUILD_FOLDER]                   RTL cases
# xcheck_cases.sh --netlist NETLIST [BUILD_FOLDER]  netlist cases
set -e
cd "$(dirname "$0")/.."

# ----------------------------------------------------------------------
# Netlist cases
# ----------------------------------------------------------------------

# Each tests/cases/xcheck_netlist_*/edit.sh breaks a copy of the
# netlist. The check must fail with a line that matches the case's
# expected.txt, because the unedited netlist can fail on other outputs.
if [ "$1" = "--netlist" ]; then
  netlist=${2:?netlist}
  build=${3:-build/xcheck-cases}
  if [ ! -f "$netlist" ]; then
    echo "FAIL no netlist $netlist"
    exit 1
  fi
  for case in tests/cases/xcheck_netlist_*/; do
    name=$(basename "$case")
    copy=$build/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    "$case/edit.sh" "$netlist" "$copy/edited.v" > "$copy/edit.log" 2>&1 || { echo "FAIL $name: edit did not run"; exit 1; }
    if scripts/xcheck.sh --netlist "$copy/edited.v" "$copy/build" > "$copy/check.log" 2>&1; then
      echo "FAIL $name: the four-state check passed on a broken netlist"
      exit 1
    fi
    grep -qE -f "$case/expected.txt" "$copy/check.log" || { echo "FAIL $name: expected failure not reported"; tail -5 "$copy/check.log"; exit 1; }
    echo "PASS $name: the four-state check failed as expected"
  done
  exit 0
fi

# ----------------------------------------------------------------------
# RTL cases
# ----------------------------------------------------------------------

# Each tests/cases/xcheck_*/ patch breaks a copy of the RTL, and the
# four-state check must then fail.
build=${1:-build/xcheck-cases}
for patch in tests/cases/xcheck_*/*.patch; do
  name=$(basename "$(dirname "$patch")")
  copy=$build/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl"
  patch -s -d "$copy" -p1 < "$patch"
  if scripts/xcheck.sh "$copy/rtl" "$copy/build" > "$copy/check.log" 2>&1; then
    echo "FAIL $name: the four-state check passed on a broken design"
    exit 1
  fi
  grep -q "^XCHECK FAIL: .* cycles with an unknown control output" "$copy/check.log" || { echo "FAIL $name: the check did not run"; cat "$copy/check.log"; exit 1; }
  echo "PASS $name: the four-state check failed as expected"
done
