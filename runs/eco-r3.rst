==================================================================
eco-r3: the kit-update ECO inside run route-r9's make signoff
==================================================================

This is the kit-update ECO stage of run route-r9 (``make signoff`` from
a clean checkout, ``runs/route-r9.rst``), on that run's frozen routed
database, with 12 threads on cores 0-11. It is the first ECO run that
reached an ECO database inside a ``make signoff``.

1. Kit update
=============

``eco/kit_update.py`` wrote its copies to ``build/kit`` and printed
each change, for example::

   setRC.tcl  M1             capacitance         1e-10 -> 1.1e-10
   setRC.tcl  M2             capacitance   1.84542E-01 -> 2.029962E-01
   ...
   rules  Metal 1 OVER 0   12 rows  20 values   0.018 9.49676e-05 ... ->  0.018 1.0446436e-04 ...
   liberty  asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz   XNOR2xp5_ASAP7_75t_R   dont_use  unset -> true
   ...
   kit_update: 39 files changed, 16 cells banned, written to .../build/kit

The frozen design holds none of the 16 banned cells (the ECO's count by
cell, all 0).

2. Repair
=========

The ECO's own figures, with the updated extraction rules, against its
slew limit of 300 ps (the Liberty limit less 20 ps)::

   ECO figures, before repair, extracted
     corner   setup WNS ps   setup TNS ps    hold WNS ps   slew    cap
     slow            -8.32         -45.71           9.29     12      0
     fast           203.21           0.00           3.33     47      0
   ECO figures, after repair, changed nets estimated
     slow             6.57           0.00           9.29      1      0
     fast           203.21           0.00           5.03      0      0
   ECO: 19 added, 0 removed, 149 resized of 84028 standard cells, 0.20% changed (limit 12%)

========================= ======= =========== =======
Step                      Vt swap Larger size Added
========================= ======= =========== =======
Banned cells              0       0           0
Slew                      0       3           3
Setup                     128     18          0
Hold                      0       0           16
========================= ======= =========== =======

The slew step split three nets (``eco_slew_split_0`` to ``_2``); one
net stayed over the ECO's 300 ps in rounds 2 to 4. Setup repair left
three endpoints under its 10 ps margin (``RSZ-0062``), the worst on
the input queue at +6.6 ps estimated. Legalization moved 40 cells by
at most 1.3 um, and 120 of the 139 changed nets lost their wires.

3. Router
=========

The router starts in incremental mode, because the database holds
routed nets: its first three iterations route only the nets without
wires, but each still visits every window of the block. Each attempt
took about 30 minutes on 12 threads, and two stopped in the third
iteration on DRT-1231, each on a scan input of a flop whose net the ECO
had not touched::

   [INFO DRT-0199]   Number of violations = 3531.   (0th iteration, 12 min 43 s)
   [INFO DRT-0199]   Number of violations = 915.    (1st iteration, 10 min 17 s)
   [ERROR DRT-1231] Pin u_comb.u_output.g_queue\[5\].entry\[67\]$_DFF_P_/SI does not have access point
   ECO: DRT-1231 on u_comb.u_output.g_queue\[5\].entry\[67\]$_DFF_P_/SI, wire of _003360_ removed, attempt 1
   [INFO DRT-0199]   Number of violations = 4443.   (0th iteration of attempt 2)
   [ERROR DRT-1231] Pin u_ctrl.report_tdata\[42\]$_DFF_P_/SI does not have access point
   ECO: DRT-1231 on u_ctrl.report_tdata\[42\]$_DFF_P_/SI, wire of _009925_ removed, attempt 2

   [INFO DRT-0199]   Number of violations = 2719.   (1st iteration of attempt 3)
   [ERROR DRT-1231] Pin u_comb.u_issue.lane_lanes\[6\]$_DFF_P_/SI does not have access point
   ECO: DRT-1231 on u_comb.u_issue.lane_lanes\[6\]$_DFF_P_/SI, wire of _005835_ removed, attempt 3

