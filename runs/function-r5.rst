=======================================================
function-r5: seven faults at the ports, tests and mends
=======================================================

Seven faults were found at the block's ports on the RTL of commit
d9d4637. Each has a bench case that fails on that RTL and passes on the
mended RTL of commit 3779487. The bench source is no longer locked, so
the cases are new stimulus files from ``tests/cases/generate.py`` and
the reference model, which needed no change. The locked cases are
byte-identical.

Sign-off allows twelve bench runs, and the twelve are taken by the
locked cases. A run now takes a list of cases (``+test=a,b``), each
started from a fresh power-up of the bench at the clock phase of time
zero, so every case prints the same errors, cycle counts and figures
inside its run as alone. The new cases join the run of the same subject.

1. Faults and cases
===================

The first error of each case on the RTL of d9d4637 is given below.

======================== =================================== =========================================
Case (run)               Fault                               First error before the mend
======================== =================================== =========================================
``reset_handshake``      ``llr_in_tready``, ``sci_tready``,  port open at edge 1 after core_rst_n
(registers)              ``report_tvalid`` and               fell: llr_in_tready 1 ... llr_out_tvalid
                         ``llr_out_tvalid`` high at the      1 report_tvalid 1, transfers taken:
                         first edge after ``core_rst_n``     llr_in llr_out report
                         falls
``stopped_clock_reset``  stale row crosses twice after a     report beat 2 of type 3: got
(fe_reset)               core reset with ``fe_clk`` stopped  3050000000020100, expected
                                                             3050000000000100
``stopped_clock_power_   a dropped row counted with          report beat 5 of type 3: got
up`` (core_reset_rows)   ``fe_clk`` never clocked            3050000000010100, expected
                                                             3050000000000100
``history_stall_row``    row t + 1 lost while a history      report beat 36: got 0000000000000000,
(registers)              answer waits on ``report``          expected 8009c02f0000b09e
``subch_write_row``      no row for a subframe that starts   report beat 7: got 0000000000000000,
(registers)              1 to 3 fe cycles after a SUBCH      expected f0bff0c1f0bfb08a
                         write
``release_once``,        a second release event for a        report beat 6: got 1401000000000000,
``release_expiry``       released slot                       expected 10020104b6000000
(stale_slot)
``second_slot_stream``   an empty tail beat after a stream   llr_out beat 589: last 0, expected last
(large_block)            tagged with a large block's second  1; llr_in_tready low 11 cycles, expected 1
                         slot
``combiner_waits``,      a wait on a beat after the first    llr_in beat 60 reached llr_out after 9
``wait_after_crossing``  stored one, lost until the input    cycles; llr_in beat 45 reached llr_out
(small_block)            pauses                              after 10 cycles
======================== =================================== =========================================

2. Causes and mends
===================

* Reset handshakes (commits 4273b12, ab7b8e0). The four port flags were
  registers cleared by the synchronous effect of ``core_rst``. Each is
  now gated by ``core_rst``, which is asserted asynchronously, as
  ``crc_tready`` already was, one gate after its register.
* Crossing reset (commit 4f6626e). ``cdc_reset`` released a half when
  the other's echo returned, before the other half's cleared toggle had
  crossed, and at power-up the echo could come from fe flops never
  clocked. It is now a four-phase handshake in both directions
  (specification, section 3.2). The proofs of ``make prove`` were moved
  to it, with a bounded check that a row is captured only while the fe
  side holds it, and a control run that fails.
* History stall (commit 8c43549). The history's sequencer took a row
  only when idle. It now takes and files a crossing row in each cycle in
  which an answer beat waits for ``report_tready``, with the row's bank
  address in a register of its own.
* SUBCH write (commit 318185e). The measurement's ``configured`` fell
  for the two fe cycles of a layout load. It is now a register set once
  the first boundaries are in place, and cleared only by a crossing
  reset.
* Second release (commit b1de62a). ``crc_hit`` is registered from
  ``busy`` one cycle earlier, so it could mark a slot freed at the same
  edge. The pending branch now also needs ``busy``. A repeated passed
  CRC gave the same second event, and is mended by the same change.
* Second-slot stream (commit b517fb8). The owner check accepted a large
  block's second slot, and the tail decision tested d instead of
  min(d, L). The second slot is now owned by no stream (interface
  specification, section 5.7), and the tail needs d and L both nonzero.
