=======================================================
route-r3: first ``make signoff`` from a clean checkout
=======================================================

``make signoff`` was run in a fresh clone of commit f4375cd, with an
empty build folder, eight threads (``NUM_CORES=8``) on eight cores. It
rebuilt the design from synthesis through scan stitching, the clock
trees, routing, fill and GDS, then ran the whole sign-off command, the
four-state check, the scan shift simulation with its broken-chain case
and the floorplan check. Against run route-r2 it carries the output
skid register of DR-27 (commit 7fd9817) and the constraints of commit
3b26fb0, with which the flow now repairs the ``scan_in`` paths.

1. Flow
=======

Every stage ran without a stop. The stage times were:

=================================== ==========
Stage                               Time (min)
=================================== ==========
Synthesis                           2
Floorplan and global placement      6
Placement repair and legalization   3
Clock trees, stitching, repair      13
Global route and repair             55
Detailed route (36 GB peak)         85
Final report and GDS                5
Sign-off run                        16
=================================== ==========

The route gate after the repair at global route read::

   Clock      Corner    Setup WNS    Setup TNS     Hold WNS
   core_clk   slow          -30.6       -223.6         27.6
   fe_clk     slow            0.0          0.0         47.4
   core_clk   fast            0.0          0.0         19.2
   fe_clk     fast            0.0          0.0         19.2

2. Sign-off
===========

The sign-off run ended::

   SIGNOFF FAIL pssch (not signed off): 23 passed; failed: clocks, record;
   open: rtl, slack, electrical

The clocks check failed only because its pending row had nothing left
to cover: the clock-pin slew passed at 55.2 ps, against 78.9 ps in run
route-r2 with the same tree scripts. The record check failed because
the worst hold figure moved from -37.6 ps to -56.1 ps. The project's own
checks passed: the four-state check and its case, the scan shift
simulation through 8 chains and 11,957 flops and its broken-chain case,
and the floorplan check (58.7%, SLVT 6.3% of the cells).

The table below compares the figures with run route-r2.

=========================== ===================== ======================
Figure                      route-r2              route-r3
=========================== ===================== ======================
Setup, func, SS             -30.5 ps, 43 ends     -23.5 ps, 54 ends
Setup, func, TT and FF      +105.1, +143.4 ps     +158.3, +214.2 ps
Hold, func, SS / TT / FF    -37.6 / -27.1 / -23.6 +12.9 / +16.0 / +8.7 ps
Removal, shift, SS / FF     -32.2 / -28.3 ps      -56.1 / -38.3 ps
Clock-pin slew, TT          78.9 ps               55.2 ps
Port-register skew          27.3 ps               24.9 ps
Clock skew, insertion (SS)  65.4, 364 ps          60.9, 387 ps
Pins over the slew limit    5 at SS               53 at SS, 17 at TT,
                                                  61 at FF (up to 373 ps)
Placed cells                103,534               103,422
Wire                        614 mm                614 mm
IR drop                     0.50%                 0.50% (estimate)
Power                       57.4 mW               57.5 mW
DRC, LVS, routing           pass                  pass
=========================== ===================== ======================

3. Misses
=========

The setup misses at SS are still the window insert
(``u_comb.u_issue.insert_window_offset`` into ``u_comb.u_window``
entries), which commit 0d9b68b changes and run route-r4 takes. Hold in
functional mode now passes at every corner, because the flow repaired
the ``scan_in`` paths against their delays. The removal check of the
core reset synchronizer in shift mode, which the functional repair
cannot see, got worse (-56.1 ps). The slew misses are long nets whose
routes came out longer than their global-route estimate. The rtl check
fails as in run route-r2, since this commit still lets synthesis merge
the words of register arrays.
