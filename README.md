# Naseberry-PSSCH

`pssch` is the LTE-V2X PSSCH combining and sensing-measurement block of
an automotive C-V2X modem (PC5 mode 4, one 10 MHz channel, two receive
antennas). It measures S-RSSI and PSSCH-RSRP per subchannel, keeps a
1,000-subframe sensing history with a running CBR, pairs each initial
transmission with its blind retransmission, and combines their soft bits
in an eight-slot soft buffer ahead of the turbo decoder. It is one flat
block on ASAP7 with two clocks (core_clk 1.1 GHz, fe_clk 491.52 MHz) and
eight SRAM macros.

![ECO database of run release-r3, standard cells coloured by unit, over the macro row](runs/release-r3/eco_layout.png)

## Release 1.1, in progress

**Release 1.1 is not signed off, because the latency goal is missed.**
Both levels were built on one build and each sign-off has that goal as
its only open item (run release-r3, `runs/release-r3.rst`):

- the frozen level `pssch`, from `make signoff` of a clean clone
  (commit 24aa31b, twelve threads), reached GDS in 3 hours 7 minutes of
  flow time. `signoff run signoff/pssch.toml --record` on that build
  ended `SIGNOFF OPEN pssch: 27 passed; open: goals`;
- the kit-update ECO level `pssch_eco`, from `make eco` on the same
  build (commit 8493fd8), took 1 hour 51 minutes. `signoff run
  signoff/pssch_eco.toml --record` ended `SIGNOFF OPEN pssch_eco: 28
  passed; open: goals`. The ECO changed 0.28% of the cells;
