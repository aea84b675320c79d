#!/bin/bash
# ----------------------------------------------------------------------
# scan_shift_sim.sh    Scan shift simulation of the final netlist
# ----------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/final.v}
work=${2:-build/scan_sim}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

if [ ! -f "$netlist" ]; then
  echo "SCAN SHIFT FAIL no netlist $netlist"
  exit 1
fi
mkdir -p "$work"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

scripts/cell_models.sh "$netlist" "$work"

# The SRAMs are empty shells, since shift never selects their data
yosys -q -p "
  read_liberty -lib $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib
  write_verilog -noattr -blackboxes $work/macros.v"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

flops=$(grep -cE '^\s*SDF[HL]x' "$netlist" || true)

iverilog -g2012 -s scan_shift_sim_tb -o "$work/scan_shift_sim.vvp" \
  scripts/scan_shift_sim.sv "$work/sequential.v" "$work/cells.v" "$work/macros.v" "$netlist" \
  > "$work/build.log" 2>&1 || { echo "SCAN SHIFT FAIL the simulation did not build ($work/build.log)"; exit 1; }

vvp -n "$work/scan_shift_sim.vvp" +flops=$flops | tee "$work/run.log"
grep -q '^SCAN SHIFT PASS' "$work/run.log"
