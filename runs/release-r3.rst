=====================================================
release-r3: make signoff of the release 1.1 RTL
=====================================================

``make signoff FLOW_CPUS=0-11 NUM_CORES=12`` ran in a clean clone with
an empty build. The stages up to global route were built first by
``make grt`` at commit 199d015, and the clone was then brought to
commit 24aa31b before ``make signoff`` started. The commits between
change only the route stage's and the kit-update ECO's scripts
(``post_route.tcl``, the new ``eco_repair.tcl``, ``eco.tcl``) and the
documents, so the make reused the earlier stages, whose inputs were
unchanged. The RTL is that of main since commit 4061243, with the seven
port-fault mends of run function-r5 and the crossing-reset changes of
review findings DR-30 and DR-31.

The frozen level took 57 minutes to global route and 2 hours 5 minutes
in detailed routing and the route ECO (two rounds), and reached GDS
after 3 hours 7 minutes of flow time. Its sign-off took 33 minutes.
The ECO level of that make was stopped in its route, and the level was
built and signed off later on the same build (section 3).

.. image:: release-r3/layout.png

1. Route ECO
============

The route ECO of this run checks the hold buffers that its own repair
adds, buffers far clock sinks, and repairs a second time on extracted
parasitics when the first routed result still misses (specification,
section 11.5). The flow's own figures were::

   Route ECO, start, extracted                          worst slack max -58.40   min -8.62
   Route ECO, after repair, changed nets estimated      worst slack max 10.51    min 5.01
   Route ECO: hold buffer hold17939 HB4xp67_ASAP7_75t_R to HB3xp67_ASAP7_75t_R, setup slack 9.4 to 38.9 ps
   Route ECO, end, extracted                            worst slack max -2.94    min 3.88
   Route ECO, round 2 after repair, changed nets est.   worst slack max 11.20    min 5.04
   Route ECO, round 2 end, extracted                    worst slack max 10.41    min 5.04

The first round changed 190 cells and the second 11. No clock pin was
over the ECO's limit of 55 ps at SS, so no clock sink buffer was added.
One of the 138 hold buffers of the first round cost setup, and it was
made faster. The second round was needed: the first round's routed
result read -2.94 ps, against +10.51 ps estimated.

2. Frozen level
===============

Sign-off of the frozen level ended::

   SIGNOFF OPEN pssch (not signed off): 27 passed; open: goals, record; not applicable: frozen, antenna, rebuilt, levels, faults
   fail bench_combine_latency: 10 (at most 8)                [pending]
   record: 7 figures differ from release 1.0's rows          [pending]

Only the two rows of ``signoff/pending`` are open. Every check that run
release-r2 failed now passes.

The figures below are sign-off's.

================================== ============== ============== ==============
Figure                             release-r2     release-r3     Limit
================================== ============== ============== ==============
Setup WNS at SS                    -24.8 ps       +10.4 ps       >= 0
Setup WNS at FF                    n/a            +159.1 ps      >= 0
Hold WNS (SS, TT, FF)              +11.2, +10.0,  +5.3, +5.8,    >= 0
                                   +4.5 ps        +1.2 ps
Shift mode setup at SS             +661.8 ps      +713.9 ps      >= 0
Port registers from mean arrival   pass           29.5 ps (SS)   <= 45 ps
Clock-pin slew at TT               78.4 ps        45.0 ps        <= 60 ps
Signal slew, worst at SS           pass           306.7 ps       <= 320 ps
Port buffers                       8 missing      0 missing      0
Workload power                     34.82 mW       34.74 mW       <= 40 mW
Static IR drop                     0.86%          0.85% (6.0 mV) <= 3%
Die area                           53,116 um2     53,116 um2     52,600 to 53,120
Cells placed                       89,647         89,658         about 50,000
Synthesized cells                  82,192         82,430         n/a
Utilization after routing          58.0%          58.0%          n/a
Coverage, lines and branches       98.4%, 95.6%   99.2%, 96.9%   90%
Mutants                            29 of 30,      29 of 30,      26 of 30,
                                   19 of 20       20 of 20       14 of 20
Gate-level simulation              pass           pass (24 runs) pass
Routing, DRC, LVS                  pass           pass           pass
================================== ============== ============== ==============

Power by part, in the workload: macros 22.30 mW, clock 5.09 mW,
sequential 3.60 mW, combinational 3.75 mW, leakage 1.19 mW.

The worst setup path runs from a window write register to an input of
``u_sbuf3``, and the worst hold path at FF from ``crc_tdata[5]`` to the
tracker's CRC identifier register (+1.2 ps). The mutant that survived
is ``u_ctrl.tick_settling`` stuck at 1. The case that catches it came
after this run's commit (run function-r6), so the bench of this run
does not hold it.