The first pin is the one that stopped run eco-r2 on route-r7's
database, so the fault follows the design and the ECO's edits, not the
run. Every attempt stopped in the third iteration, on a different scan
input. With routed nets in the database the router runs incrementally
and analyses pin access only for the cells of the unrouted nets; a net
that it rips up near a marker in a later iteration can then end on a
pin that has no access point. The retry had two attempts left, at
about 30 minutes each, and none of the three had passed the third
iteration, so the ECO was stopped by hand at 02:48 with the rest of
that ``make signoff`` (the frozen level's sign-off and its own checks
had ended).

Commit 24cedd0 changes the ECO's routing: after the incremental global
route has given the changed nets their guides, every signal wire is
removed, and the router routes the whole block on the guides, which
the frozen database holds for 85,005 of its 85,009 signal nets (the
other four have no routing). The router then analyses every pin, as in
the frozen route stage. The ECO stage was started again with ``make
eco FLOW_CPUS=0-11 NUM_CORES=12`` in the same clone at that commit; its
repair is the same script and inputs, so its figures above stand.

4. Second start: the whole block routed on its guides
=====================================================

The second start (commit 24cedd0, same clone and build) waited for the
router lock until the frozen level's ``--record`` run ended, then
repeated the repair with the same result (19 added, 149 resized,
0.20%), removed the wires of the 139 changed nets, gave them guides,
and removed the 84,491 remaining signal wires::

   ECO: all 84491 remaining signal wires removed, to be routed again on their guides

The router analysed every pin and routed the block in 49 minutes 49
seconds on 12 threads (37.6 GB peak), with no DRT-1231, and converged
to 0 violations; antenna checks found none. Fill, the final report and
the GDS followed, and ``build/eco/eco.odb`` was written at 04:08. The
ECO's own figures on the routed result, extracted with the updated
rules, were::

   ECO figures, after the ECO, extracted
     corner   setup WNS ps   setup TNS ps    hold WNS ps   slew    cap
     slow           -27.93        -499.50           8.71     32      0
     fast           202.57           0.00           3.26     32      0

Routing the whole block again undid what the frozen level's route ECO
had repaired on its own wires: the frozen database read -24.0 ps and
slew up to 361 ps after its first detailed route, and +5.9 ps after its
route ECO. A new route of the same guides brings back parasitics of the
same kind, now with 10% more capacitance, and the ECO's repair before
the route was judged on the frozen wires. So the ECO database misses
setup at SS by about 28 ps and has 32 pins over the ECO's 300 ps slew
limit at each corner; hold is met at the ECO's 5 ps margin at SS only
(+3.3 ps at FF, under the margin but not negative).

5. What the ECO needs next
==========================

The frozen flow meets the same loss with its route ECO, which runs in
the detailed router's own session: there the router knows every pin's
access and routes only the nets that the repair changed, with no
DRT-1231 (run route-r9: -24.0 to +5.9 ps, 147 cells, router 0
violations in about 30 minutes). The ECO needs the same second round
after its full route, in the same session: extraction of a saved copy,
slew, setup and hold repair, legalization of the changed cells, and a
detailed route of the changed nets. Sourcing ``post_route.tcl`` as it
stands would not serve, because its net splits are named
``slew_split_N`` from 0 and the frozen database already holds
``slew_split_0`` and ``slew_split_1``; the round is written in
``eco/eco.tcl`` with the ECO's own names (commit 3392f80). A run of the
whole ECO stage then takes about 7 minutes of repair, 50 minutes of
full route, and about 30 minutes for the second round, on 12 threads.
A first start of it at 04:09 was stopped at 04:20, when the sign-off
below showed the flop copies; run eco-r4 (section 7) has both fixes.

6. Sign-off of the ECO database
===============================

