#!/bin/sh
# ----------------------------------------------------------------------
# gate_activity.sh    Clock-gate enable duty in a bench run
# ----------------------------------------------------------------------

# gate_activity.sh [TEST [SEED [BUILD_FOLDER]]]; prints one line a gate:
# enabled cycles, clock cycles, duty
set -e
cd "$(dirname "$0")/.."
test=${1:-workload}
seed=${2:-1}
out=${3:-build/gate_activity}
mkdir -p "$out"
tb/models/make_ram_models.sh "$out/models"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j 3 --build-jobs 3 \
  --top-module pssch_tb -Mdir "$out/obj" -o pssch_tb \
  tb/models/ICGx2_ASAP7_75t_R.sv "$out/models/fakeram7_256x256.v" "$out/models/fakeram_256x128.v" \
  rtl/*.sv scripts/gate_activity.sv tb/pssch_tb.sv > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/pssch_tb" +test="$test" +seed="$seed" +period_ns=0.909 > "$out/run.log" 2>&1
grep -q '^BENCH PASS' "$out/run.log" || { echo "GATE ACTIVITY FAIL the run did not pass ($out/run.log)"; exit 1; }

# Gates are named by their wrapper instance
grep '^GATE ' "$out/run.log" | sed 's/\.u_activity//' | awk '{ printf "%-60s %10d %10d %6.1f%%\n", $2, $3, $4, 100 * $3 / $4 }' | sort -k4 -n -r
