==========================================
Naseberry-PSSCH design review
==========================================

The architecture was reviewed before design work by reviewers who had
only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets and reported the faults that they could show.
DR-1 to DR-12 come from the review of the plan, DR-13 to DR-18 from
the same review of the architecture as changed by the first fixes, and
DR-19 to DR-26 from the review of the changed combiner and tracker.
DR-27 was found in the timing reports of run route-r2. DR-28 to DR-31
come from a review of the crossing reset of release 1.1, made after its
four-phase handshake was written and by a reviewer who had no part in
it. Each
fix is in the block specification, the interface specification or the
integration notes. The
bench runs are those of the verification plan in the block
specification, section 12.3, and the result of each test or run is given
in parentheses. Bench results are from run function-r1 and placement
results from run place-r1.

The findings are listed below with their fixes and coverage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The smallest block (K = 40, N = 132, start 2) loses word alignment
       after its first wrap. Beat 16 covers positions 126 to 127, 128 to
       131 and 0 to 9, which is three words, against a one-word window
       and a one-word write buffer.
     - High
     - Two-word window read one beat ahead, two-word write buffer, and a
       beat that crosses N split into two cycles. The RTL holds the words
       in a window of four tagged entries in place of the window and write
       buffer (block specification, section 5.3).
     - ``test=small_block`` (pass), write-pipeline model (pass)
   * - DR-2
     - TBS 1,032 (N = 3,180) in QPSK with E = 2,160 per transmission.
       Positions 636 to 1,655 are stored from the initial transmission
       but not sent to the decoder.
     - High
     - The stored indices that the retransmission does not reach are
       sent as a tail run after its last beat.
     - ``test=tail_run`` (pass)
   * - DR-3
     - After a core reset alone at t = 5,000, the CBR sum restarts at 0
       while t = 5,001 subtracts a row with 6 busy subchannels, and stays
       negative.
     - High
     - All rows are written as not sensed after each core reset, and CBR
       is the ratio of running busy and sensed sums.
     - ``test=core_reset_cbr`` (pass), gate simulation from random
       starts (not run)
   * - DR-4
     - Block X frees slot 5 on a CRC pass, block Z takes it, and X's
       retransmission tagged slot 5 with combine adds into Z's copy.
     - Medium
     - The identifier is carried in the stream tag, and a stream that
       does not own its slot passes uncombined without touching it.
     - ``test=stale_slot`` (pass), slot ownership model (pass)
   * - DR-5
     - With slots 0, 2, 4 and 6 busy, a large block that needs both slots
       of one macro is refused although four slots are free.
     - Medium
     - A large block takes any two free slots.
     - ``test=large_block`` (pass)
   * - DR-6
     - History indexed by subframe number: after 10,239 the row of
       subframe 0 overwrites subframe 10,000, only 240 subframes old, and
       CBR subtracts rows 900 to 999 twice.
     - High
     - The row pointer counts ticks modulo 1,000, and requests name rows
       by age.
     - ``test=subframe_wrap`` (pass)
   * - DR-7
     - After an odd number of rows, an fe reset alone clears one toggle
       and the core side sees a false row. A core reset alone takes the
       last row twice.
     - High
     - Both halves of each crossing are reset when either domain is
       reset, and the configuration is sent again after a reset.
     - ``test=fe_reset`` (pass), ``test=core_reset_rows`` (pass)
   * - DR-8
     - 21,600 16QAM LLRs at a rate near 0.7 give three code blocks of
       N = 15,372. Numbered in one sequence, positions reach about 38,000
       and wrap onto the wrong rows.
     - High
     - N, E and start positions per code block from the SCI packet, and
       each code block stored in its own share of the slot (DR-14).
     - ``test=large_block`` (pass)
   * - DR-9
     - With 8 register stages, the second half of a beat at 8 lanes
       leaves after 9 cycles, against a limit of 8.
     - Medium
     - The fix planned 7 stages, with the output register taking the
       saturated sums of stage 6. The combiner as built has 8 register
       edges and a latency of exactly 8 cycles at 16 lanes, and
       ``LANES`` stays at 16 to meet the latency limit. The lane datapath
       is 25.7% of the cells, and the planned size is corrected to the
       16-lane count (block specification, sections 2.1 and 5.2).
     - ``test=workload`` at 16 lanes: 8 cycles for a beat with no split
       or wait, and ``combine_latency`` 10 over every beat, with the
       beats behind a split, which misses the limit (run function-r5).
       Run synth-h1 for the cells of each unit and of the lane datapath.
       No 8-lane combiner was built or run.
   * - DR-10
     - 1,046 nets leave the channel between a soft-buffer pair. At 65% of the
       vertical tracks the row needs 282 um of a 266 um core.
     - High
     - One write-data bus per pair and the 2:1 read select in the
       channel, giving channels of 14 um and 8 um and a row of 244 um.
     - Channels of 14 and 8 um at placement, a trial global route
       without overflow, and cells filling 5% to 33% of the channels
       before hold buffers (pass). Global route after the clock tree and
       repair without overflow (760 mm of wire), and detailed route with
       no violation left (614 mm), in run route-r2 (pass).
   * - DR-11
     - Reserved M7 tracks are 0.192 um apart. A strap over both free
       tracks is 0.096 um wide, which needs 0.072 um of spacing, and any
       wider strap covers a reserved track.
     - High
     - Single-width M7 supply pins on the free tracks of every 16th
       group, joined to M6 by single V6 cuts.
     - M7 tracks 3k removed from the block's routing grid, supply pins
       on free tracks, the floorplan check on the final database, and
       the sign-off DRC of the GDS with no error beyond a stock block's
       (run route-r2, pass).
   * - DR-12
     - Gated registers are one ICG delay (60 to 100 ps at SS) later than
       the ungated ``tvalid`` and ``tready`` registers, against a port
       skew limit of 45 ps.
     - Medium
     - Stock tree builder with the clock wire on M5 and its own
       insertion-delay balancing off, then delay cells at the inputs of
       the tree's branches, above the clock gates where the registers
       allow, and leaf delay cells on early port registers. Port skew is
       checked at SS and FF.
     - Run cts-r1 missed (up to 58 ps at SS). With the tree's branches
       levelled by delay cells above the clock gates, the sign-off
       clocks check reads 27.3 ps at the worst corner (run route-r2,
       pass).
   * - DR-13
     - A retransmission that never arrives keeps its slot held for ever.
       Eight lost retransmissions in a row leave no slot free.
     - High
     - Each held or paired slot expires at n + gap + margin (margin a
       register, default 4), unless streaming.
     - ``test=stale_slot`` with eight lost retransmissions (pass), slot
       ownership model (pass)
   * - DR-14
     - When the soft buffer overflows, the whole shortfall falls on the
       last code block, while the tail run claims to send every position.
     - Medium
     - Equal shares of whole 64-value words per code block, a truncated
       flag in the event, and a tail run of every stored position.
     - ``test=large_block`` (pass), ``test=tail_run`` (pass)
   * - DR-15
     - A reset of one domain reaches the other domain's synchronous-reset
       logic asynchronously and can change a register inside its setup
       window.
     - High
     - The crossing reset enters the other domain through a two-stage
       synchronizer for assertion and release, and is held by the source
       until acknowledged (``cdc_reset``).
     - ``test=fe_reset`` (pass), ``test=core_reset_rows`` (pass), the
       crossings check of sign-off (pass in runs route-r2
       and route-r4)
   * - DR-16
     - After an fe reset alone, the measurement runs on its default
       configuration until the next register write.
     - Medium
     - The core side sends the configuration whenever the crossing leaves
       reset, and no row is measured before it has arrived and a
       subframe has started.
     - ``test=fe_reset`` (pass)
   * - DR-17
     - Nothing ties a row to its tick, so a row that is late by one tick
       is filed against the wrong subframe.
     - High
     - Rows carry their subframe number across the crossing and are filed
       into the open row whose tick had that number. The CBR window
       closes a row three ticks late.
     - ``test=subframe_wrap`` (pass)
   * - DR-18
     - Without a slot, a block with repetition wrap is decoded from its
       last lap only, since each output supersedes the one before.
     - Medium
     - Output beats carry an uncombined flag. Uncombined LLRs add to
       earlier copies, and stored outputs supersede them.
     - ``test=registers`` (pass), ``test=random_mix`` (pass)
   * - DR-19
     - The worst core path at placement, from the fill-pair select
       register through its buffer tree, the 5:1 word select and the
       extract, misses by 39.6 ps before clock skew, routed parasitics
       and the ECO's wire capacitance.
     - High
     - Decoded, duplicated select, so that its buffer tree leaves the
       path, and the read word chosen in the capture stage.
     - Run place-r2: the window's worst endpoint at -2.9 ps, the block's
       at -4.3 ps (open until the clock tree and routing)
   * - DR-20
     - After ``llr_out`` back-pressure ends, every later beat of a long
       stream leaves after 10 cycles, because the output queue drains
       only when the input pauses.
     - Medium
     - A beat is without contention only when ``llr_out_tready`` has been
       high from 8 cycles before the first beat of its run was taken, a
       run ending where no beat is taken at ``llr_in`` for 8 cycles
       (interface specification, section 6.7).
     - ``test=workload`` and the bench's latency check (pass)
   * - DR-21
     - A retransmission right behind its initial on one macro
       (N = 3,084, d = 1,521) needs two words that are not held and finds
       no clean entry for the second. Its first beat waits three cycles
       for a write-back, against two allowed.
     - Medium
     - The first beat of a stream that owns its slot may wait up to three
       more cycles, and a dirty window entry can take a fill before its
       write-back.
     - Two cases in ``test=tail_run`` (pass after the dirty-victim fill;
       they waited four cycles before it), write-pipeline model of the
       four-entry window (pass, 3,594,553 states, first access waits at
       most three cycles)
   * - DR-22
     - A core reset in mid-stream restarts identifiers at 0. A stale CRC
       result for identifier 0 releases the slot of the next block, and
       the rest of the cut stream passes as a new stream.
     - Medium
     - The demapper and the decoder drop every stream and CRC result
       tagged before the reset and do not continue a cut stream. An
       epoch bit in the tag was not taken, because the tag width is fixed
       and the upstream units are reset with the core domain, whose
       packets in flight are lost anyway.
     - ``test=core_reset_cbr`` with a stream cut by the reset (pass)
   * - DR-23
     - With E below N, the tail runs add output beats. Two code blocks of
       N = 13,260 and E = 10,800 take about 1,670 cycles against 1,400.
     - Medium
     - The limit is read as counting from the first beat taken to the
       last combined beat out, with E at least N and no tail run. The
       tail run leaves through the 16-LLR output port, so no design
       change carries it within the limit.
     - ``test=workload``, 1,360 cycles (pass). The E < N case is
       calculated only.
   * - DR-24
     - A stream right behind a beat that split in the stream before
       leaves its first beats after 9 cycles, and the rule counted extra
       cycles in its own stream only.
     - Low
     - The four beats counted are the four taken at ``llr_in`` before
       the beat, in any stream.
     - Bench latency check across streams, case in ``test=small_block``
       (pass)
   * - DR-25
     - The hold register of ``llr_in_tready`` is set through two gates
       after the ``llr_in`` pins, against the rule of one gate.
     - Low
     - The hold path is a stated exception, because it must see the last
       beat of a stream in the cycle in which that beat is taken. The
       ready count assumes an arrival in every cycle, so it has no path
       from the pins and needs no exception.
     - Hold path with 174 ps of slack at placement (run place-r1)
   * - DR-26
     - The block specification said that every split beat leaves as two
       beats, and gave no length for the same-slot hold, which read as
       one cycle leaves a gap of two cycles between streams at any N.
     - Low
     - An N split gives one output beat and only an L split gives two.
       The hold lasts up to two cycles, and the bypass compares positions
       across streams at any N.
     - ``test=small_block`` for N splits and for d = 56 at N = 132 right
       behind its initial (pass)
   * - DR-27
     - ``llr_out_tready`` passes through the take, load and pop terms to
       the clock-gate enables and entry selects of all seven output-queue
       entries (about 1,000 registers), against the rule of one gate
       after the pins. After the clock tree the path to the enable of
       entry 0 is 19 ps short at SS, with placement parasitics.
     - Medium
     - The output queue moves on a registered skid flag, and a skid
       register beside the pin register takes the head when
       ``llr_out_tready`` is low. The ready reaches the two clock gates
       and the flags through one gate, and the queue has six entries so
       that the stage still holds the eight credits (block specification,
       section 5.3).
     - Run route-r2 (fail, -19.2 ps, before the fix). Bench with random
       back-pressure (pass, ``combine_latency`` 8). Runs route-r3 and
       route-r4 (pass, the worst path from ``llr_out_tready`` has
       +106.8 ps at SS in route-r4).
   * - DR-28
     - The fe domain is reset while ``core_clk`` is stopped just after
       the row crossing's request toggle has been seen. When the clock
       starts, the core half learns of the reset only at its second edge,
       so the row in flight is captured and filed although the reset was
       asserted before.
     - Medium
     - None within the design rules: a capture can only use fe state
       sampled two edges earlier, and an asynchronous assertion would
       change synchronously reset registers inside their setup window.
       The window is stated: a half whose clock was stopped acts on its
       old state for its first two edges after the clock starts
       (block specification, section 3.2, and interface specification,
       section 11.2).
     - Scratch simulation of the review (row filed). Not in the bench,
       which cannot stop ``core_clk``.
   * - DR-29
     - After power-up in a four-state gate-level simulation every flop of
       the handshake stays unknown, because the answer flops and the
       synchronizers have no reset and a request in reset depends on its
       answer. With traffic, rows and the configuration become unknown.
     - Medium
     - None in the RTL. A variant that forced known values when both pins
       are asserted needed both pins to stay asserted together for six
       edges of each clock, which the integration notes do not allow, so
       it was not taken. In silicon every start reaches the idle
       handshake. The limit is stated (block specification, section 3.2).
     - ``make prove`` (bounded, 40 steps, from any start after three
       edges in reset). Sign-off's two-state gate simulation from random
       starts. The four-state check passes with idle ports only.
   * - DR-30
     - A second fe reset that meets the dropped request of a first, with
       its answer still up, held the request low until the answer fell,
       and the core half left reset for about 7 core cycles while the fe
       reset pin was still low. The core side had the same case.
     - Low
     - Each domain's pending flag also holds the other half, through a
       synchronizer and one more flop (commit c3e8849).
     - ``make prove``: ``hold_prove``, ``hold_settle`` and the failing
       control ``hold_control``. Random reset sweep of the review, 0 of
       600 seeds fail (115 of 200 before).
   * - DR-31
     - ``cfg_cdc`` reloaded its held word in every cycle of a core reset,
       so a word in flight could change before the fe half captured it,
       and the fe half could take a word that no transfer carried.
     - Low
     - No load while the core half is in reset (commit 4061243).
       ``row_cdc`` loads only with its fe half out of reset.
     - Random reset sweep of the review, 0 of 600 seeds fail (41 of 200
       before).
