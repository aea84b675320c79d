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

# Combinational cells come from their Liberty functions, the SRAMs as
# empty shells, since shift never selects their data.
libraries=""
for vt in LVT RVT SLVT; do
  for group in AO OA SIMPLE INVBUF; do
    libraries="$libraries $(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* | head -1)"
  done
done
yosys -q -l "$work/models.log" -p "
  $(for library in $libraries; do echo "read_liberty -ignore_miss_func $library;"; done)
  write_verilog -noattr $work/cells.v
  design -reset
  read_liberty -lib $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib
  write_verilog -noattr -blackboxes $work/macros.v"

# Sequential cells are written here with a 1 ps clock-to-output delay,
# so that flops behind a deeper branch of the zero-delay clock tree
# still capture the old data.
{
  echo '`timescale 1ps/1ps'
  for cell in $(grep -oE '^\s*(SDF[HL]|DFFASRHQN|DLL|ICG|TAPCELL|FILLER|DECAP)\w+' "$netlist" | sort -u); do
    case $cell in
      TAPCELL*|FILLER*|DECAP*)
        echo "module $cell ();"
        echo "endmodule" ;;
      SDFH*)
        echo "module $cell (input CLK, D, SE, SI, output reg QN);"
        echo "  always @(posedge CLK) QN <= #1 !(SE ? SI : D);"
        echo "endmodule" ;;
      SDFL*)
        echo "module $cell (input CLK, D, SE, SI, output reg QN);"
        echo "  always @(negedge CLK) QN <= #1 !(SE ? SI : D);"
        echo "endmodule" ;;
      DFFASRHQN*)
        echo "module $cell (input CLK, D, RESETN, SETN, output reg QN);"
        echo "  always @(posedge CLK or negedge RESETN or negedge SETN)"
        echo "    if (!RESETN) QN <= #1 1'b1;"
        echo "    else if (!SETN) QN <= #1 1'b0;"
        echo "    else QN <= #1 !D;"
        echo "endmodule" ;;
      DLL*)
        echo "module $cell (input CLK, D, output reg Q);"
        echo "  always @(CLK or D) if (!CLK) Q <= #1 D;"
        echo "endmodule" ;;
      ICG*)
        echo "module $cell (input CLK, ENA, SE, output GCLK);"
        echo "  reg enable;"
        echo "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;"
        echo "  assign GCLK = CLK & enable;"
        echo "endmodule" ;;
    esac
  done
} > "$work/sequential.v"

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

flops=$(grep -cE '^\s*SDF[HL]x' "$netlist" || true)

iverilog -g2012 -s scan_shift_sim_tb -o "$work/scan_shift_sim.vvp" \
  scripts/scan_shift_sim.sv "$work/sequential.v" "$work/cells.v" "$work/macros.v" "$netlist" \
  > "$work/build.log" 2>&1 || { echo "SCAN SHIFT FAIL the simulation did not build ($work/build.log)"; exit 1; }

vvp -n "$work/scan_shift_sim.vvp" +flops=$flops | tee "$work/run.log"
grep -q '^SCAN SHIFT PASS' "$work/run.log"
