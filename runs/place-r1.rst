=========================================
place-r1: first synthesis and placement
=========================================

The full design, with every unit, all eight macros and ``LANES`` = 16,
was synthesized at SS and placed on the designed floorplan by
``make place`` at commit 7345afe (RTL as of c61db30). Eight threads
were pinned. The picture shows the placed flops coloured by unit
(combiner blue, tracker orange, measurement green, history purple,
control red) and the combinational cells in grey, over the macro row.

.. image:: layout.png

1. Synthesis
============

Synthesis gave 80,338 cells (12,151 flops, 121 clock gates) and
10,083 um2 of standard cells, against the plan's estimate of about
50,000 cells and 6,300 um2. The flops by unit were combiner 5,394,
tracker 3,323, measurement 2,367, history 387, row crossing 294,
control 254 and configuration crossing 107. The tracker's code-block
parameter table (32 entries of 68 bits) and the combiner's window and
output queue are the largest items. The SLVT share was 11.2%.

``LANES`` stays at 16. The locked goal of 1,400 cycles for a 21,600-LLR
retransmission needs 16 LLRs a cycle, since 8 lanes would take about
2,700 cycles, and the combiner is built for 16 lanes only. The cell count
is therefore set by the function, not by the lane count, and stands 60%
above the plan's estimate.

2. Floorplan
============

The core follows from the synthesized area at 52% and 1.6:1.

======================== ==================================
Item                     Value
======================== ==================================
Synthesized area         26,873 um2 (cells 10,083, macros 16,790)
Core                     287.55 x 179.55 um (52.05%)
Die                      291.87 x 184.04 um
Macro row                243.9 um of 287.55 um
Channels                 14 um (soft buffer), 8 um (history)
Placed utilization       54.5% (cells 11,367 um2)
======================== ==================================

3. Timing
=========

Setup repair before legalization took the worst core path from -279 ps
to -39.6 ps. The 46 failing endpoints all lie on one structure, from
``u_comb.u_issue.select_fill_pair`` to ``u_comb.u_window.old_values``.

::

   Clock          WNS (ps)     TNS (ps)    Failing
   core_clk          -39.6       -620.0         46
   fe_clk            533.8          0.0          0

   u_comb.u_issue.select_fill_pair$_DFF_P_/QN   58.6
   place16714/Y (BUFx12f_ASAP7_75t_SL)         159.7
   place16712/Y (BUFx6f_ASAP7_75t_SL)          236.4
   ... 19 gates of word select and lane extract
   u_comb.u_window.old_values[3]$_DFF_P_/D     893.3   required 853.7

The select register drives the 5:1 word select of all 256 bits through a
four-level buffer tree (236 ps) before about 20 levels of select and
extract. The miss is within 5% of the period (45 ps), the aim at this
stage, and the fix is in the RTL: a decoded, duplicated
select, so that the buffer tree leaves the path. The crossing bounds
have about 750 ps of slack, and fe_clk has 534 ps.

4. Congestion
=============

The placer's routability estimate ended at a weighted congestion of
1.02 (0.4% of tiles over). A trial global route on the placement before
repair had no overflow, with M2 at 29%, M3 20%, M4 19%, M5 6.5%, M6 14%
and M7 0.6% of their tracks. The channels held 5% to 33% of their area
in cells, before the hold buffers of the macro inputs.

5. Not run
==========

No clock tree, routing, hold analysis, IR drop, DRC or LVS was run.
Scan chains are not stitched, so the chain balance was not checked.
``scan_en`` drives about 24,000 pins unbuffered, which the tree step
must buffer.