The project's own checks of the frozen level in the same make all
passed::

   XCHECK PASS: no control output unknown in 600 cycles after reset      (RTL and final netlist)
   PASS xcheck_lost_reset, PASS xcheck_netlist_core_reset                 (failing cases fail)
   make prove: every proof passes (miter_prove included), every control run fails as expected
   SCAN SHIFT PASS 8 chains, 13093 flops; PASS scan_broken_chain
   Floorplan check: pass

The cell census of the final database counts 63,329 logic cells, 13,098
registers, 3,798 clock-tree cells, 1,605 hold buffers (1.8%) and 7,821
other repair buffers, 89,658 standard cells in all. Of the hold
buffers, 692 feed scan inputs, 534 sit behind input ports and 335 feed
other logic.

3. Kit-update ECO level
=======================

The ECO level was first started from this frozen database once the
frozen sign-off had ended. Its repair on the frozen database under the
update's RC read, from the ECO's own figures::

   ECO figures, before repair, extracted        slow: setup -24.12 ps, hold 16.73 ps, 57 slew pins;  fast: hold 2.07 ps
   ECO figures, after repair, changed nets est. slow: setup 10.13 ps, hold 16.73 ps, 0 slew pins;   fast: hold 5.01 ps
   ECO: 10 added, 0 removed, 186 resized of 89658 standard cells, 0.22% changed (limit 12%)

That make was stopped 55 minutes into its full route, to leave time for
the frozen level's record run. The level was then built twice more on
the same build, each time by ``make eco FLOW_CPUS=0-11 NUM_CORES=12``
from the frozen routed database. The commits in between change the
bench (the case ``write_during_answer`` of run function-r6), documents,
records and ``eco/eco.tcl``, and no input of a frozen stage, so the
frozen stages were not rebuilt.

3.1 First complete ECO: the frozen clock tree changed
-----------------------------------------------------

At commit 069d3fd the make took 1 hour 48 minutes. The full route on
the guides took 57 minutes, and the first routed result still had
three clock pins of the ``llr_in`` pin registers over the ECO's clock
limit of 55 ps at SS::

   ECO figures, after route 1, extracted        slow: setup 0.69 ps;  fast: hold 3.64 ps
   Route ECO: clock pin u_comb.u_input.pin_last$_DFF_P_/CLK at 56.5 ps of slew
   Route ECO: clock_sink_buffer_018075 (BUFx4_ASAP7_75t_L) at (82.3, 159.0) drives 3 sinks of clknet_4_8__leaf_u_comb.u_input.pin_clock
   ECO figures, after route 2, extracted        slow: setup 1.56 ps;  fast: hold 4.61 ps
   ECO: 29 added, 0 removed, 232 resized of 89658 standard cells, 0.29% changed (limit 12%)

Its sign-off failed on the frozen table alone::

   FAIL  frozen       5 of 6 items passed, 396 s
         fail clock_tree: 4 changes: clock_sink_buffer_018075 (added), u_comb.u_input.pin_last$_DFF_P_ (was on clkbuf_4_8__f_u_comb.u_input.pin_clock.Y, is on clock_sink_buffer_018075.Y), ...
   SIGNOFF FAIL pssch_eco (not signed off): 27 passed; failed: frozen; open: goals, record

The ECO level's frozen table holds the clock tree as signed off, and
the clock sink buffer that commit 8d208f4 gave both ECOs breaks that.
The buffer was not needed for sign-off either: sign-off's limit is
60 ps at TT, and without the buffer the same pin read 51.0 ps at TT in
the sign-off of section 3.2. Commit 8493fd8
therefore takes the buffer out of the kit-update ECO, which now only
lists clock pins above 55 ps at SS. The route ECO of the frozen flow
keeps it, since its clock tree is not frozen. The other figures of this
sign-off were close to those below (setup +1.6 ps at SS, hold +3.8 ps
at FF in shift mode, 45.5 ps of clock-pin slew at TT).

3.2 Second complete ECO
-----------------------

At commit 8493fd8 the make took 1 hour 51 minutes, with the same repair
and first route as above::

   ECO figures, after route 1, extracted        slow: setup 0.69 ps;  fast: hold 3.64 ps
   ECO: routed 1, slew, clock pin u_comb.u_input.pin_last$_DFF_P_/CLK at 56.5 ps of slew
   ECO: routed 1, slew, clock pin u_comb.u_input.pin_user[11]$_DFF_P_/CLK at 56.5 ps of slew
   ECO: routed 1, slew, clock pin u_comb.u_input.pin_user[8]$_DFF_P_/CLK at 55.9 ps of slew
   ECO figures, after routed repair 1, changed nets estimated   slow: setup 10.07 ps;  fast: hold 5.01 ps
   ECO figures, after route 2, extracted        slow: setup 7.81 ps, hold 17.02 ps;  fast: hold 4.63 ps
   ECO: 27 added, 0 removed, 227 resized of 89658 standard cells, 0.28% changed (limit 12%)

