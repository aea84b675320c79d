=====================================================
function-r6: the tick_settling mutant and its case
=====================================================

Sign-off's mutation check had left one survivor in its draw since run
function-r1, ``u_ctrl.tick_settling`` stuck at 1 at the clearing branch
of ``rtl/ctrl.sv``. In the synthesized netlist the mutation sticks the
hold input of the clearing mux, so the flag's next value becomes
``tick_valid | ~ready`` in place of ``tick_valid | (~ready &
tick_settling)``, where ready is ``tick_ready_track & tick_ready_hist``.
The parser then holds the first beat of every packet at ``sci`` while
the history or the tracker is busy, not only after a tick.

That is visible at the ports. A write taken while a history answer
waits on ``report`` must reach the fe domain within 16 fe cycles
(interface specification, section 11.1), and the mutant holds it until
the answer has left. The new bench case ``write_during_answer`` holds
``report_tready`` low on an answer, writes SUBCH (8 subchannels of 4
PRBs), starts a subframe 20 fe cycles later with one full-scale beat in
PRB 12, and then reads that row. Its expected beats are written in the
bench from the specification (subchannel 3 at code 101, busy and
sensed), and the case joins the registers run, so the run count stays
at twelve. No RTL or locked file changed.

On a copy of the RTL with the mutation made by hand the case fails::

   pssch_tb: SUBCH write taken by core cycle 347
   case write_during_answer: fail, 1 errors, first: report beat 4 of type 0: got 00000000c0650000 last 0, expected c065000000000000 last 0
   BENCH FAIL

On the RTL of commit 80e7c84 (the RTL of run release-r3) sign-off's
bench and mutant checks read::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        16 of 16 items passed, 22 s
   figures: bench_combine_cycles=1360 bench_combine_latency=10 bench_combine_total_cycles=1682
   PASS  mutants      2 of 2 items passed, 199 s
   all      pass 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)
   control  pass 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

The same draw in run release-r2 (RTL of commit 3779487) also left a
control mutant, ``'taken_stream == op_stream'`` inverted at
``rtl/comb_issue.sv:281``. The case ``stored_after_gap``, which joined
the small_block run after that run, now catches it.

========================= ================= =================
Mutants caught            run release-r2    run function-r6
========================= ================= =================
All (draw of 30)          29 of 30          30 of 30
Control (draw of 20)      19 of 20          20 of 20
========================= ================= =================

The latency figure stays at 10 cycles against the limit of 8, as in run
function-r5.
