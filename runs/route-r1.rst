===================================================
route-r1: first detailed route, GDS and sign-off run
===================================================

The clock-tree database of run cts-r1 (RTL of commit 3220423) was taken
through global routing, detailed routing, fill and GDS with eight
threads, to see every later stage and every sign-off check once before
the clock tree was reworked. The repair after global routing was
skipped (``SKIP_INCREMENTAL_REPAIR=1``) and the route gate was left
out, because both had stopped run cts-r1. The run is a probe: its
slack is that of the cts-r1 tree without post-route repair, and it is
not the design's result.

1. Routing
==========

Global and detailed routing took 1 h 54 min from the tree to GDS. The
detailed router converged without any violation left::

   [INFO DRT-0199]   Number of violations = 28612.
   [INFO DRT-0199]   Number of violations = 3709.
   [INFO DRT-0199]   Number of violations = 2570.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Most of the violations of the first passes were end-of-line and
spacing rules on M2 and M3. The routed wire is 611.5 mm, with 145 mm on
M2, 190 mm on M3, 143 mm on M4, 43 mm on M5, 87 mm on M6 and 2.6 mm on
the free tracks of M7. The peak memory was 35 GB.

2. Sign-off run
===============

``signoff run`` read the committed configuration with this run's
files in place of the final ones. It took 27 minutes on seven cores.
Its checks, in the order they finished:

========================= ======= ====================================================
Check                     Result  Figure or first failure
========================= ======= ====================================================
size, placement, design   pass    98,152 placed cells, utilization 57.9%
structure                 fail    ``crc_tdata[15:12]`` unread and not listed
grid, macros, lvs, corners pass
coverage, bench, mutants  pass    lines 99.5%, branches 96.9%, mutants 29 of 30
equiv, crossings          pass
electrical                fail    93 pins over the slew limit at SS; six
                                  ``scan_in`` pins without an input buffer
slack                     fail    setup -169 ps (func, SS); hold -59 ps (func),
                                  -92 ps (shift)
power, ir                 pass    56.5 mW, static drop 0.51% (3.6 mV)
exceptions                fail    the false path to ``scan_out`` matches no path
constrained               fail    ``scan_in`` and ``scan_out`` without delays in
                                  func; lockup-latch path without a bound
clocks                    fail    port registers 67 ps from the mean at SS; clock
                                  slew 78 ps at TT on 9 pins
sdc, routing, gatesim     pass
rtl                       fail    194 registers differ, 20 undecided, 3,225 RTL
                                  registers without a partner
drc                       pass    0 violations on 114 of 570 windows
========================= ======= ====================================================

3. What followed
================

The shift-mode hold misses were functional paths across the two clock
trees, which shift times against each other. The shift constraints now
carry the crossing bounds of functional mode. The functional
constraints now give ``scan_in`` and ``scan_out`` the core edge budget,
so the false path to ``scan_out`` is gone, and the lockup-latch path is
bounded by one core period without a hold check. The configuration
lists the four reserved ``crc_tdata`` bits as unread. A re-run of the
sdc, constrained, exceptions and structure checks on this database
with those changes is recorded in run route-r2.

Slew, setup and hold come from the missing repair and the cts-r1 tree,
and were not followed further here. The missing ``scan_in`` buffers
need a change to the scan stitching, which is a clock-tree stage input.

4. Open
=======

The rtl check fails and its cause is not known yet. Its list of
differing registers starts with ``u_meas.stage1_square`` (154 bits,
squarers), ``u_meas.boundary`` and the slot flags of ``u_sci_track``,
and most RTL registers without a partner are the unpacked arrays of the
tracker's slot table (``u_sci_track.g_slot``, 2,520 bits). The
equivalence of the final and synthesized netlists passes, and so does
the bench on the final netlist (gatesim, 22 of 22).
