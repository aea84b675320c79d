=====================================================
cts-r1: scan chains, clock trees and global routing
=====================================================

The placed design was taken through scan stitching, clock tree
synthesis and global routing by ``make final`` with eight threads
pinned. The first attempt ran on the RTL of commit ed21e07 and stopped
in the clock tree stage. The second ran from synthesis on the combiner
RTL of commit 3220423 through global routing, where hold repair stalled
and the stage was stopped by hand. No detailed routing, GDS or sign-off
run exists yet.

1. Scan chains
==============

``scan_stitch.tcl`` orders the scan flops of each clock domain in 32
horizontal bands, fe_clk first, and cuts the walk into eight equal
chains. Each synchronizer's second stage is placed right after its
first stage, so no chain ends on a first stage. The walk changes clock
domain once, in chain 1, where one DLLx1 lockup latch on fe_clk was
inserted. The figures below are from the final RTL.

======== ============ ===========================
Chain    Flops        Clocks
======== ============ ===========================
0        1494         fe_clk
1        1495         fe_clk, core_clk (lockup)
2 to 7   1494, 1495   core_clk
======== ============ ===========================

The eight chains hold 11,957 flops, so their lengths differ by 0.07%.
``scan_en`` was buffered by ``repair_design`` with its case analysis
lifted. The scan shift simulation (Icarus, Liberty functions for the
combinational cells) was run on a netlist stitched from the placement
of place-r1 (RTL of commit c61db30, 12,147 flops, chains of 1518 and
1519) and passed.
With the first SI of that netlist tied low it failed as expected::

   FAIL scan chain 4: scan_out[4] does not return scan_in[4] within 1800 cycles
   SCAN SHIFT FAIL

It has not been run on a routed netlist.

2. SRAM clock pins
==================

In the first attempt each SRAM clock pin was joined to the leaf net of
the nearest ungated register. All four history banks landed on one
leaf, whose 100 fF of macro pins made their clock late. Hold repair at
the fast corner then started from the history write data and ran out
of buffers::

   0 |  0 |     0 | 0 | +0.0% | -138.155 | -118380.281 | u_hist.u_bank0.u_macro/wd_in[122]
   [INFO RSZ-0032] Inserted 17762 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Each SRAM now gets a BUFx12 of its own, fed from the net that feeds the
nearest leaf buffer and placed beside its pin channel, and hold repair
may add buffers up to 40% of the cells. In the second attempt the SRAM
inputs were no longer among the worst hold endpoints.

3. Clock tree
=============

The port registers on core_clk needed six rounds of leaf delay
buffers before all lay within 30 ps of the mean at SS in the flow's
own estimate::

   Port registers core_clk round 1: 1300 registers, mean 455.0 ps, 259 early
   Port registers core_clk round 6: 1300 registers, mean 467.0 ps, 2 early
   Port registers fe_clk round 1: 225 registers, mean 325.4 ps, 0 early

The stage report below was read from ``cts.odb`` at one corner a
session with placement parasitics and the platform's clock wire
resistance (51 ohm/um), before ``report_stage.tcl`` took the M5 value
that the tree was built with. Its latencies are therefore higher than
the flow's, and the spread figures are estimates.

========== ======== ========= ========= ============ ================
Clock      Corner   Mean (ps) Skew (ps) Slew (ps)    Port registers
                                                     from mean (ps)
========== ======== ========= ========= ============ ================
core_clk   SS       474.8     162.0     78.9         -58.2 to +30.6
core_clk   TT       371.4     159.1     69.8         -52.8 to +26.9
core_clk   FF       313.5     155.6     68.0         -48.1 to +27.6
fe_clk     SS       346.6     49.7      29.1         -27.8 to +11.2
fe_clk     TT       264.1     46.7      22.9         -32.4 to +10.6
fe_clk     FF       218.4     45.3      20.3         -33.4 to +10.3
========== ======== ========= ========= ============ ================

The repair after the tree took setup on core_clk from -108 ps to
-63 ps (27 endpoints) and added 15,275 hold buffers. The worst hold
endpoint left was a scan input at -59 ps against the 20 ps margin.

4. Global route
===============

Global routing had no overflow. Its usage by layer was M2 32.5%,
M3 25.1%, M4 21.5%, M5 7.0%, M6 17.5% and M7 0.7%, with 766 mm of wire.
Repair on the global-route parasitics left setup at -88.9 ps::

   final | 15 | 973 | 108 | 10 | 199 | +0.0% | -88.917 | -3643.5 | -1692.5 | 51 | u_comb.u_input.g_queue\[1\].entry\[14\]$_DFF_P_/D

The worst endpoints are the combiner's input queue entries
(``u_comb.u_input.g_queue``) and two SCI tracker stream registers. At
placement, with ideal clocks, the same design met setup, so the loss
came with the tree.

Hold repair on the global-route parasitics found 4,188 endpoints. After
about 900 iterations its total stopped improving while it went on adding
buffers, and the stage was stopped after 2,700 of them::

   1150 | 0 | 2702 | 0 | +0.7% | -24.885 | -714.888 | u_comb.u_sequencer.skid[104]$_DFF_P_/SI

The gate in ``route_gate.tcl``, which stops the stage when setup at
either corner is worse than -45 ps, was therefore not reached. At
-88.9 ps it would have stopped the stage in any case.

5. Results
==========

The table compares the two attempts.

============================ ===================== =======================
Figure                       ed21e07               3220423
============================ ===================== =======================
Scan flops, chains           11,944, 1493          11,957, 1494 and 1495
Setup after tree repair      -44.9 ps              -63.1 ps
Hold buffers after the tree  17,762 (stopped)      15,275
Global-route overflow        not run               0
Setup after global route     not run               -88.9 ps (51)
Hold after global route      not run               -24.9 ps, repair stalled
Detailed route, DRC          not run               not run
============================ ===================== =======================

Two changes were made to the committed scripts after the second
attempt and have not run yet. The false path from the lockup latch
moved from ``post_cts.tcl`` into the functional SDC, because sign-off
times the latch's path to the SI pin in functional mode too. The flow
no longer lifts the ``scan_en`` case analysis after the tree, because
the SI timing arcs of SDFH do not depend on SE, so functional mode
already checks hold on the shift paths.

6. Not run
==========

Detailed routing, fill, GDS, the sign-off run, the scan shift
simulation on the final netlist and the floorplan check on the final
database were not run. The next step is the input queue's setup after
the tree. Whether the leaf delay buffers of the port registers cause
it, by delaying the launch of the queue's inputs, has not been checked
yet.
