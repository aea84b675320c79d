==========================================================
cts-r6: scan_out held low outside shift
==========================================================

The four-state check, run for the first time on a netlist of release
1.1 (the tree database of run cts-r5, written with ``write_verilog``),
failed in all 600 cycles: ``scan_out`` was unknown. Every other control
output was known after reset. With ``scan_en`` low each ``scan_out``
pin showed the last flop of its chain through a buffer, and on this
stitch all eight chains end on data flops without reset (for example
``u_meas.larger_sum[34]`` and ``u_row_cdc.out_data[46]``). Release 1.0's
final netlist passed the same check only because its chain 2 ended on a
reset flop, whose known 1 decided the bench's OR of the eight bits.

``scan_stitch.tcl`` now drives each ``scan_out`` pin through an AND2x4
of the chain's last flop and that flop's scan enable, in the place of
the buffer. Outside shift the pin stays low, as the RTL ties it, and in
shift it follows the chain.

The tree stage was run with the change from a copy of run cts-r5's
placed database, in a build folder of its own (three cores, twelve
threads), and the results are below.

=================================== ============== ==============
Figure                              cts-r5         cts-r6
=================================== ============== ==============
Four-state check of the netlist     FAIL           ``XCHECK PASS``
Its failing case (core reset)       fails          fails as expected
Scan shift simulation               not run        ``SCAN SHIFT PASS 8 chains, 12079 flops``
Chain lengths                       1,509 to 1,510 1,509 to 1,510
Setup WNS after the tree's repair   -16.7 ps       -16.7 ps
Hold buffers after the tree         54             54
=================================== ============== ==============

Run route-r10 was started from run cts-r5's tree before this change, so
its database still has the buffer.
