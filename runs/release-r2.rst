=====================================================
release-r2: first make signoff of the release 1.1 RTL
=====================================================

``make signoff FLOW_CPUS=0-11 NUM_CORES=12`` ran from an empty build in a
clean clone of commit 0f26dfe (RTL of commit 3779487: the SRAM clock
gates, the seven port-fault mends of run function-r5 and the start
distances in the tracker's table of run cts-r7, in the fixed outline).
The frozen level reached GDS in 2 hours 35 minutes, 1 hour 48 minutes
of it in detailed routing and the route ECO, and its sign-off took 33
minutes.

.. image:: release-r2/layout.png

1. Frozen level
===============

Sign-off of the frozen level ended::

   SIGNOFF FAIL pssch (not signed off): 24 passed; failed: slack, clocks, electrical; open: goals, record
   fail setup/func/SS: -0.024792 ns (at least 0), report_tready to u_ctrl.u_gate_out.u_icg/ENA; 1 of 27924 endpoints miss
   fail slew/func/TT: 78.368 ps (at most 60), u_comb.u_window.g_entry[1].word[66]$_DFFE_PP_/CLK; 1 of 13092 pins over
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...

Each of the three failures has one cause.

* Setup: the only failing endpoint is the enable of the report port's
  clock gate. The path from ``report_tready`` holds a hold buffer,
  ``HB4xp67`` of 157 ps at SS, ahead of the input buffer and one
  OA211. Sign-off's worst hold at that enable is +110 ps at FF and +221
  ps at SS, both from registers, so the buffer that an earlier stage
  inserted is no longer needed. The route ECO sizes cells and swaps Vt
  only, and never removes a buffer.
* Clock slew: one leaf of the window's clock at 78.4 ps at TT. The route
  ECO leaves clock nets to the tree, as its comment says.
* Port buffers: the AND that drives each ``scan_out`` pin since commit
  0c208f3 stands at the pin with no buffer. Commit caac62d (after this
  run) puts a buffer of its own between the AND and the pin; on a copy of
  this run's database that edit passes the netlist four-state check and
  the scan shift simulation.

The route ECO estimated +10.2 ps of setup with the changed nets on
global-route parasitics, and read -28.5 ps once they were routed and
extracted, as run route-r10 did (-12.6 ps estimated, -50.8 ps read)::

   Route ECO, start, extracted                       worst slack max -18.43   min -6.10
   Route ECO, after repair, changed nets estimated   worst slack max 10.20    min 5.02
   Route ECO, end, extracted                         worst slack max -28.46   min 4.68

The figures below are sign-off's.

================================== ============== ============== ==============
Figure                             route-r10      release-r2     Limit
================================== ============== ============== ==============
Setup WNS at SS                    -50.8 ps (1)   -24.8 ps       >= 0
Failing setup endpoints            several        1              0
Hold WNS (SS, TT, FF)              +3.5 ps (1)    +11.2, +10.0,  >= 0
                                                  +4.5 ps
Shift mode setup at SS             n/a            +661.8 ps      >= 0
Port registers from mean arrival   n/a            pass           <= 45 ps
Clock-pin slew at TT               n/a            78.4 ps        <= 60 ps
Workload power                     34.60 mW       34.82 mW       <= 40 mW
Static IR drop                     n/a            0.86% (6.0 mV) <= 3%
Die area                           n/a            53,116 um2     52,600 to 53,120
Cells placed                       n/a            89,647         about 50,000
Hold buffers (``hold*`` cells)     n/a            1,651 (1.8%)   n/a
Utilization after routing          n/a            58.0%          n/a
Synthesized cells                  n/a            82,192         n/a
Coverage, lines and branches       n/a            98.4%, 95.6%   90%
Mutants                            n/a            29 of 30,      26 of 30,
                                                  19 of 20       14 of 20
Routing, DRC, LVS                  0 and 0        pass           pass
================================== ============== ============== ==============

(1) The flow's own extraction at the end of the route ECO; route-r10 had
no sign-off run.

Power by part, in the workload: macros 22.30 mW, clock 5.12 mW,
sequential 3.58 mW, combinational 3.81 mW, leakage 1.21 mW.

The goal row stands open on the latency of 10 cycles (run function-r5),
and the record row on the figures that moved from release 1.0, both as
``signoff/pending`` lists them. The project's own checks of the frozen
level in the same make are given below.

The project's own checks of the frozen level in the same make all
passed::

   XCHECK PASS: no control output unknown in 600 cycles after reset      (RTL and final netlist)
   PASS xcheck_lost_reset, PASS xcheck_netlist_core_reset                 (failing cases fail)
   make prove: every proof passes, every control run fails as expected
   SCAN SHIFT PASS 8 chains, 13087 flops; PASS scan_broken_chain
   Floorplan check: pass

2. Not checked in this run
==========================

The kit-update ECO level started from this frozen database once the
frozen sign-off had ended. It was still in its detailed route, more
than an hour later, when this record was written, so it has no result
here and the make has no exit status.

The RTL of main has moved on since this run: the crossing reset's
pending flags also hold the other half and the configuration word is no
longer reloaded in reset (review findings DR-30 and DR-31, commits
c3e8849 and 4061243). Those changes have had no layout run.
