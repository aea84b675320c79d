==================================================
function-r1: bench and mutants on the first RTL
==================================================

The eleven bench runs and the mutation check were run through the
sign-off command (``--only lock,design,bench`` and ``--only mutants``)
on the RTL of the first complete design. Three rounds decided the state
at commit a6adcb1.

1. RTL as Yosys reads it
========================

The first mutation run stopped before drawing any mutant, because the
bench failed on the design as Yosys reads it through slang, while it
passed on the RTL itself:

::

   error run: with no mutant on, run test=workload,seed=1 of pssch_tb
   does not pass on the RTL as Yosys reads it
   report beat 1 of type 12: got c000800080008008, expected f0c1b09fb08bb088

Every history row came back with its S-RSSI and RSRP codes at zero and
its flags right. The measurement unit wrote the codes into the row by a
part-select with a variable base (``row_data[16*s +: 7] <= code``), and
Yosys lowered that write wrongly. The synthesized netlist had the same
fault, since the flow reads the RTL the same way. The row is now written
by constant slices under a decode of the subchannel (commit c61db30),
and the bench passes on both forms. Such writes are avoided in the
whole RTL.

2. Mutants
==========

The table below gives the two rounds of the mutation check. The draw
follows each expression's text, so both rounds drew the same mutants.

========= =============== ================== ==========================
Round     All (of 30)     Control (of 20)    Survivors
========= =============== ================== ==========================
1         27 caught       17 caught          6
2         29 caught       20 caught          1
========= =============== ================== ==========================

The survivors of round 1 got these tests: a one-bit difference in each
pairing field (gap, frequency, MCS, priority), layout changes around an
fe reset, repetition laps over word boundaries on sixteen lengths, and
slot tags that change after a stream's first beat.

One survivor remains. ``u_ctrl.tick_settling`` stuck at 1 makes SCI
packets wait while the history or the tracker is busy for reasons other
than a tick. It changes only when a packet is taken, and the interface
specification states no rate for the SCI port, so no test can tell it
from the design without a rate that the specification does not give.
It stays listed here until the specification states one.

3. Bench figures
================

======================== ========= =======
Figure                   Limit     Value
======================== ========= =======
combine_cycles           1,400     1,360
combine_latency          8         8
Bench CPU time, 11 runs  40 s      2 s
======================== ========= =======

4. Not run
==========

Gate-level simulation, coverage, the four-state Icarus run and the scan
shift simulation were not run. The combiner does not build with
``LANES`` = 8, so the latency check at 8 lanes of the review's DR-9 was
not run.
