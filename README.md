# Naseberry-PSSCH

`pssch` is the LTE-V2X PSSCH combining and sensing-measurement block of
an automotive C-V2X modem (PC5 mode 4, one 10 MHz channel, two receive
antennas). It measures S-RSSI and PSSCH-RSRP per subchannel, keeps a
1,000-subframe sensing history with a running CBR, pairs each initial
transmission with its blind retransmission, and combines their soft bits
in an eight-slot soft buffer ahead of the turbo decoder. It is one flat
block on ASAP7 with two clocks (core_clk 1.1 GHz, fe_clk 491.52 MHz) and
eight SRAM macros.

![Routed design of run route-r6, flops coloured by unit, over the macro row](runs/route-r6/layout.png)

The design is **not signed off**. Run route-r6 was one `make signoff`
from a clean checkout of commit 01c606f, with the route ECO that repairs
slew, setup and hold on extracted parasitics inside the detailed
router's session. Sign-off read setup, hold, recovery and removal met in
`func` and `shift` at SS, TT and FF (+4.7 ps of setup at SS), and no
pin over the slew or capacitance limit. It ended SIGNOFF FAIL on
routing, DRC and LVS: the route ECO ran `extract_parasitics` in the
router's session, which drops the router's patches, and the database
was written after it (33,382 routing and 37,777 DRC markers, mostly
minimum area and via enclosure on M2). Since commit 0c4e47d both ECOs
extract a saved copy in a session of their own, so the router's
database keeps its patches (`runs/route-r6.rst`). No sign-off run has
read a database made with that fix yet.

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
(run cts-r2). Route-r6 predates these fixes, so its cell counts and
hold buffers are those of the earlier flow.

Sign-off now judges static IR drop with the supplies fed only where
the top's M8 straps cross the block's M7 pins (six strap rows 29.75 um
apart, `signoff/pssch_sources.toml`). On route-r6's database that gave
1.12% (VDD) against 0.50% when the pins were fed over their whole
length.

Run route-r7 was a `make signoff` from a clean checkout of commit
0c4e47d, with the hold fixes and the patch fix (`runs/route-r7.rst`).
Its kit-update ECO stopped at the router on a fault fixed since, so the
frozen level was signed off by hand on the same build. Routing, DRC and
LVS passed with 0 markers, and setup was +3.6 ps at SS on 83,942 cells.
It failed on one cause: the scan lockup latch, stitched after the tree,
stood 216 um from its clock leaf (176 ps of clock-pin slew at TT), and
the route ECO split that leaf, which cost one shift pair 16.3 ps of hold
at FF. The latch is placed beside its launching flop since commit
8463f01. That was checked at the tree, but not yet routed.

The kit-update ECO is scripted (`make eco`, section 13 of the
specification) and `make signoff` builds and signs off both levels. On
route-r7's routed database the ECO's repair took setup at SS from
-13.5 ps under the new RC to +2.1 ps (estimated), changing 381 cells
(0.45%) with no banned cell (`runs/eco-r2.rst`). Its router routes the
whole block again, as the route stage does: the first attempt ran for
two hours on 5 threads, stopped on DRT-1231, and was started again by
the retry. That run was stopped there, so no ECO database and no
sign-off of the ECO level exist yet. The hand-off view targets wrote
every frozen-level view from route-r7's clean routed database in 13
minutes (`runs/views-r2.rst`). Release 1.0 has not been made.

