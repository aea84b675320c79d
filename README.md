# Naseberry-PSSCH

`pssch` is the LTE-V2X PSSCH combining and sensing-measurement block of
an automotive C-V2X modem (PC5 mode 4, one 10 MHz channel, two receive
antennas). It measures S-RSSI and PSSCH-RSRP per subchannel, keeps a
1,000-subframe sensing history with a running CBR, pairs each initial
transmission with its blind retransmission, and combines their soft bits
in an eight-slot soft buffer ahead of the turbo decoder. It is one flat
block on ASAP7 with two clocks (core_clk 1.1 GHz, fe_clk 491.52 MHz) and
eight SRAM macros.

![Routed design of run route-r9, standard cells coloured by unit, over the macro row](runs/route-r9/layout.png)

**The frozen level `pssch` is signed off: SIGNOFF PASS** in run
route-r9 (`runs/route-r9.rst`). That run was one `make signoff` from a
clean checkout of commit a840d69 on a machine with an empty build
folder: every frozen stage, synthesis to GDS, in 2 hours 16 minutes on
12 threads. Its make was resumed at commit 100e2d1, which changes only
the `signoff` recipe and the README, so every stage checksum held. The
make's own sign-off of the frozen level passed every check but the
record, which stood on its pending row (the figures of `runs/signoff.csv`
were route-r4's). With that row removed, the sign-off was run again on
the same build with `--record`, and ended `SIGNOFF PASS pssch: 27
passed`. Run once more against the renewed record, it ended `SIGNOFF
PASS pssch: 28 passed` (record 18 of 18; not applicable: lock in a
clean clone, frozen, antenna, rebuilt, levels, faults). The scan
shift simulation of 8 chains and 12,079 flops, the four-state check,
the row crossing proofs, the floorplan check and the failing case of
each passed in the same make. `signoff/pending` is empty.

**The kit-update ECO level `pssch_eco` is not yet signed off, and
release 1.0 has not been made.** In run route-r9's make the ECO's
repair met setup and hold under the new RC by its own estimate (setup
-8.3 to +6.6 ps at SS, 168 cells or 0.20% changed, no banned cell), but
its incremental router stopped three times on DRT-1231 on untouched
scan inputs (`runs/eco-r3.rst`). Routing the whole block on its guides
(commit 24cedd0) then gave an ECO database in 50 minutes with no
routing or DRC violation and LVS passing, but its sign-off failed:
setup -27.9 ps at SS and 4 slew pins over, because a new route undoes
what the frozen route ECO repaired on its own wires; and the frozen
logic and clock-tree items, because the ECO's slew repair had copied two
scan flops. Commit 3392f80 adds a second repair round after the route,
in the router's session, as the frozen flow's route ECO does, and
commit 09e9749 buffers a slow net of a flop instead of copying the
flop. The run with both (eco-r4) had not ended when this was written.

**The RTL is frozen at commit 0d9b68b.** From here an RTL change needs
a reason from a report, a review finding or a failing test. The outline
of the frozen netlist is a core of 285.88 x 178.47 um (52.07% at
synthesis, 1.60:1) in a die of 290.23 x 183.01 um, 0.0531 mm2
(specification, section 10.1), which the locked limits hold.

Since commit 154e5a8 the flow stitches the scan chains on the finished
clock tree leaf by leaf, repairs hold with a margin of 5 ps in place of
20 ps, may use the kit's delay cells for hold, and starts each SRAM
clock higher in the tree. At global route that took the hold buffers
from 21,342 (20.6% of the cells) to 1,327 (1.6%) with setup unchanged
(run cts-r2), and to 1,391 (1.7%) in run route-r9's final database.

Sign-off now judges static IR drop with the supplies fed only where
the top's M8 straps cross the block's M7 pins (six strap rows 29.75 um
apart, `signoff/pssch_sources.toml`): 1.10% in run route-r9. On
route-r6's database the same feed gave 1.12% (VDD) against 0.50% when
the pins were fed over their whole length.

## Targets

Each measured figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 909 ps, WNS >= 0 | +5.9 ps after the route ECO (worst corner); -24.0 ps at the route ECO's start | route-r9 |
| fe_clk setup at SS | 2,034 ps, WNS >= 0 | met (slack check passes in both modes at every corner) | route-r9 |
| Hold at SS, TT and FF | >= 0 | +2.6 ps at SS, +4.4 ps at FF, +7.8 ps at TT | route-r9 |
| Shift mode at 100 MHz | setup and hold >= 0 | setup +703.3 ps at SS, hold as in func | route-r9 |
| Port registers from the mean clock arrival | <= 45 ps at SS and FF | 33.0 ps | route-r9 |
| Clock-pin slew at TT | <= 60 ps | 41.1 ps | route-r9 |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (electrical check passes) | route-r9 |
| Routing | no overflow, no DRC | 0 routing and 0 DRC markers; LVS passes | route-r9 |
| M7 reserved tracks | every third track free | free (floorplan check) | route-r9 |
| Static IR drop | <= 3% a rail | 1.10% (7.7 mV) fed at the M8 crossings (est., typical-only SRAM views) | route-r9 |
| SLVT share | <= 32% | 9.5% of the placed cells (floorplan check) | route-r9 |
| RTL against the netlist | pass | pass | route-r9 |
| 21,600-LLR retransmission | <= 1,400 cycles | 1,360 | route-r9 (bench) |
| Retransmission latency | <= 8 cycles | 8 | route-r9 (bench) |
| Whole cost of a 21,600-LLR retransmission with E below N, tail runs included | not limited | 1,682 cycles (two code blocks of K = 4,416) | route-r9 (bench) |
| Placed cells | about 50,000 | 77,263 at synthesis; 84,028 placed, of which 1,391 hold buffers (1.7%) | route-r9 |
| Starting utilization, outline | 52%, 1.6:1 | core 285.88 x 178.47 um (52.07% at synthesis); 56.4% after routing | route-r9 |
| Scan | 8 chains within 5% | 1,509 to 1,510 flops (0.07%), shift simulation passes | route-r9 |
| Coverage | 90% of lines and branches | 99.5% and 96.9% | route-r9 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | route-r9 |
| Power (no limit; IR drop assumes 3 mW a 256x256 and 2 mW a 256x128 macro) | not limited | 57.2 mW on the workload at 909 ps, of which the SRAM macros 44.7 mW | route-r9 |
| Kit-update ECO | all targets under new RC, at most 12% of cells changed | repair: setup -8.3 to +6.6 ps at SS (estimated), 168 cells (0.20%), no banned cell; after a full route of the block SIGNOFF FAIL: setup -27.9 ps at SS, 4 slew pins, two copied flops; routing, DRC, LVS, IR pass | eco-r3 |

## Placed cells by class

The cells counted by `make cell-census` are given below for the
global-route database of run route-r6, for the flow with the hold fixes
of run cts-r2 (global route), and for run route-r9's final database.
The 7 tie cells are counted in the total only.

| Class | route-r6 (global route) | cts-r2 (global route) | route-r9 (final) |
|---|---|---|---|
| Logic | 59,582 | 59,583 | 59,596 |
| Registers (with the lockup latch) | 12,084 | 12,084 | 12,084 |
| Clock tree (buffers, gates, balance and port delays) | 3,600 | 3,492 | 3,492 |
| Hold buffers | 21,342 (20.6%) | 1,327 (1.6%) | 1,391 (1.7%) |
| Other repair buffers | 7,072 | 7,371 | 7,458 |
| Standard cells | 103,687 | 83,864 | 84,028 |

## Open

`signoff/pending` is empty: the frozen level passes every check. What
is not done, or done only in part:

- the kit-update ECO level: its only routed database (run eco-r3)
  fails sign-off on setup at SS (-27.9 ps), slew (4 pins), and the
  frozen logic and clock tree (two copied flops); the fixes (commits
  3392f80 and 09e9749) have not yet completed a run. The layout check of
  macros and grid against the frozen database has not run on an ECO
  database. The ECO level's views and release 1.0 wait for these;
- the frozen level's views were made from run route-r9's signed-off
  database (`make views-pssch`, run views-r3); the ECO level's were not;
- setup at SS is still met only through the route ECO: after the first
  detailed route of run route-r9, extraction read -24.0 ps (TNS -88.0,
  25 endpoints), the worst on the input queue, which misses by logic
  depth; the window's extract into `u_comb.u_window.old_values` is also
  among them. The route ECO took it to +5.9 ps (sign-off). The earlier
  finding stands: the window paths lose most of their time at the clock
  tree (about 34 ps of skew and OCV) and about 21 ps between the
  global-route estimate and extraction on their long select nets;
- two mutants survive in sign-off's draw, above its bars (29 of 30 and
  19 of 20): `u_ctrl.tick_settling` stuck at 1, which delays SCI packets
  only while the history or the tracker is busy and which no test can
  tell apart while the interface specification states no SCI port rate
  (run function-r1); and `u_row_cdc.out_valid` stuck at 1, proven
  equivalent by k-induction on the crossing, the history and the resets
  in functional mode (`make prove`, run function-r4);
