=====================================================
route-r8: frozen level with the lockup and clock fixes
=====================================================

``make signoff FLOW_CPUS=0-9 NUM_CORES=10`` was run in a clean clone of
commit f41c6b4, pinned to cores 0-9. It has the lockup latch placed
beside its launching flop (commit 8463f01) and a route ECO whose slew
repair leaves clock nets to the tree (commit f41c6b4). The frozen
stages ran to GDS in 6 hours 25 minutes. The kit-update ECO stage had
started its router when the run was stopped by hand, because it could
not finish in the working day. The frozen level's sign-off was then run
by hand on the same build (``signoff run signoff/pssch.toml --out
build/signoff/pssch_hand``, cores 0-14), so this is not yet the single
``make signoff`` that the release needs.

1. Stages
=========

The detailed router waited 40 minutes for the router lock of run
eco-r2. Its figures by stage are given below.

=============================== ================================================
Stage                           Result
=============================== ================================================
Global route (flow's estimate)  core_clk -37.9 ps, TNS -227.4 ps at SS; hold
                                +4.8 ps at FF; 1,331 hold buffers (1.6% of
                                83,966 cells)
First detailed route            0 violations after 6 iterations, 2 h 3 min
Route ECO, start (extracted)    -24.0 ps, TNS -88.0 ps; hold -6.5 ps; slew up
                                to 361 ps on logic nets, no clock net
Route ECO, after repair (est.)  +10.1 ps; hold +5.0 ps; 147 cells new or changed
Route ECO, router               0 violations, about 1 h 10 min
=============================== ================================================

2. Sign-off of the frozen level
===============================

Every check passed but two, and the record stayed open. The tool's
lines for the two, and for routing and DRC::

   FAIL  slack        45 of 46 items passed, 458 s
           fail pending/*: nothing fails under the pending row pssch:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 1353 s
           fail pending/*: nothing fails under the pending row pssch:clocks: remove the row
   PASS  routing      6 of 6 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 1495 s

The slack and clocks checks failed only on the pending rows of
run route-r7's lockup-latch misses, which the clone's pending file
still held, so both fixes are shown by sign-off. The rows were removed
after this run. Routing, DRC, LVS, electrical, crossings, equivalence,
gate simulation and the bench passed.

Static IR drop passed with the supplies fed at the 558 M8 crossing
points of each net. The run ended::

   OPEN  record       14 of 17 items passed, 0 s
   figures: ... cell_area_um2=11800 wire_length_um=5.945e+05 power_mw=57.185
            period_ns=0.909 setup_slack_ns=0.005925 hold_slack_ns=0.00255 ...
   SIGNOFF FAIL pssch (not signed off): 25 passed; failed: slack, clocks; open: record

The table below compares it with run route-r7.

=========================== ============ ============
Figure                      route-r7     route-r8
=========================== ============ ============
Setup slack, worst corner   +3.6 ps      +5.9 ps
Hold slack, worst corner    -16.3 ps     +2.6 ps
Lockup latch clock slew     176.2 ps     passes
Cell area                   11,789 um2   11,800 um2
Power                       57.1 mW      57.2 mW
Routing and DRC markers     0 and 0      0 and 0
=========================== ============ ============

The record check stays open until ``--record`` follows a whole
``make signoff``.

3. Not run
==========

The kit-update ECO stage, the ECO level's sign-off, the scan shift
simulation, the four-state check, the row crossing proofs, the
floorplan check, the cell census of the final database and the ECO
checks were not run on this build. ``--record`` was not run, so the
record row stays pending.