- the project's own checks of both levels passed: four-state on the RTL
  and both netlists, proofs, scan shift of both netlists, floorplan,
  cell census and the ECO checks with their failing cases. The ECO
  level's checks ran by hand on the build, in the order of `make
  signoff`;
- the hand-off views of both levels were built on the same build with
  `make views-pssch` and `make views-pssch_eco` (`NUM_CORES=12`).

The open goal is the latency. The bench's `combine_latency` measures
every beat of the workload's retransmission that meets no other
traffic, and reads 10 cycles against the limit of 8. A beat that splits
at L or crosses N takes a second cycle, and the beats behind it leave
one or two cycles later (specification, section 11.3). Release 1.0 has
the same behaviour, and its figure of 8 left those beats out. A release
run (`--release`) passes only with nothing open, so release 1.1 cannot
be released while this goal is missed, and the goal stands in
`signoff/pending` at both levels.

Setup at SS is met by 10.4 ps (frozen) and 7.8 ps (ECO), and hold by
1.2 ps and 3.5 ps at FF. Workload power is 34.74 mW and 34.97 mW
against the goal of 40 mW, IR drop 0.85% and 0.86%, and the frozen
level has 89,658 placed cells.

What release 1.1 changes:

- every SRAM macro is clocked through a clock gate of its own in its
  wrapper, enabled in the cycle of each access, with `scan_en` as its
  test enable (commit 9e3d98d). The tree hangs each gate, sized up to
  ICGx5, where release 1.0 hung the SRAM's clock buffer, and moves it up
  the tree for the SRAM's hold (runs cts-r4 and cts-r5);
- seven faults at the ports are mended, each with a bench case that
  fails on the RTL before (run function-r5): port handshakes open at the
  first edge of a core reset, a stale row crossing twice after a reset
  with `fe_clk` stopped, a row lost while a history answer waits, a row
  lost at a `SUBCH` write, a second release event, an empty tail beat
  after a stream tagged with a large block's second slot, and combiner
  waits on beats after the first stored one. The crossing reset is now
  a four-phase handshake (specification, section 3.2);
- the tracker's table keeps each retransmission's start distances to N
  and L, computed when the slot is assigned, so the combiner's input
  stage no longer subtracts behind its 32:1 table read (commit f82c7bc).
  That path missed setup by 50.8 ps after routing in run route-r10. On
  a trial build of that change, the tree stage ended at -1.9 ps at SS,
  against -16.8 ps in run cts-r5;
- the outline is fixed at release 1.0's die of 290.230 x 183.014 um
  (core 285.88 x 178.47 um) in place of following the synthesized area
  at 52%, so the RTL changes keep the outline, pins, grid and IR feed
  points (commit cf07aca);
- the repair from the tree on may size scan flops, the floorplan stage
  and the route ECO set the don't-use list before they repair, and the
  project's audit fails on any barred cell in both final netlists
  (commit 65e04d1);
- `make signoff` also runs the scan shift simulation and the four-state
  check on the ECO level's netlist, and the four-state check on the
  frozen netlist (`xcheck-netlist`);
- the bench runs take a list of cases, so the twelve runs that sign-off
  allows hold 29 cases. The case `write_during_answer` catches the one
  mutant that release 1.0's draw left (run function-r6), and
  `subframes_back_to_back` catches an inverted clearing of the sample
  hold, which let a subframe's first beat in while the previous row's
  codes were computed (run function-r7);
- the route ECO and the kit-update ECO check the hold buffers that
  their own repair adds. The route ECO gives a far clock sink a buffer
  of its own, and repairs a second time on extracted parasitics when its
  first routed result still misses (commit 8d208f4, specification,
  section 11.5). Run release-r2 failed sign-off on the two faults that
  these mend. The kit-update ECO holds the clock tree as signed off, so
  it only lists such clock pins (commit 8493fd8).

Power by part, before and after, is given below. The release 1.1
column is the frozen level's sign-off in run release-r3, which is open
on the latency goal, so the figure is not signed off.

| Part | Release 1.0 (run power-a1) | Release 1.1 (run release-r3) |
|---|---|---|
| `power_mw` | 57.18 mW | 34.74 mW |
| `macro_power_mw` (with 20 mW added by the specification) | 44.72 mW | 22.30 mW |
| `clock_power_mw` | 5.04 mW | 5.09 mW |
| `sequential_power_mw` | 3.52 mW | 3.60 mW |
| `combinational_power_mw` | 3.92 mW | 3.75 mW |
| `leakage_power_mw` | 1.21 mW | 1.19 mW |

## Release 1.0

**Both levels pass sign-off from one `make signoff` of a clean
checkout (run release-r1, `runs/release-r1.rst`).** The make ran on a
new machine with an empty build folder, from commit ec7b41c brought to
0a9173a before its ECO stage started (the commits between touch no
frozen stage's input). It built the frozen level `pssch` to GDS in
2 hours 16 minutes on 12 threads, and the kit-update ECO level
`pssch_eco` from the frozen routed database in 1 hour 34 minutes.

- The frozen level's sign-off in that make: `SIGNOFF PASS pssch: 28
  passed`.
- The ECO level's sign-off in that make: `SIGNOFF OPEN pssch_eco: 28
  passed; open: record`. The record was on its pending row, since
  `runs/signoff.csv` held no figures of a level that had never run.
  With that row removed, `signoff run --record` on the same build
  ended `SIGNOFF PASS pssch_eco: 29 passed` and wrote the level's rows
  of `runs/signoff.csv`.
- The project's own checks in that make passed, but one. The
  scan broken-chain case failed because a second make, started by hand
  in the same build with another thread count, rebuilt the early stages
  beside it. Run again alone on the same build, it passed
  (`runs/release-r1.rst`, section 1). The make signoff therefore
  exited with an error.

**Release 1.0** is the commit that adds run release-r1's record, with
the databases of that run. `signoff run signoff/pssch.toml --release`
on that build ended `SIGNOFF PASS pssch: 29 passed` (lock included).
`signoff run signoff/pssch_eco.toml --release` on the same build,
against the new record, ended `SIGNOFF PASS pssch_eco: 30 passed`
(lock, frozen items and record included). The hand-off views of both levels were built from the same
databases with `make views-pssch` and `make views-pssch_eco` (the two
parts of `make views`, `NUM_CORES=12`). Not signed off, or not run:
nothing of sign-off is open; the make's own exit status failed on the
one scan case named above.

**The RTL of release 1.0 was frozen at commit 0d9b68b.** Release 1.1
changes it for power (the SRAM clock gates of commit 9e3d98d, run
power-a1), for the seven port faults, each with its failing case (run
function-r5), and for the input queue's setup path (run route-r10). Any
other RTL change needs a reason from a report, a review finding or a
failing test. The outline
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

These are release 1.1's figures. Each measured figure is sign-off's,
from run release-r3 (`runs/release-r3.rst`), unless the row names
another check. The ECO level is judged under the kit update's RC and
extraction rules. Release 1.0's figures are in run release-r1's record.

| Target | Specification | Frozen `pssch` | ECO `pssch_eco` |
|---|---|---|---|
| core_clk setup at SS, 5% OCV | 909 ps, WNS >= 0 | +10.4 ps (after the route ECO; -58.4 ps at its start) | +7.8 ps (-24.1 ps on the frozen database under the new RC, ECO's own figure) |
| fe_clk setup at SS | 2,034 ps, WNS >= 0 | met (slack check passes in both modes at every corner) | met |
| Hold at SS, TT and FF | >= 0 | +5.3, +5.8, +1.2 ps | +12.5, +8.6, +3.5 ps (FF in shift mode; +5.0 ps in func) |
| Shift mode at 100 MHz | setup and hold >= 0 | setup +713.9 ps at SS, hold as in func | setup +705.3 ps at SS |
| Port registers from the mean clock arrival | <= 45 ps at SS and FF | 29.5 ps | 30.2 ps |
| Clock-pin slew at TT | <= 60 ps | 45.0 ps | 51.0 ps |
| Slew, capacitance, fanout | Liberty and SDC limits | 0 pins over (worst slew 306.7 of 320 ps) | 0 pins over (worst slew 293.4 ps) |
| Routing | no overflow, no DRC | 0 routing and 0 DRC markers; LVS passes | 0 and 0; LVS passes |
| M7 reserved tracks | every third track free | free (floorplan check) | free (floorplan check run on the ECO database) |
| Static IR drop | <= 3% a rail | 0.85% (6.0 mV) fed at the M8 crossings (est., typical-only SRAM views) | 0.86% (6.0 mV), est. |
| SLVT share | <= 32% | 7.4% of the placed cells (floorplan check) | 7.5% (floorplan check run on the ECO database) |
| RTL against the netlist | pass | pass | pass |
| 21,600-LLR retransmission | <= 1,400 cycles | 1,360 (bench) | 1,360 (bench) |
| Retransmission latency | <= 8 cycles | 10 (bench, every beat of the workload's retransmission), not met | as frozen |
| Whole cost of a 21,600-LLR retransmission with E below N, tail runs included | not limited | 1,682 cycles (two code blocks of K = 4,416) | 1,682 cycles |
| Placed cells | about 50,000 | 82,430 at synthesis; 89,658 placed, of which 1,605 hold buffers (1.8%) | 89,685, of which 1,632 hold buffers |
| Starting utilization, outline | 52%, 1.6:1 | release 1.0's core of 285.88 x 178.47 um; 58.0% after routing | outline unchanged (frozen check); 58.0% |
| Scan | 8 chains within 5% | 1,636 to 1,637 flops (0.06%), shift simulation passes | chains unchanged, shift simulation of the ECO netlist passes |
| Coverage | 90% of lines and branches | 99.2% and 96.9% | 99.2% and 96.9% |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 (bench of commit 24aa31b) | 30 of 30, 20 of 20 (bench with `write_during_answer`) |
| Power (IR drop assumes 3 mW a 256x256 and 2 mW a 256x128 macro) | goal <= 40 mW | 34.7 mW on the workload at 909 ps, of which the SRAM macros 22.3 mW | 35.0 mW, of which the SRAM macros 22.3 mW |
| Kit update: banned cells | none remain | none (audit of the frozen netlist) | none (audit of the ECO netlist) |
| Kit update: changed cells | <= 12% of the frozen standard cells | n/a | 254 of 89,658 (0.28%): 27 added, 227 resized, 0 removed |
| Kit update: outline, pins, macros, power grid | unchanged | n/a | unchanged (sign-off's frozen items, clock tree included; the project's layout check of 8 macros and 112,950 supply shapes) |

## Placed cells by class

The cells counted by `make cell-census` are given below for the
global-route database of run route-r6, for the flow with the hold fixes
of run cts-r2 (global route), for the final database of runs route-r9
and release-r1, which are equal, and for both final databases of run
release-r3 (the release 1.1 RTL). The 7 tie cells are counted in the
total only.

| Class | route-r6 (global route) | cts-r2 (global route) | route-r9, release-r1 (final) | release-r3, frozen | release-r3, ECO |
|---|---|---|---|---|---|
| Logic | 59,582 | 59,583 | 59,596 | 63,329 | 63,329 |
| Registers (with the lockup latch) | 12,084 | 12,084 | 12,084 | 13,098 | 13,098 |
| Clock tree (buffers, gates, balance and port delays) | 3,600 | 3,492 | 3,492 | 3,798 | 3,798 |
| Hold buffers | 21,342 (20.6%) | 1,327 (1.6%) | 1,391 (1.7%) | 1,605 (1.8%) | 1,632 (1.8%) |
| Other repair buffers | 7,072 | 7,371 | 7,458 | 7,821 | 7,821 |
| Standard cells | 103,687 | 83,864 | 84,028 | 89,658 | 89,685 |

## Open

What is not done, or done only in part, for release 1.1:

- release 1.1 is not signed off: the latency limit of 8 cycles is
  missed, with 10 cycles on the workload's retransmission on beats
  behind a split at L or a crossing of N (run function-r5). It stands in
  `signoff/pending` at both levels, and a release run cannot pass while
  it does. Meeting it needs a pipeline stage less on the path that
  limits setup, which has not been tried;
- hold at FF is met by 1.2 ps at the frozen level of run release-r3,
  from `crc_tdata[5]` into the tracker's CRC identifier register. The
  flow's own figure was +5.0 ps, so its hold margin of 5 ps is only just
  enough there. The ECO level holds by 3.5 ps;
- the frozen level's sign-off in run release-r3 ran the bench of commit
  24aa31b, which does not hold `write_during_answer`, so its draw left
  one mutant. The ECO level's sign-off ran the later bench, which holds
  it, and caught 30 of 30. Neither level's sign-off ran the case
  `subframes_back_to_back`, which joined the bench after run release-r3
  (run function-r7); the RTL is the same;
- release-r3's two levels come from one build but not from one `make
  signoff`: the ECO level was built by `make eco` and its checks run by
  hand, after the make's own ECO stage had been stopped;
- while a history answer waits on `report`, ticks wait at `sci`, so a
  stall of two subframes or more with ticks sent on time loses the row
  after the held tick in the fe domain without a count (interface
  specification, section 10.4);
- the crossing reset has two stated limits: a half whose clock was
  stopped acts on old state for its first two edges, and the handshake
  is unknown in a four-state gate simulation (review findings DR-28 and
  DR-29);
- the check that a row is captured only while the fe side still holds
  it is bounded at 40 steps in `make prove`, not proven;
- the planned size is corrected to about 80,000 synthesized cells
  (specification, section 2.1);
- `make signoff` runs the cell census on the frozen database only. The
  ECO database's census in run release-r3 was run by hand.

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
| `make unit-cells` | Cells and flops of each unit from a synthesis that keeps the hierarchy (run synth-h1) |
| `make gate-activity` | Enable duty of every clock gate in the bench's workload run (run power-a1) |
| `make cell-census` | Placed cells by class and hold buffers by the pins they feed (`CHECK_ODB` names the database) |
| `make eco` | The kit update on build copies of the kit files, then the kit-update ECO on the frozen routed database, to GDS |
| `make views` | Hand-off views of both levels under `build/views/`: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode and the pin order. From a clean checkout it first builds both levels' databases |
| `make signoff` | Both levels to GDS, the route ECO and the kit-update ECO included, both sign-off runs, and the project's scan shift simulation and four-state check of both levels' netlists, the four-state check of the RTL, row crossing proofs, floorplan check, cell census and ECO checks. The kit-update ECO runs in the background (log `build/eco/make.log`): it waits for the frozen level's sign-off to end, so that the router's 35 GB is never shared, and the frozen level's own checks then run beside it. `SIGNOFF_CORES` (8) sets the sign-off runs' cores |

The thread count is part of every flow stage's checksum. A later make
on the same build (`make views`, a check) must be given the build's
`NUM_CORES` (12 for every recorded run), or it rebuilds the stages.
`FLOW_CPUS` only pins the cores and may differ.

The test command is `make test`, which `.ci/run` calls.
