=====================================================
place-r2: placement after the combiner timing fixes
=====================================================

The RTL of commit 3220423 (the read-word register and decoded word
select of ed21e07, and the dirty-victim fill) was synthesized and placed
by the committed flow stages through detailed placement, and the setup
report was taken from the placed database with the committed functional
constraints. The flops coloured by unit are shown over the macro row.

.. image:: layout.png

1. Cause and fix
================

In place-r1 every failing endpoint lay behind one register, the window's
fill-pair select, which drove the 5:1 word select of all 256 bits
through a four-level buffer tree. The read word is now chosen in the
capture stage into one register, and the word select is decoded a stage
early in four copies, one for each 64-bit quarter. The buffer tree has
left the path, and the window no longer appears among the worst paths
by more than 3 ps.

2. Figures
==========

The table compares the two placements.

=========================== ================= =================
Figure                      place-r1          place-r2
=========================== ================= =================
Synthesized cells           80,338            78,301
Synthesized area (um2)      26,873            26,383
Core (um)                   287.55 x 179.55   286.42 x 179.01
Placed cells (no taps)      81,553            79,202
Placed cell area (um2)      11,367            10,917
Placed utilization          54.5%             54.4%
SLVT cells                  9.3%              5.5%
core_clk WNS / TNS (ps)     -39.6 / -620      -4.3 / -31.5
core_clk failing endpoints  46                22
fe_clk WNS (ps)             +533.8            +548.7
=========================== ================= =================

The core follows from the synthesized area at 52% and 1.6:1. Snapped to
rows and sites it came out at 51.5% of the new synthesized area.

3. Worst paths
==============

The 22 failing endpoints spread over four structures, none worse than
4.3 ps: the combiner's sequencer (beat analysis from the input queue's
head), the tracker's expiry compare and stored-share sum, the combiner's
window extract, and the input queue entry fed by the tracker's parameter
read.

::

   Clock          WNS (ps)     TNS (ps)    Failing
   core_clk           -4.3        -31.5         22
   fe_clk            548.7          0.0          0

   u_comb.u_input.g_queue[0].entry[121]$_DFF_P_/QN        66.0
   place15730/Y (BUFx6f_ASAP7_75t_SL)                   114.1
   ... 24 gates of carry and select logic (MAJx2, AND3, AO21)
   u_comb.u_sequencer.resolved[189]$_DFF_P_/D            866.7   required 862.5

4. Not run
==========

The clock tree, routing, hold, IR drop, DRC and LVS were not run on this
placement here. The placement flow settings in this run include the
clock-tree and routing stages' edits to the flow files made at the same
time (flow/config.mk, flow/flow.mk), committed with them.
