#!/bin/bash
# ----------------------------------------------------------------------
# unit_cells.sh    Synthesized cells and flops of each unit
# ----------------------------------------------------------------------

# unit_cells.sh [BUILD_FOLDER]; FLOW_CPUS and NUM_CORES as for the flow
set -euo pipefail
cd "$(dirname "$0")/.."
work=${1:-build/unit_cells}

# ----------------------------------------------------------------------
# Synthesis with the hierarchy kept
# ----------------------------------------------------------------------

# The flow's own synthesis and settings, with every module kept. The
# platform's default keeps only modules above 1,000 NAND2 equivalents,
# which would fold the crossings and reset synchronizers into the top.
make --no-print-directory -f flow/flow.mk synth FLOW_BUILD="$work/flow" \
  FLOW_CPUS="${FLOW_CPUS:-0-7}" NUM_CORES="${NUM_CORES:-8}" \
  SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0

netlist=$work/flow/results/asap7/pssch/base/1_2_yosys.v
yosys -q -l "$work/stat.log" -p "read_verilog $netlist; tee -q -o $work/stat.json stat -json"

# ----------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------

# The frontend gives every instance a module of its own, named
# module$path, so the cells of a unit are those of every module whose
# path lies under the unit's instance.
python3 - "$work/stat.json" <<'EOF' | tee "$work/unit_cells.txt"
import json
import sys
from collections import defaultdict

modules = json.load(open(sys.argv[1]))["modules"]
cells = defaultdict(int)
flops = defaultdict(int)
gates = defaultdict(int)
kind = {}
for name, data in modules.items():
    module, _, path = name.lstrip("\\").partition("$")
    path = path or module
    for cell, count in data["num_cells_by_type"].items():
        if cell.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            cells[path] += count
            if cell.startswith("DFF"):
                flops[path] += count
            if cell.startswith("ICG"):
                gates[path] += count
    kind[path] = module

def total(table, prefix):
    return sum(count for path, count in table.items() if path == prefix or path.startswith(prefix + "."))

block = total(cells, "pssch")
print(f"{'instance':28} {'module':16} {'cells':>8} {'flops':>7} {'block':>7}")
for parent in ("pssch", "pssch.u_comb"):
    children = sorted((path for path in kind if path.count(".") == parent.count(".") + 1 and path.startswith(parent + ".")),
                      key=lambda path: -total(cells, path))
    for path in [parent] + children:
        local = path == parent
        count = cells[path] if local else total(cells, path)
        registers = flops[path] if local else total(flops, path)
        label = path + " (own)" if local else path
        print(f"{label:28} {kind[path]:16} {count:8,} {registers:7,} {100.0 * count / block:6.1f}%")
    print()

combiner = total(cells, "pssch.u_comb")
lanes = total(cells, "pssch.u_comb.u_window") + total(cells, "pssch.u_comb.u_lanes")
print(f"standard cells {block:,}, flops {total(flops, 'pssch'):,}, clock gates {total(gates, 'pssch'):,}")
print(f"lane datapath (u_window, u_lanes) {lanes:,} cells, "
      f"{100.0 * lanes / combiner:.1f}% of the combiner, {100.0 * lanes / block:.1f}% of the block")
EOF
