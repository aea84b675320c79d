==========================================================================
release-r1: one make signoff from a clean checkout, both levels and the ECO
==========================================================================

``make signoff FLOW_CPUS=0-11 NUM_CORES=12`` was started at 06:19 in a
clean clone of commit ec7b41c on a new machine with an empty build
folder (``taskset -c 0-13``). While the frozen stages ran, the clone
was brought to commit 0a9173a (``git pull``). The commits in between
change the ECO script (a loop of routed repair rounds, af5fcd0), the
pending list (the ECO level's record row, 5e420ae) and the views'
makefile (0a9173a). None of them is an input of a frozen stage, and the
ECO stage read the new script when it started at 08:56. The same make
then ran both sign-off runs and every project check.

The layout picture of the ECO database is ``runs/release-r1/layout.png``
(standard cells by unit, SRAM macros as outlines).

1. Frozen level
===============

The frozen stages took 2 hours 16 minutes, synthesis to GDS, as in
run route-r9. Every stage database has the same SHA-1 as route-r9's at
the same thread count, and the figures below equal route-r9's to the
last digit.

============================ ========== ===============================================
Stage                        Ended      Result
============================ ========== ===============================================
Synthesis                    06:20      77,263 cells
Floorplan, global placement  06:28
Placement repair, detailed   06:32
Clock tree and its repair    06:47
Global route and its repair  07:04      138 hold buffers added there
Detailed route, route ECO    08:31      0 violations; route ECO -24.0 to +5.9 ps
Fill, final report, GDS      08:35
============================ ========== ===============================================

The make's own sign-off of the frozen level ended::

   SIGNOFF PASS pssch: 28 passed; not applicable: lock, frozen, antenna,
   rebuilt, levels, faults

This is the first make signoff whose own frozen sign-off passes
outright. Run route-r9's ended OPEN on a stale record row.

The project's checks in the same make:

=============================== ====================================================
Check                           Result
=============================== ====================================================
Four-state check                ``XCHECK PASS``, and its failing case failed as
                                expected
Row crossing proofs             7 proofs and the miter pass, both control runs fail
                                as expected
Scan shift simulation           ``SCAN SHIFT PASS 8 chains, 12079 flops``
Scan broken-chain case          FAILED in the make, then passed when run again
                                (below)
Floorplan check                 pass, utilization 56.4%, SLVT share 9.5%
Cell census                     84,028 cells, 1,391 hold buffers (1.7%)
=============================== ====================================================

The broken-chain case failed for a cause outside the design. While
the make waited for the ECO, ``make views-pssch NUM_CORES=2`` was
started in the same build. The thread count is part of every stage's
checksum, so that make began to rebuild the frozen stages from
synthesis. The make signoff's own ``scan-sim-cases`` then saw the
changed checksums and rebuilt the same stages at 12 threads. The two
wrote the same global placement log, and the make signoff's copy
stopped (``mv: cannot stat ... 3_3_place_gp.tmp.log``), which failed the
case. The views make was stopped. Both rebuilds had given the same
SHA-1 as the first run for every stage up to global placement
(``94bb7d37...`` at 2 and at 12 threads). ``make place NUM_CORES=12``
then rebuilt detailed placement with the same SHA-1 (``e46f39df...``),
which made every later checksum match again. The final database was
not rewritten (08:35). ``make -f flow/flow.mk scan-sim-cases
NUM_CORES=12`` then ended ``PASS scan_broken_chain`` with no stage
rebuilt. The make signoff itself exited with an error because of this
case.

2. Kit-update ECO
=================

The ECO stage started at 08:56, once the frozen sign-off had released
the router lock, and wrote the ECO database at 10:30 (1 hour 34
minutes). Its own extraction, with the updated RC and extraction rules,
gave these figures (slew counted against 300 ps, the Liberty limit
less 20 ps)::

   ECO figures               SS setup WNS  SS TNS   hold SS   hold FF  slew SS/FF
   before repair, extracted      -8.32      -45.71    9.29      3.33     12 / 47
   after repair, estimated       +6.57        0.00    9.29      5.03      1 / 0
   after route 1, extracted      -7.74      -19.66    9.60      3.55      2 / 16
   after routed repair 1, est.   +3.67        0.00    9.60      5.01      0 / 0
   after route 2, extracted      +3.50        0.00    9.59      4.70      0 / 0

No banned cell was in the frozen design (the frozen flow already bars
every ``*xp*`` cell). The first repair split three slow nets: one by a
copy of its buffer, two flop-driven nets by a BUFx4 of the flop's Vt
on the far loads (commit 09e9749). No register was copied. The full
route of the block on its guides took 50 minutes with no DRT-1231 and
0 violations. The first routed round repaired with 72 Vt swaps, 11 resizes and 16
hold buffers, and its route of the changed nets took 23 minutes. The
extraction after that route met every condition of the loop, so no
second round ran.

The ECO's changes against the frozen design, from its change list:

=============================== ======
Kind                            Cells
=============================== ======
Vt swaps                        197
Resized (other drive)           32
Added hold buffers (HB4xp67)    32
Added slew buffers (BUFx4, SL)  2
Added buffer copy (BUFx24, L)   1
Removed                         0
Total changed                   264 of 84,028 (0.31%, limit 12%)
=============================== ======

3. Sign-off of the ECO level
============================

The make's own ECO sign-off ended::

   OPEN  record  runs/signoff.csv has no row for pssch_eco: run once
         with --record, and commit it
   SIGNOFF OPEN pssch_eco (not signed off): 28 passed; open: record;
   not applicable: lock, antenna, rebuilt, levels, faults

Every check passed but the record, which stood on its pending row, as
planned for the first run of a new level. Its figures, beside the frozen
level's of the same make:

=================================== ============ ============
Figure                              pssch        pssch_eco
=================================== ============ ============
Setup at SS (func)                  +5.9 ps      +3.5 ps
Hold at SS / TT / FF                +2.6 / +7.8  +6.7 / +9.8
                                    / +4.4 ps    / +4.7 ps
Shift setup at SS                   +703.3 ps    +700.3 ps
Port-register spread                33.0 ps      32.3 ps
Clock-pin slew at TT                41.1 ps      41.7 ps
Static IR drop                      1.10%        1.10%
Cell area                           11,800 um2   11,805 um2
Placed standard cells               84,028       84,063
Power on the workload               57.18 mW     57.41 mW
Leakage                             1.206 mW     1.209 mW
Wire length                         594,502 um   594,664 um
DRC, routing violations             0, 0         0, 0
Frozen items                        n/a          6 of 6
=================================== ============ ============

The frozen items passed (outline, pins, pin order, ports, logic and
clock tree). sign-off counts 35 cells added, 229 resized, 15 moved
and 39,261 nets rerouted, since the whole block was routed again on its
guides.

The project's ECO checks in the same make all passed:

* don't-use audit, frozen netlist: 84,036 instances, no banned
  instance; ``*xp*`` 1,388 and ``*x1p*`` 2, counted and allowed;
* don't-use audit, ECO netlist: 84,071 instances, no banned instance;
  ``*xp*`` 1,420 and ``*x1p*`` 2;
* frozen layout check: 8 macros and 112,950 supply shapes equal in both
  databases;
* ECO share: 264 of 84,028, 0.31% within 12%;
* the five failing cases (banned XOR, cut grid strap, moved macro,
  share report missing, share over the limit) each failed as expected.

The floorplan check was also run by hand on the ECO database
(``make -f flow/flow.mk check-floorplan CHECK_ODB=build/eco/eco.odb
NUM_CORES=12``): pass, utilization 56.4%, SLVT share 9.8%.

4. Views
========

``make views-pssch`` and ``make views-pssch_eco`` (the two parts of
``make views``) were run on this build with ``NUM_CORES=12``, each in
about 6 minutes with one corner a session. The two levels' LEF
abstracts are equal, and so are their pin lists but for the name of
the database in the header. The clock-to-output arc of
``report_tdata[0]`` (first value of ``cell_rise``)::

   model    frozen     ECO
   slow     555.3 ps   576.1 ps
   typical  410.9 ps   426.7 ps
   fast     325.9 ps   338.6 ps

The frozen level's values equal run views-r3's.

5. Record and release runs
==========================

The pending row of the ECO level's record was removed, and these runs
were made from the project checkout, with its ``build`` folder linked to
this build:

``signoff run signoff/pssch.toml --release``::

   SIGNOFF PASS pssch: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

``signoff run signoff/pssch_eco.toml --record``::

   SIGNOFF PASS pssch_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The record run wrote the ECO level's 16 rows of ``runs/signoff.csv``.
Lock passed in both, since the checkout has the locked limits beside
it. Then, against the new record:

``signoff run signoff/pssch_eco.toml --release``::

   SIGNOFF PASS pssch_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
