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

The ECO level started from this frozen database once the frozen
sign-off had ended. Its repair on the frozen database under the
update's RC read, from the ECO's own figures::

   ECO figures, before repair, extracted        slow: setup -24.12 ps, hold 16.73 ps, 57 slew pins;  fast: hold 2.07 ps
   ECO figures, after repair, changed nets est. slow: setup 10.13 ps, hold 16.73 ps, 0 slew pins;   fast: hold 5.01 ps
   ECO: 10 added, 0 removed, 186 resized of 89658 standard cells, 0.22% changed (limit 12%)

It then removed every signal wire and routed the whole block again. The
make was stopped 55 minutes into that route, in its fourth pass, to
leave time for the frozen level's record run, because the ECO level's
routing rounds and sign-off could not end within this round of work.
The ECO level therefore has no routed result and no sign-off in this
run, and the make has no exit status. The ECO's own checks, the scan
shift simulation and the four-state check of its netlist did not run.

4. Record
=========

With the frozen level's record row taken out of ``signoff/pending``,
``signoff run signoff/pssch.toml --record`` on the same build ended::

   SIGNOFF OPEN pssch (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote the frozen level's rows of ``runs/signoff.csv``. Nine of them
moved from release 1.0's, for example power 57.18 to 34.74 mW, the
latency 8 to 10 cycles, synthesized cells 77,263 to 82,430 and setup
slack +5.9 to +10.4 ps. The ECO level's rows are release 1.0's, and its
record row stays pending.