``signoff run signoff/pssch_eco.toml -j 7 --out build/signoff/pssch_eco``
on the ECO database of section 4 ended::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst eco_slew_split_1/SI 0.3423 ns (at most 0.32), place13196/A 0.3241 ns (at most 0.32)
   FAIL  slack        44 of 45 items passed
           fail setup/func/SS: -0.027925 ns (at least 0), u_comb.u_window.g_pair[0].write_entry[1]$_DFFE_PP_/QN
           to u_comb.u_sbuf0.u_macro/wd_in[88]; 52 of 25904 endpoints miss, by 0.4995 ns in all
   FAIL  frozen       4 of 6 items passed
           fail logic: 21 changes: eco_slew_split_1 (added), eco_slew_split_2 (added), ...
           fail clock_tree: 2 changes: eco_slew_split_1 (added), eco_slew_split_2 (added)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 81.31 ps (at most 60), eco_slew_split_1/CLK; 1 of 12086 pins over
   ERROR record       runs/signoff.csv has no row for pssch_eco: run once with --record, and commit it
   SIGNOFF FAIL pssch_eco (not signed off): 24 passed; failed: frozen, slack, clocks, electrical, record;
   not applicable: lock, antenna, rebuilt, levels, faults

Routing, DRC, LVS, static IR drop (1.10%), equivalence, the bench, the
gate simulations, crossings, mutants, corners, constraints and
exceptions passed. Hold was met (+3.3 ps worst). Two faults show:

* setup at SS and the slew misses are those of the full route
  (section 4), which the second round of commit 3392f80 is to repair;
* the ECO's slew repair had split two slow nets driven by scan flops by
  copying the flops (``eco_slew_split_1`` and ``_2``). That added
  registers and clock sinks, which the frozen logic and clock-tree
  items reject, and the copy's clock pin and scan input broke the slew
  limits. Commit 09e9749 buffers the far loads of such a net instead,
  and copies only buffers and inverters.

The project's own checks on this database, run by hand: the don't-use
audit passed on both netlists (no banned instance in ``final.v`` nor in
``eco.v``; 1,404 ``*xp*`` and 2 ``*x1p*`` instances counted, all
allowed), and the changed share passed (168 of 84,028, 0.20%). The
layout check of macros and grid against the frozen database was not
run: it loads both databases, and the ECO's router of run eco-r4 held
37 GB of the machine's memory at the time.

7. Run eco-r4
=============

The ECO stage at commit 09e9749 (both fixes) was started on the same
build at 04:20. Its router was held (SIGSTOP) from 04:28 to 04:40, while
two sign-off runs used the machine's memory. Its repair split the two
flop-driven nets with buffers (``eco_slew_buffer_1`` and ``_2``). The
full route reached 0 violations with no DRT-1231, and the second round
then read and repaired::

   ECO figures, after the first route, extracted
     corner   setup WNS ps   setup TNS ps    hold WNS ps   slew    cap
     slow            -7.74         -19.66           9.60      2      0
     fast           201.86           0.00           3.55     16      0
   ECO: routed, slew               0 Vt swaps     2 resized     0 added     0 removed
   ECO: routed, setup             72 Vt swaps     9 resized     0 added     0 removed
   ECO: routed, hold               0 Vt swaps     0 resized    16 added     0 removed
   ECO figures, after the second repair, changed nets estimated
     slow             3.67           0.00           9.60      0      0
     fast           201.86           0.00           5.01      0      0
   ECO: routed round, 72 nets changed, 0 wires removed

Without the copied flops the full route read -7.7 ps rather than
-27.9 ps; the worst path of run eco-r3's sign-off ran through a copied
flop's loads. The round removed no wire: the 72 changed nets are those
of the new hold buffers and of resized cells, whose wires the script
did not find in this session; whether the router reroutes them from the
database's changes, as the frozen route ECO's router does, shows only
in the result. The router of the second round was running at 05:42, when this
record was written; the ECO database, its sign-off and its checks are
not in this record.
