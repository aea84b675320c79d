===================================================================
route-r9: one make signoff from a clean checkout, the frozen level
===================================================================

``make signoff FLOW_CPUS=0-11 NUM_CORES=12`` was started in a clean
clone of commit a840d69 on a machine with an empty build folder, pinned
to cores 0-11 (``taskset -c 0-11``). It ran every frozen stage from
synthesis to GDS in 2 hours 16 minutes. When the frozen final database
was written, that make was stopped, the clone was brought to commit
100e2d1 (``git pull``), and ``make signoff`` was started again with the
same thread count (``taskset -c 0-13``). Between the two commits only
the Makefile's ``signoff`` recipe, which now runs the kit-update ECO in
the background, and the README changed: the stage checksums held, so no
frozen stage ran again. The second make ran the frozen level's sign-off
and then the kit-update ECO beside the frozen level's own checks. The
ECO's router stopped three times on DRT-1231, and the make was stopped
by hand while the ECO's router ran its fourth attempt, after the frozen
level's sign-off and its own checks had ended. The ECO's run, its fix
and its second start are in ``runs/eco-r3.rst``.

The layout picture is ``runs/route-r9/layout.png`` (standard cells by
unit, SRAM macros as outlines).

1. Stages
=========

============================ ========== ===============================================
Stage                        Time       Result
============================ ========== ===============================================
Synthesis                    2 min 39 s 77,263 cells (sign-off's count)
Floorplan                    1 min
Global placement             5 min
Placement repair, detailed   4 min
Clock tree and its repair    16 min
Global route and its repair  16 min     core_clk -37.9 ps, TNS -227.4 ps at SS (flow's
                                        estimate); hold +4.8 ps at FF; 138 hold buffers
                                        added there
Detailed route               52 min     0 violations after 7 iterations, 35.3 GB peak
Route ECO                    32 min     start (extracted): -24.0 ps, TNS -88.0 ps, hold
                                        -6.5 ps, slew up to 361 ps; end (extracted):
                                        +5.9 ps, hold +4.4 ps; 147 cells new or changed;
                                        router 0 violations
Fill, final report, GDS      4 min
============================ ========== ===============================================

The first detailed route took 52 minutes here against 2 hours 3
minutes in run route-r8, which ran on 10 threads beside another build's
router and ECO. The global-route figures, the route ECO's figures and
the sign-off figures below equal run route-r8's to the last digit.

2. Sign-off of the frozen level
===============================

The frozen level's sign-off, run by ``make signoff`` on this build,
ended::

   SIGNOFF OPEN pssch (not signed off): 27 passed; open: record;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check passed but the record, which stood on its pending row:
``runs/signoff.csv`` still held run route-r4's figures, and the run's
cell area (11,800 against 13,135 um2) and setup slack (+5.9 against
-28.9 ps) lie outside 2% of them. The new figure
``bench_combine_total_cycles`` was not in the file. ``lock`` was not
applicable because the clean clone has no locked copy beside it to
compare with.

================================= ==================================
Figure                            route-r9
================================= ==================================
Setup slack, worst (func, SS)     +5.9 ps
Hold slack, worst (SS, both modes) +2.6 ps
Shift setup at SS                 +703.3 ps
Clock skew / port-register spread 75.5 ps / 33.0 ps
Clock-pin slew (TT)               41.1 ps
Placed cells                      84,028
Cell area                         11,800 um2 (56.4% of the core with
                                  the macros)
Power (workload at 909 ps)        57.2 mW, of which macros 44.7 mW
Static IR drop                    1.10% (7.7 mV)
Wire                              594,502 um, 874,225 vias
Routing and DRC markers           0 and 0 (DRC on 114 of 570 windows)
Mutants                           29 of 30, control 19 of 20
================================= ==================================

The two surviving mutants are those listed in the README:
``u_ctrl.tick_settling`` stuck at 1 (run function-r1) and
``u_row_cdc.out_valid`` stuck at 1 (run function-r2).

3. The project's own checks
===========================

On the same build, ``make signoff`` ran::

   XCHECK PASS: no control output unknown in 600 cycles after reset
   PASS xcheck_lost_reset: the four-state check failed as expected
   PASS strong_prove ... PASS pulse_prove, PASS equiv_control: failed
   as expected, PASS pulse_control: failed as expected, PASS miter_prove
   SCAN SHIFT PASS 8 chains, 12079 flops
   PASS scan_broken_chain
   Core 285.88 x 178.47 um, utilization 56.4% (cells 11972 um2, macros 16790 um2)
   Cells by Vt: SLVT 8584, LVT 27416, RVT 53954, SLVT share 9.5%
   Floorplan check: pass

The cell census of the final database (``make cell-census``):

======================= ========= =======
Class                   Cells     Share
======================= ========= =======
Logic                   59,596    70.9%
Registers (with latch)  12,084    14.4%
Clock tree              3,492     4.2%
Hold buffers            1,391     1.7%
Other repair buffers    7,458     8.9%
Tie                     7         0.0%
Standard cells          84,028
======================= ========= =======

Of the 1,391 hold buffers, 611 feed scan inputs, 452 sit between input
ports and logic, 295 feed logic inputs, 21 sit between input ports and
register data, and 12 feed register data. All but 3 are the kit's
HB4xp67 delay cell.

4. Record and sign-off of the frozen level
==========================================

With the make stopped, the pending row of the record was removed (the
clone's ``signoff/pending`` emptied) and the frozen level's sign-off was
run again on the same build with ``--record``, holding the router lock
(``flock /tmp/pssch-droute.lock signoff run signoff/pssch.toml -j 12
--record --out build/signoff/pssch_record``). It wrote the figures to
``runs/signoff.csv`` and ended::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pssch: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the make's own sign-off run above to the
last digit. This is the frozen level's first SIGNOFF PASS. The record
check compares nothing in a run that writes the file; the next run of
the frozen level without ``--record`` compares against these figures.
The ``lock`` check was not applicable in the clean clone, which has no
locked copy beside it to compare with.

5. Sign-off against the renewed record
======================================

With ``runs/signoff.csv`` and the empty ``signoff/pending`` committed
(commit 2cdaa56), the frozen level's sign-off was run once more on the
same build without ``--record`` (``signoff run signoff/pssch.toml -j 7
--out build/signoff/pssch_compare``), beside the ECO level's sign-off.
It compared the figures with the record and ended::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pssch: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ``--release`` bars were not applied at this level, because release
1.0 covers both levels and the ECO level has not passed.
