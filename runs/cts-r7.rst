=====================================================
cts-r7: start distances in the table, to global route
=====================================================

The input queue's path to ``g_queue[k].entry`` ran from the pin
register through the 32:1 parameter read of the tracker and a 15-bit
subtraction, which synthesis mapped as an 11-stage carry chain. It
missed setup by 50.8 ps after routing in run route-r10. The tracker now
computes N - d and L - d once when the slot is assigned and keeps them
in its table (commit f82c7bc), so the input stage reads them behind the
table read and a 2:1 select only. The outline was fixed at release
1.0's die at the same time (commit cf07aca).

This trial ran commit cf07aca (release 1.0's flow, the SRAM clock
gates, the two changes above, none of the port-fault mends) from an
empty build to global route on four threads.

1. Results
==========

The tree stage's repair and the route gate read as follows::

   repair_timing (tree)  final  WNS -1.860 ps  1 endpoint  u_comb.u_sequencer.u_skid_gate.u_icg/ENA
   repair_timing (grt)   0*     WNS -86.517 ps  750 endpoints  u_comb.u_input.g_queue[1].entry[13]
   repair_timing (grt)   final  WNS +20.020 ps (margin 20 ps)  0 endpoints
   Clock      Corner    Setup WNS    Setup TNS     Hold WNS
   core_clk   slow            0.0          0.0         14.3
   core_clk   fast            0.0          0.0          5.0

The table below compares the trial with the runs that had the
subtraction.

================================ =========== =========== ===========
Figure                           cts-r5      route-r10   cts-r7
================================ =========== =========== ===========
Tree stage, setup WNS at SS      -16.8 ps    as cts-r5   -1.9 ps
Global route, setup WNS at SS    n/a         -32.2 ps    >= 0 ps
Global route, hold WNS at FF     n/a         +4.7 ps     +5.0 ps
Global route overflow            n/a         0           0
================================ =========== =========== ===========

Placement took the core to 55.8% (cells 11,694 um2 and macros 16,790
um2, floorplan check on the placed database), and the database holds
95,015 instances with the taps.

2. Not checked
==============

The trial has none of the port-fault mends of run function-r5, and it
was not routed. At global route the queue path starts 86.5 ps short
before repair, so its margin after detailed routing is not known. The
make signoff of the mended RTL (run release-r2) decides it.
