# Naseberry-PSSCH

`pssch` is the LTE-V2X PSSCH combining and sensing-measurement block of
an automotive C-V2X modem (PC5 mode 4, one 10 MHz channel, two receive
antennas). It measures S-RSSI and PSSCH-RSRP per subchannel, keeps a
1,000-subframe sensing history with a running CBR, pairs each initial
transmission with its blind retransmission, and combines their soft bits
in an eight-slot soft buffer ahead of the turbo decoder. It is one flat
block on ASAP7 with two clocks (core_clk 1.1 GHz, fe_clk 491.52 MHz) and
eight SRAM macros.

![Routed design of run route-r2, flops coloured by unit, over the macro row](runs/route-r2/layout.png)

The design is **not signed off**. Run route-r2 took the RTL of commit
3220423 from synthesis through scan stitching, the clock trees, routing
and GDS, and the whole sign-off run on it ended SIGNOFF OPEN (24 checks passed, rtl, slack, clocks and electrical open). Every check
that it failed stands in `signoff/pending` with its figure. The
kit-update ECO has not started.

## Targets

Each measured figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 909 ps, WNS >= 0 | -30.5 ps on 43 endpoints after routing (+105.1 ps at TT, +143.4 ps at FF) | route-r2 |
| fe_clk setup at SS | 2,034 ps, WNS >= 0 | met | route-r2 |
| Hold at SS, TT and FF | >= 0 | -37.6 ps, only on `scan_in` paths | route-r2 |
| Shift mode at 100 MHz | setup and hold >= 0 | setup met; hold -28.5 ps on `scan_in`, removal -32.2 ps on `core_rst_n` | route-r2 |
| Port registers from the mean clock arrival | <= 45 ps at SS and FF | 27.3 ps | route-r2 |
| Clock-pin slew at TT | <= 60 ps | 78.9 ps on 9 of 11,962 pins | route-r2 |
| Routing | no overflow, no DRC | 0 overflow, 0 router and 0 judged DRC violations, 614 mm of wire | route-r2 |
| M7 reserved tracks | every third track free | free (floorplan check) | route-r2 |
| Static IR drop | <= 3% a rail | 0.50% (est., typical-only SRAM views) | route-r2 |
| SLVT share | <= 32% | 7.4% of the placed cells | route-r2 |
| 21,600-LLR retransmission | <= 1,400 cycles | 1,360 | route-r2 (bench) |
| Retransmission latency | <= 8 cycles | 8 | route-r2 (bench) |
| Placed cells | about 50,000 | 78,293 at synthesis, 103,534 placed with the tree and hold buffers | route-r2 |
| Starting utilization, outline | 52%, 1.6:1 | core 286.42 x 179.01 um; 58.7% after routing | route-r2 |
| Scan | 8 chains within 5% | 1,494 to 1,495 flops (0.07%), shift simulation passes | route-r2 |
| Coverage | 90% of lines and branches | 99.5% and 96.9% | route-r2 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | route-r2 |
| Kit-update ECO | all targets under new RC | not started | |

## Open

The misses of the sign-off run are in `signoff/pending` and
`runs/route-r2.rst`. In short:

- setup at SS misses by 30.5 ps in the combiner's window insert, input
  queue and sequencer;
- the `scan_in` and reset-synchronizer paths miss hold and removal by up
  to 38 ps, because the flow repaired against constraints that did not
  time them yet, and six `scan_in` pins have no input buffer;
- nine clock pins are over the slew limit at TT;
- the sign-off's RTL-to-netlist check fails, because the synthesized
  netlist names the bits of unpacked arrays differently from the RTL
  (the netlist equivalence and the bench on the final netlist pass).

The output-queue ready path (DR-27 in `doc/design_review.rst`) was
changed in the RTL after run route-r2 and has not been through the
flow yet. The RTL is not frozen, and the cell count stands about twice
the plan's estimate (runs/place-r1.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `pssch` |
| `tb/`, `model/`, `tests/cases/` | Testbench, bit-exact reference model, generated cases and their generator, and the failing cases of the project's own checks |
| `formal/` | Murphi models (`make model`) |
| `flow/` | ORFS settings, constraints by mode, floorplan, pin, grid, placement, scan and clock-tree scripts |
| `scripts/` | The project's own checks and the layout picture |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `doc/` | Specification, interface specification, integration notes, review table |
| `runs/` | Run table, records and the sign-off figures (`runs/signoff.csv`, written by `signoff run --record`) |

## Tools

The project needs the machine's `signoff` command (the sign-off),
Verilator, Icarus Verilog, Yosys with slang, OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, KLayout, and rumur from Debian for
`make model`. Only SIGNOFF PASS is signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI checks: lock, design and bench, mutants, coverage, the four-state check and its failing case, synthesis to global placement with its constraint, macro and supply checks, the floorplan check and its failing cases, and `signoff run --early` on the placed database |
| `make sim` | The bench runs with Verilator, outside sign-off |
| `make model` | The Murphi models (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | Flow stages; each reruns only when its inputs' content changes |
| `make signoff` | Every stage to GDS, the whole sign-off run, and the project's scan shift simulation, four-state check and floorplan check |

The test command is `make test`, which `.ci/run` calls.
