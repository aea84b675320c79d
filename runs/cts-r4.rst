==========================================================
cts-r4: SRAM clock gates in the tree
==========================================================

The SRAM macros are now clocked through a clock gate of their own
(commit 9e3d98d), so the tree had to take eight more gates, one ahead of
each macro clock pin. Three tree runs were made on one placed database
(commits c797675, 746244e and a trial of the branch balancing, twelve
threads). Every stage from the floorplan on was rebuilt, because the
floorplan stage now sets the don't-use list before its setup repair
(commit 65e04d1).

1. Gate placement and size
==========================

``pre_cts.tcl`` takes each SRAM gate's clock pin off the net, and
``post_cts.tcl`` hangs it on the register tree once the tree is built,
beside the leaf of the nearest ungated register and 1 um outside the
macro halo on the pin side, in the place of release 1.0's clock buffer.
The gate then climbs the tree until its SRAM's inputs hold with 10 ps to
spare at FF, within a setup cap of 40 ps on the SRAM's inputs and on the
gate's enable.

With the wrapper's ICGx2 (first run) the SRAM clock pins had 149 ps of
slew at SS, against the 60 ps limit at TT, and the gate took 118 ps. The
same gate, resized in a trial on that database, gave the figures below
(SS, placement parasitics, ``u_comb.u_sbuf0``).

=============== ============= ================= ==================
Gate            Delay (ps)    Slew at pin (ps)  Clock input (fF)
=============== ============= ================= ==================
ICGx2 (R)       116           149               2.0
ICGx3           72            83                2.1
ICGx4           63            64                2.1
ICGx5           60            54                2.1
ICGx8DC         41            35                5.7
=============== ============= ================= ==================

``post_cts.tcl`` now replaces each SRAM gate with ICGx5 (second run).
The core clock's worst clock-pin slew is then 54.2 ps at SS. The climb
gave the following (SS for setup, FF for hold, worst input of each SRAM).

================= ========== ================= ==================
SRAM              Advance    Hold at FF (ps)   Setup at SS (ps)
================= ========== ================= ==================
``u_sbuf0``       52.5 ps    -47.5 to -16.9    125.9 to 79.1
``u_sbuf1``       62.8 ps    -49.3 to -12.4    134.0 to 76.1
``u_sbuf2``       108.9 ps   -52.9 to +11.5    207.0 to 109.3
``u_sbuf3``       118.9 ps   -56.8 to +8.9     216.3 to 111.8
``u_bank0``       77.3 ps    -36.0 to +10.3    315.0 to 246.1
``u_bank1``       82.3 ps    -38.3 to +5.9     383.6 to 316.8
``u_bank2``       98.7 ps    -46.5 to +10.6    337.1 to 231.5
``u_bank3``       139.5 ps   -68.9 to +9.0     413.9 to 292.6
================= ========== ================= ==================

The gate adds about 35 ps at FF ahead of each SRAM, so before the climb
the SRAM inputs held by -36 to -69 ps, against -17 to -68 ps in release
1.0. Two soft-buffer gates stop at the setup cap, and hold repair
buffers their inputs. The repair after the tree placed 53 hold buffers,
and hold at FF was +5.0 ps after it.

2. Setup after the tree
=======================

=================================== =============== =============
Figure (SS, placement parasitics)   Release 1.0     This run
=================================== =============== =============
Setup WNS, core_clk                 -14.2 ps        -34.4 ps
Setup TNS, core_clk                 -41.0 ps        -185.1 ps
Failing endpoints                   11              20
Hold WNS at SS                      +8.3 ps         +13.7 ps
Clock-pin slew, core_clk            52.6 ps         54.2 ps
Port-register spread                -9.7 / +16.1    -16.3 / +10.7
=================================== =============== =============

The release 1.0 column is the same report on that release's tree
database, rebuilt here from commit 1823a90. Seven of the eight worst
endpoints are input-queue entries, and the eighth is the enable of the
output skid's gate (-15.8 ps). The worst path runs from ``u_comb.u_input.pin_user[8]`` through a
five-buffer fanout tree (125 ps), the parameter read and the 15-bit
start distances, which synthesis maps as an 11-stage MAJ carry chain
(314 ps). The launch register's clock arrives at 480 ps and the queue
entry's at 459 ps, and the two branches part 224 ps from the root, so
clock skew and OCV take 51 ps of the cycle. In release 1.0 the same path
took 45 ps of skew and failed by 14 ps here.

At global route the repair ended at -51.5 ps and the route gate stopped
the run before the detailed router (``route_gate.rpt``)::

    Clock      Corner    Setup WNS    Setup TNS     Hold WNS
    core_clk   slow          -52.4       -543.7         18.1
    FAIL core_clk slow setup WNS -52.4 ps, floor -45.0

Only the input queue (18 endpoints, -52.4 ps) and the sequencer's result
path (8 endpoints, -8.6 ps) fail there. Release 1.0 read -35.6 ps on the
same queue path at global route and met it only through the route ECO.

3. Trial: pin branch balanced early
===================================

The third run balanced the llr_in pin registers' branch 25 ps short of
the target, since their own inputs come from the ports with 117 ps of
setup slack. It made the queue path worse (-50.8 ps), because the
port-register step then put delay cells back on the eight pin registers
that came more than 30 ps early, and the port-register spread grew to
52 ps (-31.1 / +21.2), over the 45 ps limit. The same idea had failed in
run cts-r3 as a launch credit. It was reverted, and the tree of the
second run was rebuilt from the committed scripts with the same result
(-33.7 ps at the end of the repair, 53 hold buffers).

4. Not done
===========

The design was not routed, so no sign-off figure and no measured power
exist for it. The input queue needs a change in its logic, since
placement, tree and repair settings have failed on it in runs cts-r3 and
cts-r4. The paths and the options are listed in the README.