Run route-r8, a `make signoff` from a clean checkout of commit f41c6b4
on 10 threads, has the lockup-latch placement and a route ECO that
leaves clock nets to the tree. At global route it read -35.6 ps of
setup on the input queue (the route ECO's share, as in route-r7), hold
met at the flow's 5 ps margin with 138 hold buffers added there, and 1,331 hold buffers in all
(1.6% of 83,966 cells). The frozen stages reached GDS, and the run was
stopped in the kit-update ECO's router, which could not finish in the
same working day. A sign-off run of the frozen level by hand on that
build passed routing, DRC, LVS, static IR drop, electrical, crossings,
equivalence and the bench. Slack and clocks failed only on the pending
rows of route-r7's lockup-latch misses, which have since been removed
(`runs/route-r8.rst`). The frozen level is therefore not yet signed off
by a single `make signoff`, and its record has not been renewed.

## Targets

Each measured figure names the run that made it (records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 909 ps, WNS >= 0 | +5.9 ps after the route ECO (worst corner, sign-off by hand); -24.0 ps at the route ECO's start | route-r8 |
| fe_clk setup at SS | 2,034 ps, WNS >= 0 | met | route-r6 |
| Hold at SS, TT and FF | >= 0 | +2.6 ps (worst corner) | route-r8 |
| Shift mode at 100 MHz | setup and hold >= 0 | setup +704.8 ps, removal +18.8 ps at FF, hold as in func | route-r6 |
| Port registers from the mean clock arrival | <= 45 ps at SS and FF | 33.3 ps | route-r6 |
| Clock-pin slew at TT | <= 60 ps | 51.6 ps | route-r6 |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over; worst slew 297 ps at SS (limit 320) | route-r6 |
| Routing | no overflow, no DRC | 0 overflow, 0 routing and 0 DRC markers; LVS passes | route-r8 |
| M7 reserved tracks | every third track free | free (floorplan check) | route-r4 |
| Static IR drop | <= 3% a rail | 1.12% VDD, 1.06% VSS fed at the M8 crossings (est., typical-only SRAM views) | route-r6 database, `--only ir` at 598cb04 |
| SLVT share | <= 32% | 7.1% of the placed cells | route-r4 |
| RTL against the netlist | pass | pass | route-r6 |
| 21,600-LLR retransmission | <= 1,400 cycles | 1,360 | route-r6 (bench) |
| Retransmission latency | <= 8 cycles | 8 | route-r6 (bench) |
| Whole cost of a 21,600-LLR retransmission with E below N, tail runs included | not limited | 1,682 cycles (two code blocks of K = 4,416) | function-r3 (bench) |
| Placed cells | about 50,000 | 77,263 at synthesis, 103,694 placed with 21,342 hold buffers; 83,966 with 1,331 hold buffers (1.6%) at global route with the hold fixes | route-r6; route-r8 (global route) |
| Starting utilization, outline | 52%, 1.6:1 | core 285.88 x 178.47 um (52.07% at synthesis); 59.0% after routing | route-r6 |
| Scan | 8 chains within 5% | 1,509 to 1,510 flops (0.07%), shift simulation passes | route-r4 (route-r6's did not finish) |
| Coverage | 90% of lines and branches | 99.5% and 96.9% | route-r6 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | route-r6 |
| Kit-update ECO | all targets under new RC, at most 12% of cells changed | setup -13.5 to +2.1 ps at SS (estimated after repair), 381 cells (0.45%), no banned cell; router stopped, not signed off | eco-r2 |

## Placed cells by class

The cells of the global-route database, counted by `make cell-census`,
are given below for the flow of run route-r6, for the flow with the
hold fixes of run cts-r2, and for run route-r8. Routing adds only the
route ECO's few cells. The 7 tie cells are counted in the total only.

| Class | route-r6 | cts-r2 | route-r8 |
|---|---|---|---|
| Logic | 59,582 | 59,583 | 59,594 |
| Registers (with the lockup latch) | 12,084 | 12,084 | 12,084 |
| Clock tree (buffers, gates, balance and port delays) | 3,600 | 3,492 | 3,492 |
| Hold buffers | 21,342 (20.6%) | 1,327 (1.6%) | 1,331 (1.6%) |
| Other repair buffers | 7,072 | 7,371 | 7,458 |
| Standard cells | 103,687 | 83,864 | 83,966 |

## Open

The items that the last sign-off run failed stand in `signoff/pending`
with their figures. In short:

- the scan lockup latch's clock slew and one shift hold pair of run
  route-r7, fixed in commits 8463f01 and f41c6b4 and passed in run
  route-r8's sign-off by hand;
- `runs/signoff.csv` holds route-r4's figures, which the flow's changes
  move, so the record check fails until a passing run renews it;
- setup at SS is met only through the route ECO, which repairs 28.9 ps
  after routing. The paths lose most of that at the clock tree (about
  34 ps of skew and OCV between the window's select registers and
  their captures, half of the launch branch being balance delay cells)
  and a further 21 ps on the window's long select nets between the
  global-route estimate and extraction. Global route now repairs setup
  with a 20 ps margin, which brought the window paths to +19.6 ps or
  better there (run cts-r3); no routed run of it exists yet. A launch
  credit in the branch balancing gave no gain at global route and was
  not taken. The input queue misses by logic depth and is left to the
  route ECO;
- the mutant `u_row_cdc.out_valid` stuck at 1 still counts as a
  survivor in sign-off (29 of 30 caught, above the bar of 26). It is
  proven equivalent by k-induction on the crossing, the history and the
  resets in functional mode (`make prove`, `runs/function-r4.rst`).

The hold fixes of run cts-r2 bring the cells to 83,864, still about 1.7
times the plan's estimate of 50,000, and have not been through sign-off.
The delay cells they use (HB1xp67 to HB4xp67) are therefore not yet
shown to route on this block.

Seen and not yet acted on:

- the placed databases hold two NAND2x1p5 cells, which the flow's
  don't-use list bars (the synthesized netlist has none). In run
  route-r7 both were already there after the floorplan stage's timing
  repair, and the route ECO's sizing added two more (four in its final
  netlist), so OpenROAD's resizer does not honour the list for this
  cell when it sizes. The kit update's audit counts them, and does not
  fail on them, because the kit update does not ban them;
- the hand-off views (`make views`) have been made from route-r6's
  routed database (run views-r1), which lacks the router's patches, and
  not yet from an ECO database.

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
