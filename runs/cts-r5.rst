==========================================================
cts-r5: scan flops sized by the repair from the tree on
==========================================================

Run cts-r4 stopped at the route gate on the input queue. Its launch
register, ``u_comb.u_input.pin_user[8]``, stayed SDFHx1 (57 ps from
clock to output, into a five-buffer fanout tree of 125 ps), because the
repair's don't-use list from the tree on still held ``SDF*``. That
pattern keeps synthesis from mapping scan flops, which
``scan_swap.tcl`` puts in later, and it also kept every repair from
sizing them. The route ECO of release 1.0 ran without a don't-use list
and so could size them, which is how that release met the same path.

1. Trial and change
===================

One setup repair pass on the tree database of run cts-r4, with ``SDF*``
taken off the list and nothing else changed, read as follows (SS,
placement parasitics, 20 ps margin)::

    worst slack max -34.4     (before)
    final |  0 | 326 | 13 | 5 | 44 | +0.0% | -19.309 | -3429.4 | -38.6 | 10 | ...g_queue[0].entry[14]
    worst slack max -19.3     (after)

``flow/flow.mk`` now passes ``REPAIR_DONT_USE``, the tree's list without
``SDF*``, to the tree, global-route and route stages and to the
kit-update ECO (commit 8634b74). The project's don't-use audit already
counts scan flops as placed by the flow, so it still fails on every
other barred cell.

2. Result
=========

The tree stage was run again from run cts-r4's placed database (twelve
threads). Its figures are given below with those of run cts-r4.

=================================== ============== ==============
Figure                              cts-r4         cts-r5
=================================== ============== ==============
Setup WNS at SS, core_clk           -34.4 ps       -16.8 ps
Setup TNS at SS, core_clk           -185.1 ps      -52.3 ps
Failing endpoints at SS             20             7
Hold WNS at SS / FF                 +13.7 / +5.0   +15.7 / +5.0
Hold buffers after the tree         53             54
Clock-pin slew at SS / FF           54.2 (SS only) 54.2 / 33.2
Port-register spread at SS          -16.3 / +10.7  -16.3 / +11.1
Global route, setup WNS at SS       -52.4 ps       -33.5 ps
=================================== ============== ==============

The worst endpoints after the tree are the input queue's head entry
(-16.8 ps), the enable of the output skid's gate (-15.8 ps) and the
enable of the control unit's input gate (-6.2 ps). Global route passed
the route gate's floor of -45 ps, and the detailed router started
(run route-r10).

3. SRAM paths after the tree
============================

The worst path into each SRAM's inputs and out of its read data, on the
tree database of this run (setup at SS, hold at FF, placement
parasitics, 10% derate on the SRAM arcs, after the tree's hold repair),
is given below in ps.

========================== ========== ========== ========== ==========
SRAM                       In, setup  In, hold   Out, setup Out, hold
========================== ========== ========== ========== ==========
``u_comb.u_sbuf0``         +64.7      +18.5      +333.2     +165.9
``u_comb.u_sbuf1``         +61.7      +23.5      +353.4     +167.9
``u_comb.u_sbuf2``         +108.0     +11.6      +341.4     +146.0
``u_comb.u_sbuf3``         +105.7     +12.9      +365.7     +134.7
``u_hist.u_bank0``         +306.9     +9.2       +183.9     +219.0
``u_hist.u_bank1``         +344.9     +8.4       +184.2     +216.3
``u_hist.u_bank2``         +288.2     +5.7       +255.0     +181.6
``u_hist.u_bank3``         +349.6     +24.4      +301.2     +160.1
========================== ========== ========== ========== ==========

The soft-buffer inputs come from the issue registers of stage E3, and
their read data go to the read registers of stage E5 through the pair
select. With the gates advanced as in run cts-r4, the E3 side keeps at
least 61.7 ps of setup and the E5 side at least 333 ps, and every SRAM
input holds at FF. The 54 hold buffers of the tree stage are 0.06% of
the placed cells, against a limit of 5%.
