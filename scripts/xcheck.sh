#!/bin/sh
# ----------------------------------------------------------------------
# xcheck.sh    Icarus four-state run: control outputs after reset
# ----------------------------------------------------------------------

# xcheck.sh [RTL_FOLDER [BUILD_FOLDER]]; exits 1 on an unknown output
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=${2:-build/xcheck}
mkdir -p "$out"
tb/models/make_ram_models.sh "$out/models"

# The design's files in design.json order, taken from the given folder
files=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/', 1)[1] for f in json.load(open('design.json'))['files']))" "$rtl")
iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb tb/models/ICGx2_ASAP7_75t_R.sv "$out"/models/*.v $files tb/xcheck_tb.sv \
  > "$out/build.log" 2>&1 || { grep -v "sorry: constant selects" "$out/build.log" | head -20; exit 1; }
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep "^XCHECK" "$out/run.log" | tail -11
grep -q "^XCHECK PASS" "$out/run.log"