- the placed cells are 84,028, about 1.7 times the plan's estimate of
  50,000 (77,263 at synthesis);
- a whole `make signoff` from an empty build takes about 2 h 16 min for
  the frozen stages on 12 threads and about 20 minutes for each
  sign-off run. The kit-update ECO's full route of the block took 50
  minutes on 12 threads (run eco-r3), about as long as the frozen
  detailed route (52 minutes).

Seen and not yet acted on:

- the placed databases hold NAND2x1p5 cells, which the flow's don't-use
  list bars (the synthesized netlist has none). In run route-r7 two were
  already there after the floorplan stage's timing repair, and the route
  ECO's sizing added two more, so OpenROAD's resizer does not honour the
  list for this cell when it sizes. The kit update's audit counts them,
  and does not fail on them, because the kit update does not ban them.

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
the ASAP7 platform in `$FLOW_HOME`, KLayout, rumur from Debian for
`make model`, and SymbiYosys with Yices for `make prove`. Only SIGNOFF PASS is signed off.

## Commands

| Command | What it does |
|---|---|
| `make test` | The CI checks: lock, design and bench, mutants, coverage, the four-state check and its failing case, synthesis to global placement with its constraint, macro and supply checks, the floorplan check and its failing cases, and `signoff run --early` on the placed database |
| `make sim` | The bench runs with Verilator, outside sign-off |
| `make model` | The Murphi models (outside CI) |
| `make prove` | The SymbiYosys proofs of the row crossing handshake, and the control runs that must fail (outside CI) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make grt`, `make route`, `make final` | Flow stages; each reruns only when its inputs' content changes |
| `make ir-sources` | Writes the IR-drop feed points of both sign-off levels (`signoff/pssch_sources.toml`) |
| `make cell-census` | Placed cells by class and hold buffers by the pins they feed (`CHECK_ODB` names the database) |
| `make eco` | The kit update on build copies of the kit files, then the kit-update ECO on the frozen routed database, to GDS |
| `make views` | Hand-off views of both levels: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode and the pin order |
| `make signoff` | Both levels to GDS, the route ECO and the kit-update ECO included, both sign-off runs, and the project's scan shift simulation, four-state check, row crossing proofs, floorplan check, cell census and ECO checks. The kit-update ECO runs in the background (log `build/eco/make.log`): it waits for the frozen level's sign-off to end, so that the router's 35 GB is never shared, and the frozen level's own checks then run beside it. `SIGNOFF_CORES` (8) sets the sign-off runs' cores |

The test command is `make test`, which `.ci/run` calls.
