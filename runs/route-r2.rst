=====================================================
route-r2: levelled clock tree, first full pass to GDS
=====================================================

The design was rebuilt from synthesis with eight threads (RTL of commit
3220423, constraints of commit 00de8cf) through placement, scan
stitching, the reworked clock tree, global routing with repair,
detailed routing, fill and GDS, and ``make signoff`` then ran the
sign-off command and the project's own checks on the result. It is the
first pass in which every stage ran with its repair.

1. Clock tree
=============

In run cts-r1 the tree builder left the core_clk registers 131 ps apart
at SS, because it balances a clock gate's branch by estimate and 122
clock gates drive 11,623 of the 11,962 registers. The branch behind a
gate was up to 250 ps long, so the gates' enables lost that time too,
and hold repair at the fast corner needed 15,275 buffers. Five trial
trees were built on the placed database and measured before any
repair (SS, placement parasitics):

============================================ =============== ============= ========= ==========
Tree                                         core_clk (ps)   Port registers Setup WNS  Setup TNS
                                                             from mean (ps) (ps)       (ps)
============================================ =============== ============= ========= ==========
Stock builder (run cts-r1's settings)        370 to 501      -84 to +44    -225      -22,483
Stock builder, then branch delays            463 to 498      -20 to +12    -206      -23,818
Gates cloned to 24 registers, branch delays  454 to 499      -23 to +12    -307      -37,018
Clones, no insertion delay, branch delays    401 to 496      -23 to +10    -264      -31,924
No insertion delay, branch delays (chosen)   409 to 475      -23 to +12    -185      -17,141
============================================ =============== ============= ========= ==========

The builder's own insertion-delay balancing puts its delay cells below
the clock gates. With it switched off, ``clock_balance.tcl`` walks the
built tree from the top and puts a chain of delay cells at the input
of each node, as long as the earliest register below allows, so most
of the delay stands above the gates. It added 531 cells (297 and 234
in two passes on core_clk, 69 on fe_clk). Cloning the gates made the
enable nets longer and was left out. The flow's own port-register step
then found no register more than 30 ps early::

   Clock balance core_clk before: 9383 registers, 252.7 to 479.9 ps, mean 400.3 ps
   Clock balance core_clk target 440.3 ps, 234 cells of 22 ps: 9383 registers, 408.6 to 474.9 ps, mean 430.2 ps
   Port registers core_clk round 1: 1300 registers, mean 432.9 ps, 0 early

Repair after the tree left setup at -24.7 ps on 10 endpoints. Its log
reports 2,108 hold buffers (RSZ-0032), but a later count of the
instances named ``hold*`` finds 13,631 in the tree stage's database, so
the tree rework did not cut the hold buffers as the log suggested. The
final database holds 20,075.

2. Global route
===============

Global routing had no overflow, with 760 mm of wire (M2 32.2%, M3
24.9%, M4 21.2%, M5 6.9%, M6 17.7%, M7 0.6% of their tracks). Repair on
its parasitics took 54 minutes, added 6,445 hold buffers to reach the
20 ps margin and left setup at -32.5 ps. The route gate read::

   Clock      Corner    Setup WNS    Setup TNS     Hold WNS
   core_clk   slow          -33.3       -337.0         34.9
   fe_clk     slow            0.0          0.0         44.8
   core_clk   fast            0.0          0.0         19.2
   fe_clk     fast            0.0          0.0         18.3

The failing setup paths are the combiner's input queue entries (the
parameter read and the subtraction of the stream's start from the
buffer length in one cycle) and the sequencer's ``resolved`` register,
with the output queue's clock-gate enables from ``llr_out_tready``
(DR-27) next.

3. Detailed route and GDS
=========================

The detailed router converged from 28,849 violations after the first
pass to none, as in run route-r1, in 80 minutes at a peak of 37 GB.
The routed wire is 613.9 mm (M2 144 mm, M3 192 mm, M4 144 mm,
M5 43 mm, M6 88 mm, M7 2.1 mm). Fill, the final report and the GDS
merge followed without error.

4. Sign-off
===========

The stages of ``make signoff`` after the route were run by hand, in the
same order, because the functional constraints had changed during the
run (the scan-port delays of commit 85704a9 and later): through make,
the changed constraints would have restarted the flow at synthesis.
The flow therefore ran with the constraints of commit 00de8cf, and the
sign-off read the committed ones. The whole ``signoff run`` ended::

   SIGNOFF OPEN pssch (not signed off): 24 passed; open: rtl, slack, clocks, electrical

Its timing group was then run again (``--only slack,clocks,constrained,
exceptions,sdc --record``) after the reset pins in shift mode were given
back the tester's timing, which the first run had bounded by one core
period by mistake (setup -5.8 ns from ``core_rst_n``).

The figures of the sign-off run are listed below.

========================= ============================= =====================================
Check                     Specification                 route-r2
========================= ============================= =====================================
Setup, func, SS           >= 0                          -30.5 ps, 43 endpoints, TNS -366 ps
Setup, func, TT and FF    >= 0                          +105.1 ps, +143.4 ps
Setup, shift              >= 0                          met at all corners
Hold, func                >= 0                          -37.6 ps (SS), -27.1 (TT), -23.6 (FF),
                                                        on ``scan_in`` paths only
Hold and removal, shift   >= 0                          -28.5 ps (``scan_in``), removal -32.2 ps
                                                        (``core_rst_n``)
Port-register skew        <= 45 ps                      27.3 ps
Clock skew, insertion     not limited                   65.4 ps, 364 ps at SS
Clock-pin slew, TT        <= 60 ps                      78.9 ps on 9 of 11,962 pins
Static IR drop            <= 3% a rail                  0.50% (3.5 mV)
DRC                       no class beyond a stock block 0 (37,464 stock markers not judged)
LVS, routing, grid        pass                          pass
Equivalence, crossings    pass                          pass
Bench on the netlist      pass                          22 of 22
RTL against the netlist   pass                          fail (see below)
Placed cells, utilization about 50,000, 52% start       103,534, 58.7%
Power, workload           not limited                   57.4 mW (44.7 mW of it in the macros)
========================= ============================= =====================================

The project's own checks all passed on the final database: the scan
shift simulation through 8 chains and 11,957 flops, and its
broken-chain case; the four-state check and its case; and the
floorplan check (utilization 58.7%, SLVT on 7.4% of the cells, the
reserved M7 tracks free).

5. Misses
=========

The setup misses at SS are the combiner's window insert
(``u_comb.u_issue.insert_window_offset`` to ``u_comb.u_window`` entries),
the input queue and the sequencer. They were 33 ps at global route and
are 30 ps after routing. The hold and shift misses lie on the
``scan_in`` paths and the reset synchronizer, which had no delays in the
constraints that the flow repaired against. Six ``scan_in`` pins have
no input buffer, and five pins are over the slew limit at SS. The rtl
check fails as in run route-r1: the synthesized netlist names the bits
of an unpacked array as one vector (``rssi_sum_held[0][36]`` for the
RTL's ``rssi_sum_held[1][0]``), so 3,225 RTL registers find no partner
and the registers that they feed read as different. Each miss stands in
``signoff/pending``.
