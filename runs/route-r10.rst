==========================================================
route-r10: first route of release 1.1
==========================================================

The tree of run cts-r5 (commit 8634b74, twelve threads) was routed with
the flow's route stage and its route ECO. It was built before the
``scan_out`` change of commit 0c208f3. Global route passed the route
gate, and the detailed router ended with no violation.

1. Timing through the route stage
=================================

The route stage's own figures (SS for setup, the worse of SS and FF for
hold, extracted parasitics at start and end) are given below with those
of release 1.0's frozen route (run route-r9, equal to release-r1).

=================================== =============== ===============
Point in the route stage            Release 1.0     route-r10
=================================== =============== ===============
Global route, setup WNS             -35.6 ps        -32.2 ps
After the detailed router, setup    -24.0 ps        -45.3 ps
Same, setup TNS                     -88.0 ps        -908.6 ps
Same, hold                          not read        -5.9 ps
Route ECO estimate after repair     not read        -12.6 ps
End of the route ECO, setup         +5.9 ps         -50.8 ps
Same, setup TNS                     0               -157.3 ps
Same, hold                          met             +3.5 ps
=================================== =============== ===============

The route ECO's repair met hold and brought the estimate to -12.6 ps,
but after the changed nets were routed again, extraction read -50.8 ps,
and 15 or more pins stood up to 21 ps over the ECO's slew target of
300 ps (1 ps over the Liberty limit of 320 ps). The worst setup
endpoint through the stage is the input queue's head entry
(``u_comb.u_input.g_queue[0].entry[14]``), as in runs cts-r4 and cts-r5.
The frozen level of release 1.1 therefore does not meet setup with this
database, and it was not taken to sign-off.

2. Workload power
=================

The final database was read with ``signoff run signoff/pssch.toml
--only power`` (the same workload and window as run power-a1). Its
power meets the locked goal of 40 mW, and falls by 22.58 mW against
release 1.0, as estimated from the gate duties (34.8 mW, run power-a1).

=============================== =============== ===============
Figure (mW)                     Release 1.0     route-r10
=============================== =============== ===============
``power_mw``                    57.18           34.60
``macro_power_mw``              44.72           22.30
``clock_power_mw``              5.04            4.95
``sequential_power_mw``         3.52            3.55
``combinational_power_mw``      3.92            3.80
``leakage_power_mw``            1.21            1.22
``u_comb.u_sbuf0`` model        3.119           0.747
``u_comb.u_sbuf1`` to ``3``     3.085 each      0.129 each
``u_hist.u_bank0`` to ``3``     3.085 each      0.291 each
Eight SRAM gates (ICGx5)        n/a             0.011
=============================== =============== ===============

An idle macro now draws only its leakage, and the SRAM figures rest on
the kit's typical-only model (est.).

3. Not done
===========

The input queue path needs a change of its logic (README, Open). The
run had no other sign-off check, and its setup miss keeps it from
sign-off. The ECO level was not built from it.

.. image:: route-r10/layout.png
