# Naseberry-PSSCH

`pssch` is the LTE-V2X PSSCH combining and sensing-measurement block of
an automotive C-V2X modem (PC5 mode 4, one 10 MHz channel, two receive
antennas). It measures S-RSSI and PSSCH-RSRP per subchannel, keeps a
1,000-subframe sensing history with a running CBR, pairs each initial
transmission with its blind retransmission, and combines their soft bits
in an eight-slot soft buffer ahead of the turbo decoder. It is one flat
block on ASAP7 with two clocks (core_clk 1.1 GHz, fe_clk 491.52 MHz) and
eight SRAM macros.

![Placed design, flops coloured by unit, over the macro row](runs/place-r2/layout.png)

The design is **not signed off**. It is synthesized, placed on its
floorplan, scan-stitched, clock-tree synthesized and globally routed.
Detailed routing, GDS, the whole sign-off run and the kit-update ECO are
still to come.

## Targets

Each measured figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 909 ps, WNS >= 0 | -4.3 ps after placement, ideal clocks | place-r2 |
| fe_clk setup at SS, 5% OCV | 2,034 ps, WNS >= 0 | +548.7 ps after placement, ideal clocks | place-r2 |
| Setup after the clock tree | WNS >= 0 | -88.9 ps at global route | cts-r1 |
| Hold at SS and FF | >= 0 | -82 ps (SS), -86 ps (FF) after the tree, before routing | cts-r1 |
| Global-route overflow | none | 0, 766 mm of wire | cts-r1 |
| 21,600-LLR retransmission | <= 1,400 cycles | 1,360 | function-r1 |
| Retransmission latency | <= 8 cycles | 8 | function-r1 |
| Placed cells | about 50,000 | 78,301 at synthesis, 79,202 placed | place-r2 |
| Starting utilization, outline | 52%, 1.6:1 | 51.5%, core 286.42 x 179.01 um | place-r2 |
| SLVT share | <= 32% | 5.5% placed | place-r2 |
| Scan | 8 chains within 5% | 1,494 to 1,495 flops (0.07%) | cts-r1 |
| Static IR drop | <= 3% a rail | not run | |
| M7 reserved tracks | every third track free | removed from the block's M7 | place-r2 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | function-r1 (round 4) |
| Kit-update ECO | all targets under new RC | not started | |

Closed: the bench with its workload figures, mutants, the Murphi models
of slot ownership and the combiner write pipeline, and the flow through
detailed placement with its floorplan check. Open: setup after the clock
tree (-88.9 ps) and hold repair at global route, the cell count (about
57% over the plan's estimate, see runs/place-r1.rst), and everything
from detailed routing on.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pssch` |
| `tb/`, `model/`, `tests/cases/` | Testbench, bit-exact reference model, generated cases and their generator |
| `formal/` | Murphi models (`make model`) |
| `flow/` | ORFS settings, constraints by mode, floorplan, pins, grid and placement scripts |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Specification, interface specification, integration notes, review table |
| `runs/` | Run table and records |

## Tools

The project needs the machine's `signoff` command (the sign-off),
Verilator, Yosys with slang, OpenROAD-flow-scripts with the ASAP7
platform in `$FLOW_HOME`, KLayout, and rumur from Debian for `make model`.
Only SIGNOFF PASS is signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI checks: lock, design and bench, mutants, synthesis to global placement with its constraint, macro and supply checks, the floorplan check and its failing case, and `signoff run --early` on the placed database |
| `make sim` | The bench runs with Verilator, outside sign-off |
| `make model` | The Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place` | Flow stages; each reruns only when its inputs' content changes |
| `make signoff` | The whole sign-off run; it fails until the flow reaches GDS |

The test command is `make test`, which `.ci/run` calls.
