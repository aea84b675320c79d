==========================================================
power-a1: workload power of release 1.0, and gate activity
==========================================================

Release 1.0's frozen database was rebuilt from commit 1823a90 in a clean
clone (``make final``, eight threads) and its workload power was read
with ``signoff run signoff/pssch.toml --only power``. The bench's
workload run (``+test=workload +seed=1``) gives the activity. The enable
duty of every clock gate in the same run was read from the RTL with
``make gate-activity`` at commit 9e3d98d, whose RTL differs from
release 1.0 only by the SRAM clock gates.

1. Power by part
================

Sign-off's figures for the release 1.0 database are given below. The
macro figure holds the specification's 3 mW per 256x256 macro and 2 mW
per 256x128 macro (20 mW), which sign-off adds to the macros' own model
power. All SRAM figures rest on the kit's typical-only model and are
estimates.

======================== ============ =====================================
Figure                   mW           Note
======================== ============ =====================================
``power_mw``             57.18        Over 4,334.8 ns of workload
``macro_power_mw``       44.72        24.72 of model power, 20.0 added
``clock_power_mw``       5.04         3,370 tree cells, 4.98 mW
``combinational_``       3.92
``sequential_``          3.52         12,084 flops
``leakage_power_mw``     1.21
``internal_``            31.38
``switching_``           4.59
======================== ============ =====================================

Each macro's own model power, from ``power/instances.tsv``, is below.
Every macro draws 2.96 mW of internal (clock-pin) power whether the
workload accesses it or not, and 0.13 mW of leakage.

=================== ================= ============== ============= ===========
Macro               Model              Internal (mW)  Switching     Total (mW)
=================== ================= ============== ============= ===========
``u_comb.u_sbuf0``  fakeram7_256x256  2.964          0.026         3.119
``u_comb.u_sbuf1``  fakeram7_256x256  2.956          0.000         3.085
``u_comb.u_sbuf2``  fakeram7_256x256  2.956          0.000         3.085
``u_comb.u_sbuf3``  fakeram7_256x256  2.956          0.000         3.085
``u_hist.u_bank0``  fakeram_256x128   2.956          0.001         3.086
``u_hist.u_bank1``  fakeram_256x128   2.956          0.001         3.086
``u_hist.u_bank2``  fakeram_256x128   2.956          0.000         3.085
``u_hist.u_bank3``  fakeram_256x128   2.956          0.000         3.085
=================== ================= ============== ============= ===========

The synthesized netlist of release 1.0 has 122 clock gates, and 11,748
of its 12,083 flops sit behind one (97.2%). The 335 ungated flops draw
0.44 mW together, and the 122 gates 0.06 mW.

2. Gate activity
================

The workload runs 4,764 core cycles. The gates that matter for power are
listed below (enabled cycles of 4,764).

=============================================== ========= ========
Gate                                            Enabled   Duty
=============================================== ========= ========
``u_comb.u_input.u_pin_gate``                   4,735     99.4%
Combiner pipeline gates (12 gates)              2,700     56.7%
``u_comb.u_window`` entries 0 to 2              1,042     22%
``u_comb.u_sbuf0.u_clock_gate``                 968       20.3%
``u_hist.u_bank0`` to ``u_bank3`` gates         261       5.5%
``u_comb.u_sbuf1`` to ``u_sbuf3`` gates         0         0%
Tracker, control and measurement gates          0 to 209  under 10%
=============================================== ========= ========

Only ``u_sbuf0`` holds the slots that the workload uses, and the history
banks are written at initialization and once a tick.

3. Estimate with the SRAM clocks gated
======================================

A gated macro draws its clock-pin power only in the cycles of its
duty. From the figures above, the macros' model power falls from 24.72
to about 2.3 mW (est.) and the block's workload power from 57.18 to
about 34.8 mW (est.), against the locked goal of 40 mW. The eight SRAM
gates (ICGx5) add a few microwatts each. This estimate is not a
measurement: the gated design has not been routed yet (run cts-r4).

Other registers were looked for that load in every cycle for nothing.
The pin registers of ``llr_in`` (118 flops, 0.25 mW) load in 99.4% of
cycles and take a beat in 56.7%, and gating them with ``llr_in_tvalid``
would save at most about 0.1 mW (43% of their clock-pin power). The 335
ungated flops draw 0.44 mW together. Neither saving is worth a port
path on a gate enable or a gate per single flag (block specification,
section 3.3), so both stay as they are.
