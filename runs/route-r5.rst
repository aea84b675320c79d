========================================================
route-r5: the route ECO in the detailed router's session
========================================================

Run route-r5 was ``make signoff FLOW_CPUS=0-7 NUM_CORES=8`` in a clone
at commit b3744e8, which adds ``flow/scripts/post_route.tcl`` as the
flow's ``POST_DETAIL_ROUTE_TCL`` hook and makes global route a stage of
its own. **The run was cut off**: the machine it ran on was replaced
while fill, the final stage and the sign-off run were in progress, and
its databases, reports and log were lost with it. No sign-off verdict
exists for this run, and there is no layout picture. The figures below
were read from the run's log while it ran; they are the flow's own
extraction and timing in OpenROAD, not the sign-off command's.

1. Inputs
=========

The stages up to global route were those of run route-r4. The inputs
that the new global-route stage records (``grt.inputs``) were byte for
byte those that route-r4's route stage had recorded, so route-r4's
globally routed database was given to the clone as ``grt.odb`` and the
stages before it were not run again. The route stage then ran whole:
the first detailed route, the hook, and the hook's second detailed
route.

2. Why the ECO runs inside the router's session
================================================

A timing ECO in a session of its own (``timing_eco.tcl``, section 4 of
run route-r4) had not reached a routed result. Read back from the
database, the detailed router assigns tracks to every net again:

- after the repair, a try reached 1,061,360 violations at 30% of the
  first iteration and was stopped;
- on route-r4's routed database with no change at all, the router
  stopped with ``[ERROR DRT-1231] Pin u_comb.u_issue.g_entry[2].tag[8]$_DFF_P_/SE
  does not have access point``.

In the router's own session, after its first pass, the same repair
leaves the untouched wires in place, and the second pass works only on
what changed.

3. The hook's steps and figures
===============================

The first detailed route took 72.6 minutes. Its database was the same
as route-r4's: setup -28.93 ps (TNS -610.58 ps) and hold -0.45 ps in the
flow's view. The hook then ran, with the functional SDC after the tree
and the flow's extraction read for the slow and fast corners:

1. Slew repair against a limit of 300 ps (``ECO_SLEW_LIMIT``), 20 ps
   under the Liberty limit. Seven nets were over it in the first round.
   Five drivers took the next drive strength of the same Vt (AO21x1 to
   x2 on ``_112906_``, INVx1 to x2 on ``_113504_``, ``_112561_``,
   ``_113537_`` and ``_112539_``). One buffer went from BUFx10 through
   BUFx12 and BUFx16f to BUFx24, and its net ``net9854`` was then split,
   48 of its 97 loads moving to a copy of the driver at their centre.
   ``net13559`` was split the same way, 64 of 128 loads.
2. Setup repair with a margin of 10 ps, by Vt swaps and larger sizes
   only: 163 cells resized (24 larger, 139 Vt swaps), estimated +10.01
   ps.
3. Hold repair with a margin of 5 ps: 5 buffers, estimated +5.83 ps.
4. Detailed placement with every other cell locked: 34 cells moved.
   163 cells were new or changed, of 109,628.
5. The second detailed route, 40 minutes to no violation: 603,757 um of
   wire and 960,826 vias.

After a new extraction the hook read:

=========================== =================== ==================
Figure (flow's own view)    Before the hook     After the hook
=========================== =================== ==================
Setup WNS, slow corner      -28.93 ps           +4.69 ps
Setup TNS, slow corner      -610.58 ps          0
Hold WNS                    -0.45 ps            +6.02 ps
Nets over 300 ps slew       7                   none listed
Antenna violations          0                   0
=========================== =================== ==================

The hook took 3,089 s, and the route stage 7,774 s at a peak of 37.75
GB.

4. Not run
==========

Fill, the final stage, GDS, the sign-off run and the project's own
checks did not finish, so none of the figures above is signed off, and
the sign-off command's view at SS with its own extraction was not read.
Run route-r4's figures stay in ``signoff/pending`` and the README. The
same ``make signoff`` from a clean checkout is the next run.