* Combiner waits (commits a2079e2, 2131721, model 0417d94). An operation
  could be held at E3 for a window entry after the stream's first stored
  beat. The first stored beat now waits until a spare entry is free as
  well, entries can be replaced after 3 idle cycles, and fills go ahead
  during the same-block hold. The write pipeline's Murphi model has the
  same rules and passes (3,976,645 states).

3. After
========

On the merged RTL (commit 3779487) every case passes, with the
existing cases unchanged::

   workload               BENCH PASS  ran 4763 core cycles  FIGURE combine_cycles 1360 FIGURE combine_latency 10
   small_block            BENCH PASS  ran 9666 core cycles
   stale_slot             BENCH PASS  ran 8436 core cycles
   large_block            BENCH PASS  ran 19363 core cycles
   fe_reset               BENCH PASS  ran 26212 core cycles
   core_reset_rows        BENCH PASS  ran 7847 core cycles
   registers              BENCH PASS  ran 27152 core cycles
   XCHECK PASS: no control output unknown in 600 cycles after reset

The four-state check also passes on that RTL's synthesized netlist
(build of run release-r2).

4. The latency figure
=====================

``FIGURE combine_latency`` is now the largest latency over every beat
of the timed retransmission. Only beats behind ``llr_out`` back-pressure
(with the delay that it leaves until the input pauses) and beats taken
while an earlier stream was still in the combiner are left out. The
workload and workload_tail runs read 10 cycles, against 8 before, on
the old and on the mended RTL alike: the three beats behind the beat
that splits at L leave after 9 cycles and the three behind the beat
that crosses N and splits at L after 10. The limit of 8 cycles is not
met, and the goal stands in ``signoff/pending``.

5. Not covered
==============

* The mutant ``'taken_stream == op_stream' inverted`` in
  ``u_comb.u_issue.taken_access``, new with the start-wait mend,
  survived the bench. Case ``stored_after_gap`` (a retransmission with
  one unstored beat that ends exactly at N) now catches it, and the
  mutant check leaves only ``u_ctrl.tick_settling`` stuck at 1, as in
  release 1.0 (29 of 30 and 20 of 20).
* With the crossing reset's pending flags (commit c3e8849), the mutant
  ``u_cdc_reset.fe_acknowledge`` stuck at 1 in the restart branch
  survived the bench. Cases ``fe_reset_restart`` and
  ``core_reset_restart`` give a second reset of the shortest length 0 to
  2 cycles after each reset, at ten clock phases, and read the rows back.
  They fail on that mutant and on its core twin, and the mutant check
  again leaves only ``u_ctrl.tick_settling``. They reach the branch with
  little margin, since it needs the reset to end while the old answer is
  still up.
* The bench allows a first beat the nominal latency plus one start wait
  of three cycles. Four one-beat owning initials followed at once by a
  retransmission gave a first beat of 12 cycles on the mended RTL, over
  the bench's 11, in a scratch run. Section 6.7 of the interface
  specification does not hold such a beat to the limit, since other
  streams are still in the combiner, and no case sends it.

* Two random-traffic forms of the combiner waits, a start hold of 4
  cycles behind a stream of the same slot and code block and a hold of 2
  cycles after a stream that does not own its slot, were not reproduced
  by the bench. Cases ``follow_wait`` and ``unowned_hold`` run those
  settings and pass on both RTLs. The mend's scratch runs reproduced
  them on the old RTL and not on the new. Section 6.7 of the interface
  specification allows both forms: in each, the extra cycle is owed by a
  beat among the last five before it that crossed N, or crossed N and
  split at L, which the input queue takes before ``llr_in_tready``
  falls. They need no case and no mend.
* The unknown ``sci_tready`` and ``report_tvalid`` of a four-state run
  with ``fe_clk`` idle from power-up were not reproduced. The locked
  four-state bench always clocks both domains, and Icarus takes an
  unknown condition as false in the RTL.
* ``stopped_clock_power_up`` depends on Verilator's random start. Seed 7
  shows the fault on the old RTL, and four of the first 40 seeds did.
* The check that a row is captured only while the fe side holds it is
  bounded at 40 steps. k-induction on it was left undecided.
* While a history answer waits on ``report``, ticks wait at ``sci``. If
  the port stalls for two subframes or more while ticks are sent on
  time, the row after the held tick is discarded in the fe domain
  without a count, as interface specification section 9.4 allows.
