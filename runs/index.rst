===========
Run records
===========

Each row is a run that decided something. Timing is setup at SS
(0.63 V, 100 C) with 5% OCV, 10% on the SRAM macros and the
specification's uncertainties. Before the clock tree, clocks are ideal
and no hold figure exists. Area is the standard-cell area without taps,
from the placed database, and for the routed runs the sign-off's cell
area of the final database. Routed figures are the sign-off command's.

RTL freeze is proposed at commit 0d9b68b, the RTL of runs route-r4 and
route-r5. Later runs change the flow only, unless a report, a review
finding or a failing test calls for an RTL change.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core / fe (ps)
     - TNS core (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `place-r1 <place-r1.rst>`_
     - 7345afe
     - Detailed placement
     - -39.6 / +533.8
     - -620
     - not run (no tree)
     - not routed (placer's congestion 1.02)
     - not run
     - 11,367
   * - `place-r2 <place-r2.rst>`_
     - 3220423
     - Detailed placement
     - -4.3 / +548.7
     - -31.5
     - not run (no tree)
     - not routed
     - not run
     - 10,917
   * - `cts-r1 <cts-r1.rst>`_
     - 3220423
     - Global route (hold repair stopped by hand)
     - -88.9 / n/a
     - -1,692
     - 15,275 hold buffers after the tree
     - 0
     - not run
     - not measured
   * - `route-r1 <route-r1.rst>`_
     - 3220423
     - GDS and sign-off run (probe, no repair after global route)
     - -169 / met
     - -12,300
     - -59 (func), -92 (shift)
     - 0
     - 0
     - 12,732
   * - `route-r2 <route-r2.rst>`_
     - 3220423
     - GDS and whole sign-off run (SIGNOFF OPEN)
     - -30.5 / met
     - -366
     - -37.6 (``scan_in`` paths)
     - 0
     - 0
     - 13,145
   * - `route-r3 <route-r3.rst>`_
     - f4375cd
     - ``make signoff`` from a clean checkout: GDS and whole sign-off run
       (SIGNOFF FAIL: a stale pending row and the record)
     - -23.5 / met
     - -509
     - +8.7 (func), -56.1 (shift removal)
     - 0
     - 0
     - 13,128
   * - `route-r4 <route-r4.rst>`_
     - e5b9c6f
     - ``make signoff`` from a clean checkout with the fixes of route-r2
       (SIGNOFF FAIL: two stale pending rows and the record)
     - -28.9 / met
     - -611
     - -0.96 (one input path)
     - 0
     - 0
     - 13,135
   * - `route-r5 <route-r5.rst>`_
     - b3744e8
     - Route stage with the route ECO; cut off during fill and sign-off
       when its machine was replaced (no verdict, databases lost)
     - +4.69 / not read (flow's own extraction, not sign-off's)
     - 0 (flow's)
     - +6.02 (flow's)
     - not recorded (stages to global route those of route-r4)
     - 0 (router, after the second pass)
     - not measured
   * - `cts-r2 <cts-r2.rst>`_
     - 154e5a8
     - Tree and global route with chains by leaf, a 5 ps hold margin,
       delay cells and SRAM clock advance; 1,327 hold buffers (1.6%)
       against 21,342
     - -34.9 / met (global route)
     - -228 (global route)
     - +5.0 (global route, FF)
     - 0
     - not routed
     - not measured
   * - `route-r6 <route-r6.rst>`_
     - 01c606f
     - ``make signoff`` from a clean checkout with the route ECO (SIGNOFF
       FAIL: routing, DRC and LVS from patches dropped by extraction, two
       stale pending rows, the record)
     - +4.7 / met
     - 0
     - +5.7 (FF)
     - 0
     - 37,777 (patches missing)
     - 13,137
   * - `route-r7 <route-r7.rst>`_
     - 0c4e47d
     - ``make signoff`` from a clean checkout with the hold fixes and the
       patch fix; ECO stopped at its router, frozen sign-off run by hand
       (SIGNOFF FAIL: lockup-latch clock slew and hold, stale row, record)
     - +3.6 / met
     - 0
     - -16.3 (FF, one shift pair)
     - 0
     - 0
     - 11,789
   * - `route-r8 <route-r8.rst>`_
     - f41c6b4
     - ``make signoff`` from a clean checkout, stopped in the kit-update
       ECO's router; frozen sign-off run by hand: routing, DRC, LVS, IR,
       electrical and timing pass, slack and clocks fail only on their
       stale pending rows
     - +5.9 / met
     - 0
     - +2.6
     - 0
     - 0
     - 11,800
   * - `route-r9 <route-r9.rst>`_
     - a840d69, 100e2d1
     - ``make signoff`` from a clean checkout on an empty machine: every
       frozen stage in 2 h 16 min; the make's frozen sign-off SIGNOFF OPEN
       (record only); with the pending row removed, ``--record`` run on the
       same build: SIGNOFF PASS pssch
     - +5.9 / met
     - 0
     - +2.6
     - 0
     - 0
     - 11,800
   * - `eco-r3 <eco-r3.rst>`_
     - 100e2d1, 24cedd0
     - Kit-update ECO of route-r9: setup -8.3 to +6.6 ps (SS, estimated),
       168 cells (0.20%); incremental router stopped three times on
       DRT-1231; the whole block routed on its guides: 0 violations, but
       -27.9 ps and 32 slew pins (ECO's extraction)
     - -8.3 before repair, -27.9 after the full route
     - -45.7 before, -499.5 after the full route
     - +3.3 (FF, after the full route)
     - 0 (router)
     - 0 (sign-off); SIGNOFF FAIL on slack, electrical, frozen, clocks
     - 11,803
   * - `eco-r1 <eco-r1.rst>`_
     - c821f23
     - Kit-update ECO up to repair on route-r6's routed database (no
       legalization or routing): 283 cells changed (0.27%), no banned cell
     - -11.3 before, +10.0 after repair (flow's extraction, estimated
       after)
     - -124 before, 0 after
     - +5.9 (FF, after)
     - not routed
     - not run
     - not measured
   * - `function-r4 <function-r4.rst>`_
     - 26ed437
     - ``make prove``: the surviving row crossing mutant is equivalent, by
       k-induction on the crossing, history and resets
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-r2 <eco-r2.rst>`_
     - f41c6b4
     - ``make eco`` on route-r7's routed database, stopped by hand in the
       router (a DRT-1231 retry restarted it after 2 hours): 381 cells
       changed (0.45%), no banned cell
     - -13.5 before, +2.1 after repair (flow's extraction, estimated
       after)
     - -151 before, 0 after
     - +5.0 (FF, after)
     - not finished
     - not run
     - not measured
   * - `views-r1 <views-r1.rst>`_
     - c821f23
     - ``make views-pssch`` on route-r6's final database: every view of the
       frozen level in 12 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `views-r2 <views-r2.rst>`_
     - 92785da
     - Frozen-level views of route-r7's final database (patches in, routing,
       DRC and LVS clean): every view in 13 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `cts-r3 <cts-r3.rst>`_
     - 0c4e47d and trials
     - Global route with a 20 ps setup margin (taken), and with a launch
       credit in the branch balancing (not taken)
     - -37.3 (margin), -34.2 (both) / met (global route)
     - -226, -246 (global route)
     - +4.7 (global route, FF)
     - 0
     - not routed
     - not measured
   * - `function-r1 <function-r1.rst>`_
     - a6adcb1, 7e354a9
     - Bench and mutants on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `function-r2 <function-r2.rst>`_
     - 0d9b68b
     - Bench, coverage and mutants on the changed insert
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `function-r3 <function-r3.rst>`_
     - c8c5324
     - Bench with the whole-cost run ``test=workload_tail`` (1,682 cycles)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-r1 <release-r1.rst>`_
     - ec7b41c to 0a9173a
     - ``make signoff`` from a clean checkout: both levels to GDS, the
       kit-update ECO, both sign-off runs (SIGNOFF PASS pssch; SIGNOFF
       OPEN pssch_eco on its record row, then PASS with --record)
     - +5.9 (frozen), +3.5 (ECO) / met
     - 0
     - +2.6 (frozen, SS), +4.7 (ECO, FF)
     - 0
     - 0
     - 11,800 (frozen), 11,805 (ECO)
   * - `synth-h1 <synth-h1.rst>`_
     - 9e3d98d
     - Synthesis with the hierarchy kept, cells of each unit: 79,874
       standard cells (77,536 flat), lane datapath 20,558 (25.7%)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not placed (10,265 at synthesis)
   * - `cts-r4 <cts-r4.rst>`_
     - c797675, 746244e and a trial
     - SRAM clock gates in the tree (ICGx5, 54 ps at the SRAM pins);
       stopped by the route gate at global route on the input queue
     - -34.4 (tree), -52.4 (global route) / met
     - -185 (tree), -544 (global route)
     - +5.0 (tree, FF)
     - 0 (global route)
     - not routed
     - not measured
   * - `power-a1 <power-a1.rst>`_
     - 1823a90 (database), 9e3d98d (gate activity)
     - Workload power of release 1.0 by part and by macro, and the
       enable duty of every clock gate in the workload
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a (workload power 57.18 mW, 44.72 mW in the macros)
   * - `cts-r5 <cts-r5.rst>`_
     - 8634b74
     - Tree with scan flops sized by the repair; global route passes the
       route gate
     - -16.8 (tree), -33.5 (global route) / met
     - -52 (tree)
     - +5.0 (tree, FF)
     - 0 (global route)
     - not routed at the tree stage
     - not measured
   * - `cts-r6 <cts-r6.rst>`_
     - 0c208f3
     - ``scan_out`` through an AND with the scan enable; the four-state
       check of the tree's netlist passes
     - -16.7 (tree) / met
     - n/a
     - n/a
     - not routed
     - not routed
     - not measured
   * - `route-r10 <route-r10.rst>`_
     - 8634b74
     - Final database of release 1.1 before the ``scan_out`` change;
       setup missed on the input queue; workload power 34.60 mW
     - -50.8 (end of the route ECO) / met
     - -157 (end of the route ECO)
     - +3.5 (end of the route ECO)
     - 0
     - 0 (detailed router)
     - not read (workload power 34.60 mW)
   * - `cts-r7 <cts-r7.rst>`_
     - cf07aca
     - Global route (trial): start distances kept in the tracker's table,
       outline fixed
     - >= 0 / >= 0 (-1.9 at the tree)
     - 0.0
     - +5.0
     - 0
     - n/a
     - 11,694 (placed)
   * - `function-r5 <function-r5.rst>`_
     - 3779487
     - Bench: seven port faults, each case failing on d9d4637 and passing;
       latency figure over every beat, 10 cycles
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-r2 <release-r2.rst>`_
     - 0f26dfe
     - ``make signoff`` of the release 1.1 RTL: frozen level to GDS and
       sign-off (FAIL on one setup endpoint, one clock pin's slew and the
       scan_out port buffers)
     - -24.8 / met
     - -24.8
     - +4.5
     - 0
     - 0
     - 12,630
   * - `function-r6 <function-r6.rst>`_
     - 80e7c84
     - Bench: write_during_answer catches the tick_settling mutant;
       mutants 30 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release-r3 <release-r3.rst>`_
     - 24aa31b
     - ``make signoff`` of the release 1.1 RTL with the new route ECO:
       frozen level OPEN on the latency goal and the record only
     - +10.4 / met
     - 0
     - +1.2
     - 0
     - 0
     - 12,640
   * - `release-r3 <release-r3.rst>`_, ECO level
     - 069d3fd
     - ``make eco`` on release-r3's build: ECO level FAIL on the frozen
       clock tree (a clock sink buffer), OPEN otherwise
     - +1.6 / met
     - 0
     - +3.8
     - 0
     - 0
     - 12,645
   * - `release-r3 <release-r3.rst>`_, ECO level
     - 8493fd8
     - ``make eco`` on release-r3's build, no clock buffer: ECO level
       OPEN on the latency goal only, figures recorded
     - +7.8 / met
     - 0
     - +3.5
     - 0
     - 0
     - 12,644
   * - `function-r7 <function-r7.rst>`_
     - c3e8849
     - Bench: subframes_back_to_back catches the inverted clearing of the
       sample hold; mutants 30 of 30 and 20 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
