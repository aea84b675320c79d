==================================================
function-r1: bench and mutants on the first RTL
==================================================

The eleven bench runs and the mutation check were run through the
sign-off command (``--only lock,design,bench`` and ``--only mutants``)
on the RTL of the first complete design. Three rounds decided the state
at commit a6adcb1, and a fourth round at 7e354a9.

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

The table below gives the rounds of the mutation check. The draw
follows each expression's text, so rounds 1 and 2 drew the same
mutants. Rounds 3 and 4 ran on the combiner as changed for timing and
for the dirty-victim fill (commits ed21e07 and 3220423), whose new
expressions moved part of the draw.

========= =============== ================== ==========================
Round     All (of 30)     Control (of 20)    Survivors
========= =============== ================== ==========================
1         27 caught       17 caught          6
2         29 caught       20 caught          1
3         28 caught       20 caught          2
4         29 caught       20 caught          1
========= =============== ================== ==========================

The survivors of round 1 got these tests: a one-bit difference in each
pairing field (gap, frequency, MCS, priority), layout changes around an
fe reset, repetition laps over word boundaries on sixteen lengths, and
slot tags that change after a stream's first beat.

Round 3 left a new survivor in the combiner: the eviction write-back
aimed at the other macro of a pair, for macros 2 and 3 only. The
existing eviction cases all evicted from macro 0. Round 4 adds guards
on every slot and repeats the eviction cases on slots 4, 6, 0 and 2, so
that each evicted word and the pair's other macro are read back.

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
