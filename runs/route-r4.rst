=================================================
route-r4: the fixes called for by run route-r2
=================================================

``make signoff`` was run in a fresh clone, eight threads
(``NUM_CORES=8``) on seven cores. Its first try, at commit db00ace,
stopped in legalization (below). The clone was then brought to commit
e5b9c6f and ``make signoff`` started again. Every stage ran again from
synthesis, since the settings file is an input of every stage, so the
run is that of commit e5b9c6f. It carries these changes against run
route-r3:

================================================= ===================================
Change                                            Reason (run route-r2 or route-r3)
================================================= ===================================
Insert enables rotated a stage ahead, 16-lane     setup -30.5 ps from the window
data rotate (RTL, commit 0d9b68b)                 offset into the window entries
Register arrays mapped word by word in synthesis  rtl check: 3,225 RTL registers
(commit 9f7ff41)                                  without a partner
A buffer beside each ``scan_in`` pin (32cf2b2)    electrical: six ports without one
Clock nets over 50 ps get a larger driver, then   clock-pin slew 78.9 ps at TT
a driver at their loads' centre (e889210)
Six delay buffers ahead of the core reset         shift removal -32.2 ps, and
synchronizer's reset pins (db00ace)               -56.1 ps in route-r3
Legalizer reach of 100 um (2782d14)               DPL-0036 in this run's first try
Slew repair 20% under the Liberty limit (e5b9c6f) five pins over it after routing
================================================= ===================================

1. Flow
=======

The first try stopped in detailed placement, because global placement
had left one register inside a soft-buffer macro, further from free
rows than the legalizer's default reach::

   [INFO DPL-0035]  u_comb.u_window.fill_data\[191\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

With a reach of 100 um the second try ran through. The tree stage's
new steps reported::

   Scan chains: 12079 flops, 1 lockup latches, lengths 1509 to 1510 (0.07%)
   Clock slew round 1: 2 clock nets reach 50 ps at a register pin
   Clock slew: clkbuf_4_10_0_u_comb.u_input.pin_clock moved 29.8 um to the centre of its 9 loads (62.1 ps)
   Clock slew round 3: 1 clock nets reach 50 ps at a register pin
   Core reset synchronizer: six delay buffers ahead of 2 reset pins

Repair after the tree left setup at -26.5 ps and added 14,133 hold
buffers. Global route had no overflow, and its repair added 7,209 hold
buffers and took 77 minutes. The route gate read::

   Clock      Corner    Setup WNS    Setup TNS     Hold WNS
   core_clk   slow          -35.5       -421.4         32.5
   fe_clk     slow            0.0          0.0         36.7
   core_clk   fast            0.0          0.0         13.3
   fe_clk     fast            0.0          0.0         18.4

The detailed route converged to no violation in 93 minutes at a peak
of 37 GB.

2. Sign-off
===========

The sign-off run of ``make signoff`` ended::

   SIGNOFF FAIL pssch (not signed off): 23 passed; failed: rtl, clocks, record;
   open: slack, electrical

The rtl and clocks checks failed only on their pending rows, which had
nothing left to cover: the netlist now matches the RTL register for
register, and the clock-pin slew is 51.6 ps. The record check failed
because the worst hold figure moved. A second whole run with
``--record`` on the same database renewed ``runs/signoff.csv``, and the
two pending rows were removed afterwards. The project's own checks
passed: the four-state check and its case, the scan shift simulation
through 8 chains and 12,079 flops and its broken-chain case, and the
floorplan check (59.0%, SLVT 7.1% of the cells, the reserved M7 tracks
free).

The table below compares the figures with runs route-r2 and route-r3.

=========================== ================= ================= ====================
Figure                      route-r2          route-r3          route-r4
=========================== ================= ================= ====================
Setup, func, SS             -30.5 ps (43)     -23.5 ps (54)     -28.9 ps (65)
Setup, func, TT and FF      +105.1, +143.4    +158.3, +214.2    +160.6, +211.9 ps
Hold, SS / TT / FF          -37.6 / -27.1 /   +12.9 / +16.0 /   -0.96 / +3.1 /
                            -23.6 ps          +8.7 ps           +0.8 ps
Removal, shift, SS          -32.2 ps          -56.1 ps          met
Clock-pin slew, TT          78.9 ps           55.2 ps           51.6 ps
Port-register skew          27.3 ps           24.9 ps           33.3 ps
Clock skew, insertion (SS)  65.4, 364 ps      60.9, 387 ps      81.8, 393 ps
Pins over the slew limit,   5                 53                13
SS
RTL against the netlist     fail              fail              pass
Ports without a buffer      6                 6                 0
Placed cells                103,534           103,422           103,687
Wire                        614 mm            614 mm            604 mm
Core                        286.42 x 179.01   286.52 x 179.01   285.88 x 178.47 um
IR drop (estimate)          0.50%             0.50%             0.50%
Power                       57.4 mW           57.5 mW           57.6 mW
=========================== ================= ================= ====================

3. Misses
=========

The window insert passes now, and the window extract takes its place
as the worst path: 45 of the 65 failing endpoints end on
``u_comb.u_window.old_values``, from the quarter selects (-28.9 ps) and
the window offset. The tracker's stored distances (-10.6 ps, 14
endpoints) and the input queue (-16.5 ps, 6 endpoints) follow. These
paths were 3 to 21 ps short in runs route-r2 and route-r3, so the
spread between runs is about as large as the remaining miss. One input
path (``crc_tdata[3]``) misses hold by 0.96 ps at SS. The slew misses
are on the window's read-data select and the input queue's data
select.

4. Timing ECO trial on route-r3's database
==========================================

``flow/scripts/timing_eco.tcl`` was tried on the routed database of run
route-r3, with parasitics from the flow's own extraction. Before any
change it read -23.46 ps and a TNS of -509 ps, the sign-off's figures
to the picosecond. The resizer's full repair crashed on extracted
parasitics alone, and after an incremental global route it stopped on
buffering (RSZ-0074). Vt swaps alone along the failing paths reached
-15.2 ps. Vt swaps and larger sizes after the incremental global route
reached +5.1 ps with 82 swaps and 16 larger cells::

   [INFO RSZ-0051] Resized 98 instances: 16 up, 0 up match, 0 down, 82 VT
   worst slack max 5.11

The detailed route of the touched nets, fill and the final extraction
have not run, and the script's lines after the global route were
written after that trial. It is the next step for run route-r4's
database.

On route-r4's own database the script did not reach a routed result
either, since a detailed route in a session of its own routes every
net again (run route-r5, section 2). It was replaced by the route
stage's ECO hook (commit b3744e8).
