#!/bin/sh
# ----------------------------------------------------------------------
# xcheck.sh    Icarus four-state run: control outputs after reset
# ----------------------------------------------------------------------

# xcheck.sh [RTL_FOLDER [BUILD_FOLDER]]
# xcheck.sh --netlist NETLIST [BUILD_FOLDER]
# Exits 1 on an unknown output, a missing netlist or a failed build.
set -e
cd "$(dirname "$0")/.."

# Gate-level netlist with four-state cell models
if [ "$1" = "--netlist" ]; then
  netlist=${2:?netlist}
  out=${3:-build/xcheck-netlist}
  if [ ! -f "$netlist" ]; then
    echo "XCHECK FAIL no netlist $netlist"
    exit 1
  fi
  mkdir -p "$out"
  tb/models/make_ram_models.sh "$out/models"
  scripts/cell_models.sh "$netlist" "$out/cells" || { echo "XCHECK FAIL no cell models ($out/cells)"; exit 1; }
  sources="$out/cells/sequential.v $out/cells/cells.v $(ls "$out"/models/*.v) $netlist"
  seconds=900

# The design's files in design.json order, taken from the given folder
else
  rtl=${1:-rtl}
  out=${2:-build/xcheck}
  mkdir -p "$out"
  tb/models/make_ram_models.sh "$out/models"
  files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/', 1)[1] for f in json.load(open('design.json'))['files']))" "$rtl")
  sources="tb/models/ICGx2_ASAP7_75t_R.sv $(ls "$out"/models/*.v) $files"
  seconds=300
fi

# Build and run
if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb $sources tb/xcheck_tb.sv > "$out/build.log" 2>&1; then
  grep -v "sorry: constant selects" "$out/build.log" | head -20
  echo "XCHECK FAIL the simulation did not build ($out/build.log)"
  exit 1
fi
timeout $seconds vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
if ! grep -q "^XCHECK \(PASS\|FAIL\):" "$out/run.log"; then
  tail -5 "$out/run.log"
  echo "XCHECK FAIL no result within $seconds s ($out/run.log)"
  exit 1
fi
grep "^XCHECK" "$out/run.log" | tail -11
grep -q "^XCHECK PASS" "$out/run.log"