.. image:: release-r3/eco_layout.png

Its sign-off, run with ``--record`` once the level's record row had
been taken out of ``signoff/pending``, ended::

   SIGNOFF OPEN pssch_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
   fail bench_combine_latency: 10 (at most 8)                [pending]

So the latency goal is the one item open at this level too, and the
frozen table passes. The figures below are sign-off's.

================================== ================ ================ ==============
Figure                             Frozen level     ECO level        Limit
================================== ================ ================ ==============
Setup WNS at SS                    +10.4 ps         +7.8 ps          >= 0
Hold WNS (SS, TT, FF)              +5.3, +5.8,      +12.5, +8.6,     >= 0
                                   +1.2 ps          +3.5 ps (shift)
Shift mode setup at SS             +713.9 ps        +705.3 ps        >= 0
Port registers from mean arrival   29.5 ps (SS)     30.2 ps (SS)     <= 45 ps
Clock-pin slew at TT               45.0 ps          51.0 ps          <= 60 ps
Signal slew, worst at SS           306.7 ps         293.4 ps         <= 320 ps
Workload power                     34.74 mW         34.97 mW         <= 40 mW
Static IR drop                     0.85% (6.0 mV)   0.86% (6.0 mV)   <= 3%
Cells placed                       89,658           89,685           about 50,000
Cells changed by the ECO           n/a              27 added, 227    <= 12%
                                                    resized (0.28%)
Coverage, lines and branches       99.2%, 96.9%     99.2%, 96.9%     90%
Mutants                            29 of 30,        30 of 30,        26 of 30,
                                   20 of 20         20 of 20         14 of 20
Routing, DRC, LVS, gate simulation pass             pass             pass
================================== ================ ================ ==============

The ECO level's hold at FF is +5.0 ps in functional mode and +3.5 ps in
shift mode. Its sign-off ran at commit 8493fd8 and so holds the bench
case ``write_during_answer``, which catches the mutant that the frozen
level's draw left. The clock-pin slew rose from 45.0 to 51.0 ps at TT on
the same pin, ``u_comb.u_input.pin_last``, under the update's RC. The
ECO's own 56.5 ps at SS is 1.11 times that, not the 1.05 that the route
ECO's limit of 55 ps assumes, and the pin stays under sign-off's limit.

The project's own checks of the ECO level, run on the same build after
the make, all passed::

   Don't-use audit of build/flow/final.v: pass, no banned or barred instance
   Don't-use audit of build/eco/eco.v: pass, no banned or barred instance
   Frozen layout check: pass (8 macros and 112950 supply shapes)
   ECO share: pass, 0.28% within 12%
   eco-check-cases: every case fails its check as expected
   SCAN SHIFT PASS 8 chains, 13093 flops; PASS scan_broken_chain          (ECO netlist)
   XCHECK PASS: no control output unknown in 600 cycles after reset      (ECO netlist)
   PASS xcheck_netlist_core_reset
   Floorplan check: pass (utilization 58.0%, SLVT share 7.5%)

The cell census of the ECO database counts 89,685 standard cells, of
which 1,632 are hold buffers (1.8%), the frozen level's 1,605 and 27 new
ones. These checks ran by hand in the order of ``make signoff``, not in
one make, because the make's frozen half had already run.

4. Record
=========

With the frozen level's record row taken out of ``signoff/pending``,
``signoff run signoff/pssch.toml --record`` on the same build ended::

   SIGNOFF OPEN pssch (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the frozen level's rows of ``runs/signoff.csv``. Nine of them
moved from release 1.0's, for example power 57.18 to 34.74 mW, the
latency 8 to 10 cycles, synthesized cells 77,263 to 82,430 and setup
slack +5.9 to +10.4 ps.

With the ECO level's record row taken out of ``signoff/pending``, its
sign-off of section 3.2 ran with ``--record`` and wrote the level's rows
of ``runs/signoff.csv``. Nine of them moved from release 1.0's, for
example power 57.41 to 34.97 mW, the latency 8 to 10 cycles and setup
slack +3.5 to +7.8 ps. Both levels' rows are now those of this RTL, and
only the latency goal stays in ``signoff/pending``, at both levels.

5. Views
========

``make views-pssch`` and ``make views-pssch_eco`` were run on this build
after the ECO level's sign-off, with ``NUM_CORES=12`` on three cores,
each timing view in a session of its own corner. Both ended without
error. The two levels' LEF abstracts are equal, and so are their pin
lists but for the name of the database in the header. The
clock-to-output arc of ``report_tdata[0]`` (first value of
``cell_rise``)::

   model    frozen     ECO
   slow     569.3 ps   585.1 ps
   typical  421.2 ps   433.7 ps
   fast     333.4 ps   343.1 ps

The fast views carry the fast corner's delays, not the slow ones.
