==========================================
Naseberry-PSSCH block specification
==========================================

The ``pssch`` block is the sidelink receive back end of the C-V2X modem
for PC5 mode 4, on one 10 MHz ITS channel with up to 8 subchannels and
two receive antennas. It measures S-RSSI and PSSCH-RSRP for each
subchannel, keeps a 1,000-subframe sensing history with a running channel
busy ratio (CBR), pairs the initial transmission of each transport block
with its blind retransmission, and combines the soft bits of the two
transmissions ahead of the turbo decoder. It is hardened flat on ASAP7
with two asynchronous clocks, eight SRAM macros and about 81,500 placed
cells (run place-r1).

What is seen at the ports and registers is specified in the
*Naseberry-PSSCH interface specification*, and is not repeated here. This
document gives the design behind it and derives its sizes and budgets.
Figures marked (est.) are estimates. Figures that need a run which has
not been made are marked pending, and measured figures name the run that
made them.


1. Design
=========

1.1 Data flow
-------------

Samples and channel estimates arrive on ``fe_clk`` at the west edge. The
measurement unit reduces each subframe to one 128-bit row, which crosses
to ``core_clk`` with its subframe number and is filed in the history. The
control processor sends SCI, configuration, request and tick packets on
the north edge. For each transport block that has a retransmission, the
SCI tracker assigns a soft-buffer slot and reports an event, which the
control processor passes to the demapper. The demapper streams the LLRs
of each code block on the west edge, tagged from that event. The combiner
stores the initial transmission, adds the retransmission to the stored
copy and streams the result to the turbo decoder on the east edge. CRC
results return on the east edge and release slots. Events, register data,
history rows and CBR reports leave on the north edge.

1.2 Hierarchy
-------------

The block is one flat sign-off level, ``pssch`` (top module ``pssch``).
No partition is hardened below it. At about 80,000 cells and eight macros
a flat run fits the build machine, and a hierarchy would add abstract
views, flat timing and a split of the IR-drop limit without shortening
the run. The kit update is taken as an engineering change on the
signed-off database, with a second sign-off level, ``pssch_eco`` (section
13).


2. Units
========

The block contains the units below. Their cells and flops come from a
synthesis that keeps every module of the hierarchy (run synth-h1). A
unit's count includes the wrappers and clock gates below its instance.

====================== ==================== ========= ===================================================== ========================= ======== ========
Unit                   Module               Clock     Function                                              Macros                    Cells    Flops
====================== ==================== ========= ===================================================== ========================= ======== ========
Combiner               ``comb``             core_clk  Soft-buffer write, repetition wrap, combining, output 4 x fakeram7_256x256      36,307   5,336
Measurement            ``meas``             fe_clk    Per-RE power, per-subchannel sums, dB codes, row      none                      24,497   2,367
SCI tracker            ``sci_track``        core_clk  Pairing, slot table, expiry and release               none                      13,294   3,323
History                ``hist``             core_clk  1,000-row history, running CBR, row requests          4 x fakeram_256x128       3,752    387
Control                ``ctrl``             core_clk  Packet parser, register file, report arbiter          none                      1,103    254
Row crossing           ``row_cdc``          both      Row transfer from fe_clk to core_clk                  none                      605      294
Configuration crossing ``cfg_cdc``          both      Configuration transfer from core_clk to fe_clk        none                      227      107
Crossing reset         ``cdc_reset``        both      Reset of both crossing halves                         none                      68       18
Reset synchronizers    ``reset_sync`` (2)   both      Release of each domain reset                          none                      12       4
Top level              ``pssch``            none      Tie cell and buffers of ``scan_out``                  none                      9        0
Wrappers               ``sbuf_ram``,        both      Macros, ICG cells, synchronizers                      as above                  in units in units
                       ``hist_ram``,
                       ``clock_gate``,
                       ``sync_2ff``
====================== ==================== ========= ===================================================== ========================= ======== ========

The synthesis gives 79,874 standard cells, among them 12,090 flops and
130 clock gates, with 10,265 um2 of standard-cell area (run synth-h1).
The flow's flat synthesis of the same RTL gives 77,536 cells and 12,083
flops, because it optimizes across module boundaries. Placement and
routing then add buffers, hold cells and repair cells, and the signed-off
database of run release-r1 has 84,028 cells. The block stands about 60%
above the 50,000 cells of the plan, and section 2.1 gives the corrected
size. The combiner and the measurement unit hold three quarters of the
cells. The largest structures are the combiner's four-entry window with
its word selects, extract and insert (18,790 cells, section 5.3), the
sixteen 12-bit squares that the measurement unit makes each cycle, and
the tracker's code-block parameter table (32 entries of 68 bits) with
its 32:1 read select.

The combiner is the hardest unit and was written after the model of its
write pipeline (section 12.2). The SCI tracker is the only unit that is
mainly control.

2.1 Sizing parameter
--------------------

The block has one sizing parameter, ``LANES``, the number of combiner
lanes. Its value is given below.

=========== ======== =======================================================================
Parameter   Value    Reason
=========== ======== =======================================================================
``LANES``   16       The latency limit of 8 cycles, which 8 lanes would exceed on every beat
=========== ======== =======================================================================

The lane count may be set from 8 to 16 after trial synthesis, with the
throughput scaling to match, so the throughput goal of 1,400 cycles,
which is stated for 16 lanes, does not fix the value. The latency limit
does. The ports are 16 LLRs wide at every lane count. The combiner has 8
register edges from ``llr_in`` to ``llr_out`` at 16 lanes (section 5.2),
so a beat with no split or wait leaves after exactly the limit of 8 cycles.
At 8 lanes the second half of each beat would be summed one cycle after
the first, and would leave after 9 cycles. Meeting the limit at 8 lanes
would take a combiner with one register edge fewer, for example one that
moves the ownership check, the parameter read and the start distances of
E1 into the sequencer's cycle (E2). The RTL is therefore built for 16
lanes only, and the parameter is kept on the top module.

Only the lane datapath scales with ``LANES``. It is the 64-to-16 extract
and the 16-to-64 insert in ``comb_window`` and the adders in
``comb_lanes``. The combiner's cells by instance, with the share of each
in the combiner, are listed below (run synth-h1).

============================ ==================== ======== ======= ========
Instance                     Module               Cells    Flops   Share
============================ ==================== ======== ======= ========
``u_window``                 ``comb_window``      18,790   1,452   51.8%
``u_sequencer``              ``comb_sequencer``   5,517    788     15.2%
``u_output``                 ``comb_output``      4,025    1,177   11.1%
``u_issue``                  ``comb_issue``       3,376    1,036   9.3%
``u_input``                  ``comb_input``       2,825    787     7.8%
``u_lanes``                  ``comb_lanes``       1,768    96      4.9%
``u_sbuf0`` to ``u_sbuf3``   ``sbuf_ram``         4        0       0.0%
Cells of ``comb`` itself     ``comb``             2        0       0.0%
Combiner                                          36,307   5,336   100%
============================ ==================== ======== ======= ========

The lane datapath (``u_window`` and ``u_lanes``) has 20,558 cells, which
is 56.6% of the combiner and 25.7% of the block. That is an upper bound,
because ``comb_window`` also holds the four window entries and the read
capture (1,280 of its 1,452 flops) with their word selects, and these do
not scale with the lanes. An 8-lane combiner would therefore save less
than half of the lane datapath, under 10,300 cells, and would leave the
block near 70,000 cells.

The planned size of the block is corrected from about 50,000 cells to
the size of the 16-lane design. That is about 80,000 synthesized cells
(79,874 with the hierarchy kept and 77,536 flat, run synth-h1) and about
84,000 after placement and routing (84,028 in run release-r1). The
excess over the plan comes from the function and not from the lane
count. The measurement unit has 24,497 cells against the plan's estimate
of 12,000, the tracker 13,294 against 5,000 and the combiner 36,307
against 20,000, while control has 1,103 against 6,000.


3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The two clocks are asynchronous to each other. Their targets are listed
below.

============ ============== ============ =================== ================== ===============
Clock        Source         Period (ps)  Setup uncert. (ps)  Hold uncert. (ps)  Shift (ns)
============ ============== ============ =================== ================== ===============
core_clk     Modem PLL      909          27                  8                  10
fe_clk       Front-end PLL  2,034        60                  8                  10
============ ============== ============ =================== ================== ===============

Timing is signed off at SS (0.63 V, 100 C) for setup, and at SS and FF
for hold, with 5% OCV on cells and nets. The macros have a typical view
only, and their arcs carry a 10% derate.

3.2 Resets
----------

Each domain has an active-low reset pin, asserted asynchronously and
released through a ``reset_sync`` in that domain. ``reset_sync`` is
the only module with an asynchronous reset, since no ASAP7 scan flop has
one. All other flip-flops have a synchronous reset or none. Only control
state is reset (valid bits, state machines, counters and pointers), and
datapath registers are left without reset.

The two crossings share a crossing reset, made by ``cdc_reset``. Its core
half is held in reset while the core reset is asserted or the fe side of
the handshake below has been seen through a two-stage synchronizer in the
core domain, and its fe half in the same way the other way round. The
synchronizers carry assertion as well as release, so the crossing reset
never changes a register of the other domain inside its setup window.

Each domain reset runs a four-phase handshake with the other domain. The
domain whose reset was asserted sets a pending flag, raises a request and
keeps both up through the reset. The other domain answers with a flop
that copies the request as its synchronizer sees it. The requesting
domain drops its request when the answer has returned through its own
synchronizer, and clears its pending flag when it has seen the answer
fall again. A half is in reset while its own domain's reset or pending
flag is set, and while the other domain's pending flag, its request or
the answer to it is high. The other domain's pending flag reaches the
half through a synchronizer and one more flop, so it holds the half for
at least two cycles. The other half has then been in reset, and its
cleared toggles have crossed, before either half compares toggles again,
so a reset pulse of any length resets both halves and no stale transfer
crosses. A request changes only while its answer matches it, so an answer
still in flight never completes a newer request, and the answer flops
have no reset for the same reason. A reset that meets a dropped request
whose answer is still up keeps the request low until the answer falls,
and the pending flag holds the other half meanwhile. Both halves
therefore leave reset only after both domain resets have been released.

With both clocks running at their rated frequencies, the halves leave
reset at the times below, counted from the edge at which the reset
domain's synchronized reset is released.

================ ===================== ==================
Reset            Core half free after  Fe half free after
================ ===================== ==================
Core reset alone 8 to 12 core cycles   7 to 9 fe cycles
Fe reset alone   14 core cycles        5 fe cycles
================ ===================== ==================

While either clock is stopped both halves stay in reset, and the
handshake completes once the clock starts. A half whose clock was stopped
when the other domain was reset still acts on the state it held for its
first two edges after the clock starts, and is in reset from the third.
The outcome of each reset at the ports is given in the interface
specification, section 11.2.

Because the answer flops and the synchronizers have no reset and a
request in reset depends on its answer, a four-state simulation leaves
the handshake flops unknown after power-up. In silicon each flop starts
at 0 or 1, and every such start reaches the idle handshake, which the
bounded check of ``make prove`` covers. The four-state check of the
block's control outputs passes with the ports idle, but a row or a
configuration sent in a four-state gate-level run would become unknown
in the crossings.

Synchronous resets act only on clock edges. While a domain's clock is
stopped, its reset takes effect at the first edges after the clock
starts.

3.3 Modes and scan
------------------

The sign-off modes are ``func`` and ``shift``. In ``shift`` the tester
drives both clock pins at 100 MHz from one source, and both clocks are
defined at 10 ns with the same waveform. ``scan_mode`` bypasses the reset
synchronizers so that the tester controls reset, and ``scan_en`` is the
test enable of all clock gates.

The design has full scan in 8 chains, whose lengths lie within 5% of each
other. A chain that passes from one domain to the other has a lockup
latch at the crossing, and no chain ends on the first stage of a
synchronizer. The scan ports stand in the RTL with ``scan_out`` tied low,
and chains are stitched once the clock tree is built. Neighbours in a
chain then share a leaf net of the tree wherever they can, so that a
shift path has no uncommon clock path and needs no hold buffer (section
11.5).

Registers that load under an enable (wide data registers, tables and
accumulators) sit behind a ``clock_gate`` in groups of 8 or more flops.
Each SRAM macro is clocked through a clock gate of its own in its
wrapper, enabled in the cycle of each access by the macro's own chip
enable, so a macro that is not accessed draws no clock-pin power
(section 4).

The synthesis of this RTL has 130 clock gates, and 11,748 of its 12,083
flops sit behind one, 97.2% (run cts-r4). The 335 ungated flops are
listed by kind below, with the reason that each stays on the
free-running clock.

========================================= ======= ==============================================================
Registers                                 Flops   Reason
========================================= ======= ==============================================================
Per-slot fields of the tracker            118     Bits of 8-slot vectors (``busy``, ``streams``, ``pending``,
                                                  ``paired`` and others), each bit loaded by its own slot event
Valid, ready and handshake flags          74      Single flags that must update in every cycle
State machines, counters and indices      56      Change in most cycles while their unit is busy
Selects, credits and small queue fields   49      Under 8 flops a group, so a gate costs more than it saves
Synchronizer stages and crossing toggles  26      A gate would add skew ahead of a crossing's first stage
Reset synchronizers and reset holds       12      Must see every edge while reset is applied
========================================= ======= ==============================================================

The pin registers of ``llr_in`` sit behind a gate enabled by
``llr_in_tready`` alone. In the workload they load in 99.4% of cycles
and take a beat in 56.7% (run power-a1). Enabling the gate with
``llr_in_tvalid`` too would put a port path on the gate's enable, and
that path is checked at the gate's clock pin, about 150 ps ahead of the
registers, within the input budget of section 11.1. The registers hold
their data while ``llr_in_tvalid`` is low, as the interface
specification requires of the sender, so the idle loads cost clock-pin
power only.


4. Memories
===========

The eight macros are listed below with the power that the drop analysis
assigns to each.

=========================================== ==================== ================ ============ ===========================
Instances                                   Macro                Size (um)        Power (mW)   Contents
=========================================== ==================== ================ ============ ===========================
``u_comb/u_sbuf0`` to ``u_comb/u_sbuf3``    fakeram7_256x256     33.25 x 84.00    3            Soft buffer, two slots each
``u_hist/u_bank0`` to ``u_hist/u_bank3``    fakeram_256x128      16.72 x 84.00    2            History, 250 rows each
=========================================== ==================== ================ ============ ===========================

The macros are single-port. Each is clocked through its own clock gate,
which passes the clock edge only in a cycle in which the macro's chip
enable is high. A macro's read data therefore hold between accesses.
Read data appears 218 ps after the clock edge
of the read and is captured in the next cycle. Address, data and enables
need 50 ps of setup and of hold. These figures come from the kit's typical
view, and the figures below that rest on them are estimates. A write
stores the whole word, with no bit mask.

4.1 Soft buffer
---------------

Each 256-bit word holds 64 stored values of 4 bits. Slot k uses 128 words
(8,192 values) of macro k div 2, as given in the interface specification,
sections 5.1 and 6.3. The macros are used in two pairs, ``u_sbuf0`` with
``u_sbuf1`` and ``u_sbuf2`` with ``u_sbuf3``. Both macros of a pair take
one common write-data bus, and each macro has a separate address, enable
and write enable. The read data of a pair passes a 2:1 select and is
registered in the pair's channel, one 256-bit register for each pair, so
at most one word a cycle returns from each pair. The combiner makes at
most one read and one write-back in a cycle, on different macros, and the
pairing costs no throughput.

4.2 History
-----------

Row pointer p (0 to 999) is held in bank p mod 4 at address p div 4, and
each bank uses addresses 0 to 249. Consecutive ticks write to consecutive
banks. The row that reaches age 103 at a tick lies one bank past the bank
of the new row, because 1,000 and 100 are multiples of 4. Its read and the
write of the new row therefore go to different banks.


5. Combiner
===========

5.1 Code blocks and shares
--------------------------

A transport block has at most 4 code blocks. Release 14 PC5 uses QPSK and
16QAM only, and at 50 PRBs the largest 16QAM transport block has four
code blocks. Each code block gets an equal share of the slot in whole
64-value words (interface specification, section 5.3). The share cap
takes only 8 values, which the tracker holds in a table in place of a
divider.

=================== ======== ======== ======== ========
Slot size S         C = 1    C = 2    C = 3    C = 4
=================== ======== ======== ======== ========
8,192 (normal)      8,192    4,096    2,688    2,048
16,384 (large)      16,384   8,192    5,440    4,096
=================== ======== ======== ======== ========

Because each share is a whole number of words and starts at a word
boundary, no word holds values of two code blocks. A word of one code block
can be written back without reading values that belong to another.

5.2 Pipeline
------------

The combiner is counted in register edges from E0, the edge at which a
beat is taken at ``llr_in``. The register loaded at each edge and the
work in the cycle before it are listed below.

====== ============================================ ==========================================================
Edge   Register                                     Work before the edge
====== ============================================ ==========================================================
E0     ``llr_in`` pin register                      Input path from the pins (section 11.1)
E1     Input queue entry                            Ownership check on a first beat, parameter read from the
                                                    tracker, start distances N - d and L - d
E2     Sequencer operation register                 Two beat analyses, step choice
E3     Issue register, macro address and enables    Window tag compare, victim choice, read or write-back,
                                                    credit check, hazard hold
E4     Macro read                                   Macro setup, 50 ps (55 with derate)
E5     Read register of each macro pair             Macro read, 218 ps (240 with derate), pair select
E6     Extract register                             5:1 word select and forwarding, 64-to-16 rotate, bypass
E7     ``llr_out`` pin or skid register,            Dequantize, add, saturate to 6 bits, requantize to 4 bits
       requantized values
E8     Window entries                               16-to-64 insert: 16-lane rotate by the offset's low four
                                                    bits, nibble enables rotated on E7
====== ============================================ ==========================================================

A beat with no split or wait is taken at ``llr_in`` on E0 and at
``llr_out`` on E8, a latency of 8 cycles. The insert of E8 runs beside
the output transfer and adds no cycle.

The input queue holds three beats, and its head is always entry 0, so
the sequencer reads it without a select. ``llr_in_tready`` is the AND of
a ready register and the inverse of a hold register. The ready register
counts the beats in the queue, the beat in the pin register and a beat
that can still arrive, because a beat taken now enters the queue one
edge later. The hold register is described in section 5.5.

The sequencer analyses the head beat twice in parallel, once as the
first beat of a stream taken from the queue and once as a later beat of
the stream under way, and the right result is chosen at the end. This
keeps the first-beat flag off the long path. It then chooses the step of
the cycle: A and B (the parts of a beat before and after it crosses N),
an unstored step (the lanes at or beyond L, which leave uncombined), or
idle.

The stored index is kept as a running counter per stream that wraps at N,
and no modulo operation is made on the datapath. The distance d of a
retransmission is computed once by the tracker at pairing.

5.3 Window and forwarding
-------------------------

A beat of 16 stored indices that starts in the last 15 values of a word
spans two adjacent words. The window holds four word entries, each with
its tag (macro, slot and word), a valid bit, a dirty bit and an age. At
E3 the words of an operation are compared with the four tags. A word
that is held is forwarded from its entry, and a word that is not held is
read from the macro and taken from the pair's read register. The 5:1
word select before E6 picks each word from one of the four entries or
from the read register, under a registered select. If an operation needs
two words and neither is held, the first is read one cycle ahead and the
operation waits one cycle at E3.

A dirty entry that has not been used for 5 cycles is written back to the
macro directly from the entry, in a cycle in which that macro is not
read. An entry can be replaced when it has not been used for 3 cycles,
and a clean entry is taken first. An entry whose last insert may still
be in flight counts as dirty, and its write-back reads it one edge after
that insert lands. A dirty entry can take a fill too. Its old word stays in the entry until
the fill lands three edges later, and it is written back from the entry
in the cycle after the fill, in which no other read or write-back uses
the port. A later read of the same word so comes after its write. The
first lap of an initial transmission writes without reading, and the
values of a word that it does not reach are undefined, as the interface
specification allows in section 4.1.

At the start of a stream right behind another on the same macro, the
last words of the stream before are still dirty or too recently used to
be replaced. The first beat that has a stored lane then waits until the
window holds its words and has a spare entry for the stream's next word
(three free entries for a beat that spans two words), at most three
extra cycles, as the two cases of ``test=tail_run`` and the case
``combiner_waits`` show. Because of the spare entry, no later beat of
the stream waits at E3.

An operation can revisit positions whose insert from the operation two
cycles earlier has not yet landed in the window. The extract then takes
those lanes from the insert in flight (the bypass of E6). Within one
stream this occurs only on blocks with N below 48. The bypass compares
stored positions whatever their stream, so it also serves a stream that
starts right behind another on the same code block, at any N. A new
stream on the same slot and code block is held at E3 for up to two
cycles, while an update of the stream before is in the issue or macro
stage. Fills go ahead during that hold, and the hold counts within the
start wait of three cycles.

The output stage holds eight beats in three parts: a queue of six
entries, a skid register and the ``llr_out`` pin register. The issue
stage keeps eight credits, one for each of these registers. An operation
is issued only with a credit, so back-pressure on ``llr_out`` never
stalls a macro read in flight.

The head of the output stage is entry 0 of the queue, or the new beat
when the queue is empty. It moves whenever the skid register is empty,
into the pin register when that is empty or being taken, and into the
skid register when it is not. A full skid register is emptied into the
pin register at the next transfer, and the head waits meanwhile. The
queue therefore moves on the registered skid flag alone, and
``llr_out_tready`` reaches only the pin and skid registers and a few
flags (section 11.1). Without back-pressure the skid register stays
empty and each beat goes from the add straight to the pin register, so
the latency of section 5.2 is kept. After a stall the skid register is
emptied at the first transfer, and the queue resumes in the next cycle
without a gap at the pins.

Forwarding is the common case on small transport blocks. The smallest
has 132 stored positions (three words), so repetition wrap returns to a
word of the window every eight or nine beats.

After placement the worst core path ran from the window's fill-pair
select register through its buffer tree and the word select and extract
into the extract register, at -39.6 ps (run place-r1). The select is
therefore decoded and duplicated, so that its buffer tree leaves the
path, and the read word is chosen in the capture stage. In run place-r2
the window's worst endpoint misses by 2.9 ps.

5.4 Splits and output beats
---------------------------

N is at least 32, so the 16 indices of a beat cross N at most once. A beat
that crosses N is split into two cycles, and ``llr_in_tready`` is low for
one cycle on each lap. The two steps of such a beat merge into one
output beat. A beat whose lanes are partly stored (it crosses L) leaves
as two beats, stored lanes first and the others with the uncombined flag
(interface specification, section 6.5).

The output tag carries a 16-lane mask in place of a count. Each LLR
keeps its lane, and the two beats of an L split carry complementary
masks, so no lane rotator is needed on the output path. The
only rotators are the 64-to-16 extract before E6 and the 16-to-64 insert
before E8, which sit after the macro read and are not on the same path
as it. The insert's 128 nibble enables are rotated to their window
positions on E7 and registered with the stage's control, and its data
takes only a 16-lane rotate by the low four bits of the window offset,
repeated across the window: on every nibble that is written, the lane
is the nibble's position mod 16 less those bits. With a full 512-bit
rotate in the E8 cycle, the offset register fanned out to the whole
insert and missed setup by 30.5 ps at SS (run route-r2).

5.5 Tail run and input hold
---------------------------

When a retransmission stream that owns its slot ends short of N, the
combiner reads the stored indices that it did not reach and sends them as
a tail run (interface specification, section 6.6). The tail run is
decided in the cycle after the last step of the stream leaves the
sequencer. It uses the same issue stage, window and output path as a
stream, reads one word for each four beats and leaves at one beat a
cycle. The release of the slot after the retransmission waits for the
last tail beat.

The hold register stops the input while a tail run can still be decided.
It is set at the edge at which the last beat of a retransmission with
combine = 1 is taken, and it is cleared when the stream does not own its
slot, when no tail run follows, or when the last tail beat has left
``llr_out``.

5.6 Ownership
-------------

The identifier, slot, combine flag and code block of the first beat of
each stream are compared with the tracker's slot table in the cycle
after the beat is taken, and the result enters the input queue at E1
with the code block's parameters. The streaming count of the slot is
raised in the same cycle. A stream that does not own its slot passes
uncombined and neither reads nor writes the soft buffer. The result holds
to the last beat of the stream.


6. SCI tracker
==============

The tracker holds a table of eight slot entries. An entry that leads a
transport block holds the fields below. The second slot of a large block
is marked as taken by the first and holds no other fields.

================== ======= ==================================================
Field              Bits    Use
================== ======= ==================================================
State              2       Free, held or paired
Owner              8       Transmission identifier
Expiry             14      Subframe at which the slot is released
Streams            4       Streams that own the slot and are in flight
Release pending    1 + 2   A release that waits for streaming to end, cause
Large, second      1 + 3   Two-slot block and its second slot
Blocks             2       C - 1
Truncated          1       Flag of the event
Pairing key        34      n + gap, gap, frequency, mcs and priority
Per code block     4 x 68  N, L, start_rv0 and d (15 bits each), base (8
                           bits, in words)
================== ======= ==================================================

The code-block parameters of all slots form a table of 32 entries of 68
bits. The combiner reads the entry of a beat's slot and code block
through a 32:1 select in the cycle after the beat is taken (section
5.2). Streaming is a count, because several streams of one transport
block can be in flight at once (interface specification, section 5.6).

An SCI packet is handled over its 1 + C beats. Each code block beat gives
min(E, N) and d = (start_rv2 - start_rv0) mod N. After the last beat the
tracker decides normal or large, looks up the share cap (section 5.1),
computes L for each code block and allocates the lowest free slots. The
event is then queued for the report port.

After each tick the tracker scans the eight entries in slot order and
releases each held or paired slot whose expiry has been reached
(interface specification, section 5.6). Scanning in slot order gives the
event order that the interface requires.

Identifiers advance at most once per SCI, and a subframe carries at most
8 SCIs. An 8-bit identifier therefore repeats after 32 subframes at the
earliest, which is longer than the longest slot life of 30 subframes (gap
and margin of 15 each). A stream tagged with a released identifier can
meet a new owner of the same identifier only when the demapper is more
than 30 subframes late. The upstream units are held to this by the limit
of the interface specification, section 5.2.


7. Measurement chain
====================

The measurement unit runs on ``fe_clk``. The 2,034 ps period allows a
12-bit squarer and an adder in one stage. Each beat carries four REs of
one PRB and adds to one subchannel, and the accumulators need one
adder per antenna and quantity.

The widths follow from the largest subchannel of 50 PRBs and are listed
below.

===================== ======== ==================================================
Quantity              Bits     Bound
===================== ======== ==================================================
RE power p            24       p <= 2 x 2,048 squared = 2^23
Beat sum (4 REs)      26       4 x 2^23
S-RSSI sum X(s, a)    36       7,200 REs (50 PRBs, 12 symbols) x 2^23 < 2^36
S-RSSI count M(s)     13       7,200
RSRP sum Y(s, a)      35       2,400 REs (50 PRBs, 4 symbols) x 2^23 < 2^35
RSRP count K(s)       12       2,400
===================== ======== ==================================================

The sums for 8 subchannels and two antennas are held in gated registers
and cleared at the start of each subframe. After the subframe's last
beat, one converter computes the 16 codes (S-RSSI and RSRP of 8
subchannels) in turn. It takes the larger branch, finds the leading one
and the four bits below it, looks up the 16-entry table, multiplies the
difference of the two logarithms by 771 with shifts and adds, and clamps
the result. ``fe_sample_tready`` is low meanwhile, for at most 64 fe
cycles. The row is then handed to the row crossing with its subframe
number.

The configuration fields arrive from the core domain through the
configuration crossing. A subframe is measured only if it started after
the configuration was received since the last crossing reset
(interface specification, section 9.4).


8. History and CBR
==================

The history answers by tick age. A tick starts a short fixed sequence:

1. Advance p, record the tick's subframe for the new row, and write the
   row as not sensed.
2. Close the row that reaches age 3, and add its busy and sensed counts to
   the two running sums.
3. Read the row that reaches age 103, count its busy and sensed flags and
   subtract them.
4. Compute the CBR code with a serial divider, and queue a CBR report if
   enabled.

The busy and sensed counts of the three open rows are kept in registers as
rows are filed, so step 2 needs no read. The divider produces the 7 bits
of floor(100 busy / sensed) one bit a cycle, since the quotient is at
most 100. A tick is handled in about 15 cycles, which is negligible
against the 1 ms between ticks.

A row from the crossing is filed by its subframe number into the open row
whose tick had that number, or held in the crossing, or dropped, as the
interface specification gives in section 10.1. The row is written whole
into its bank, and a second row for the same open row is dropped. The
crossing holds a row by not acknowledging it, and the measurement unit
then discards its next row. Rows may arrive up to two ticks late, and
the window closes a row three ticks late, so a late row still counts.

Requests read the rows of the given ages, two beats a row, from the bank
and address of pointer (p - age) mod 1,000. After each core reset the
history writes all 1,000 rows as not sensed in 250 cycles, the four banks
in parallel. Sums that subtract those rows then cannot go below zero.


9. Crossings
============

The block has two data crossings and one reset crossing, listed below.

============== ============== ======================== =====================================
Module         Direction      Payload (bits)           Scheme
============== ============== ======================== =====================================
``row_cdc``    fe to core     128 row, 14 subframe     Toggle handshake, data held to ack
``cfg_cdc``    core to fe     48 configuration         Toggle handshake, data held to ack
``cdc_reset``  both ways      Request, answer, pending Two-stage synchronizer, four-phase
============== ============== ======================== =====================================

The configuration payload is the fe fields of ``SUBCH`` (17 bits),
``MEAS_CAL`` (24 bits) and the busy threshold of ``CBR_CTRL`` (7 bits).
The core side sends the set after each write to one of those fields and
whenever the crossing leaves reset. Writes that meet a transfer in flight
set a pending flag, which starts one more transfer with the latest values
when the acknowledge returns.

Each toggle and acknowledge passes through a ``sync_2ff`` of the
receiving domain. The payload is held by the sender from the toggle until
the acknowledge, so it is stable for at least two cycles of the receiving
clock before it is sampled. Each crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one core period (0.909 ns) with
``set_false_path -hold``. The reset pins into ``reset_sync`` are bounded
in the same way.


10. Floorplan
=============

10.1 Outline
------------

The outline follows from the starting utilization of 52% (cells and
macros over the core) and a width to height of 1.6:1, with the
standard-cell area of the first synthesis (run place-r1). The derivation
is given below.

================================== ============================= ==============
Item                               Basis                         Value
================================== ============================= ==============
Soft-buffer macros                 4 x 33.25 x 84.00 um          11,172 um2
History macros                     4 x 16.72 x 84.00 um          5,618 um2
Standard cells                     First synthesis               10,083 um2
Synthesized area                   Cells and macros              26,873 um2
Core area                          26,873 um2 / 0.52             51,679 um2
Core width                         sqrt(1.6 x area)              287.55 um
Core height                        Width / 1.6, in whole rows    179.55 um
================================== ============================= ==============

The height is 665 rows of 0.27 um, and the core of 287.55 um by 179.55
um gives 52.05% at a ratio of 1.60. The die is 291.87 um by 184.04 um,
with a margin of 2.16 um on the west, south and east sides and 2.33 um on
the north side. After placement and repair the cells take 11,367 um2
and the utilization is 54.5% (run place-r1). The hold buffers of the
macro inputs (section 10.2) come on top, and each 10% of added cell area
raises the utilization by about 2 points.

For the netlist of run route-r4 (RTL of commit 0d9b68b, synthesized
with the register arrays mapped word by word), the same rule gives a
slightly smaller outline. The flow's floorplan step computes it from
the area of the synthesized instances, as the table below gives.

================================== ============================= ==============
Item                               Basis                         Value
================================== ============================= ==============
Soft-buffer and history macros     As above                      16,790 um2
Standard cells                     Synthesized netlist           9,777 um2
Synthesized area                   Cells and macros              26,567 um2
Core area, target                  26,567 um2 / 0.52             51,090 um2
Core width                         sqrt(1.6 x area), on the      285.88 um
                                   0.054 um site grid
Core height                        Width / 1.6 = 178.69 um, in   178.47 um
                                   whole rows of 0.27 um (661)
Core area, built                   285.88 x 178.47 um            51,020 um2
Die                                Core and margins of 2.16 um   290.23 x 183.01 um
                                   (2.38 um on the north side)
================================== ============================= ==============

The built core gives 52.07% at a width to height of 1.60. The die
area is 0.0531 mm2. This outline is frozen with the RTL of release 1.0.
From release 1.1 on the flow gives it as a fixed die of 290.230 by
183.014 um with its core 2.16 um in, in place of the utilization, so
that later RTL changes keep the outline, the pins, the grid and the IR
feed points. In it the placed design of run cts-r7 takes 55.8%, and
the routed design of run release-r2 58.0%.

10.2 Macro row and channels
---------------------------

Two 84 um macros cannot be stacked in 179.55 um with room for logic
between them, so all eight macros stand in one row along the south edge.
From west to east, the row holds the two history pairs at the west end of
the core, a gap for the south pins, and the two soft-buffer pairs at the
east end. Neighbouring pairs abut back to back, where neither macro has
pins. The macros of a pair are mirrored so that their pin edges (the west
edge of the unmirrored macro, on M4) face a common channel. The channel
holds the pair's read register, the 2:1 read select and the hold buffers
of the macro inputs.

The channel widths are set by the vertical tracks that the buses need.
The vertical layers give 27.8 tracks a micron on M3 (0.036 um pitch),
20.8 on M5 (0.048 um) and 10.4 on the free M7 tracks (two of three at
0.064 um), which is 59.0 tracks a micron. At a routable 65% that is 38.4
nets a micron.

=================== ============================================================= ====== ==========
Channel             Nets                                                          Nets   Width (um)
=================== ============================================================= ====== ==========
Soft-buffer pair    256 write data, 256 read data, 2 x 8 address, 2 enable,       534    14
                    2 write enable, clock, read select
History pair        128 write data, 128 read data, 2 x 8 address, 2 enable,       278    8
                    2 write enable, clock, read select
=================== ============================================================= ====== ==========

534 nets need 13.9 um and 278 nets need 7.2 um. The row then takes
133.0 + 66.9 + 2 x 14 + 2 x 8 = 243.9 um of the 287.55 um core width, and
the remaining 43.65 um is the south pin gap. Each macro input needs about
five hold buffers, since the macros need 50 ps of hold. That is about
1,400 buffers in a soft-buffer channel, 740 in a history channel and
4,200 in all (est.). Signals can also leave over the macros on M5 to M7,
since the macro obstruction covers only M1 to M4.

The channel widths held at the first placement (run place-r1). A trial
global route of that placement, before timing repair, had no overflow,
and the channels held 5% to 33% of their area in cells before the hold
buffers. A global route of the final design has not been run.

10.3 Logic band and pin edges
-----------------------------

The logic band above the macro row is 93.55 um tall, from 88.16 um to
the top of the core. The measurement
unit is placed in the west beside the sample pins and above the history,
the combiner in the centre over the soft buffer, and the tracker and
control in the north and east. The macro buses then run north in the
channels on vertical layers, while the sample bus and the LLR buses run
east and west on horizontal layers.

The pins are placed on the edges listed below.

====== ================================== ====== ==========================================
Edge   Ports                              Pins   Layer and placement
====== ================================== ====== ==========================================
West   ``fe_sample_*``, ``llr_in_*``      343    M4, in the logic band
East   ``llr_out_*``, ``crc_*``           160    M4, in the logic band
North  ``sci_*``, ``report_*``            134    M5
South  Clocks, resets, scan               22     M5, in the gap of the macro row
====== ================================== ====== ==========================================

West and east pins stay beside the logic band, because no port buffer can
be placed beside a macro. The pins of an edge are spread evenly over its
span, and the 343 west pins take about one M4 track in six. No signal
pin is placed on M7. The pin order is given in the integration notes.

10.4 M7 reserved tracks
-----------------------

The top reserves every third M7 track over the whole block for modem
buses. M7 tracks run north to south at x = 0.016 + 0.064 n um from the
die origin, and tracks n = 3k (every 0.192 um) are reserved. The block's
routing and power keep off those tracks, and its abstract leaves them
open. Between two reserved tracks M7 has room for single 0.032 um wires
only, because any wider M7 wire needs 0.072 um of spacing. The free M7
tracks serve signals and the supply pins.

10.5 Power grid and M7 supply pins
----------------------------------

The grid has M1 and M2 rails along the rows, and M5 and M6 straps (0.12
um and 0.288 um wide) at a pitch of 5.4 um. M5 straps also run over the
macros, where they reach the macros' M4
supply pins. The block's supply pins are single-width M7 wires over the
full height, VSS on track 48m + 1 and VDD on track 48m + 2, which puts a
pair every 3.072 um (93 pairs over the core) on 6% of the free M7 tracks. They
join the M6 straps by single V6 cuts, spaced to meet the deck's V6
spacing. The top feeds them from M8 and M9, and the block uses neither.

10.6 IR-drop budget
-------------------

The static drop limit is 3% of the supply on each of VDD and VSS, which
is 21 mV at the typical corner (0.70 V). The power estimate is 15 mW of
logic (est.) plus 3 mW for each 256x256 macro and 2 mW for each 256x128
macro, 35 mW in all, or 50 mA a rail. Spread over their areas, that is
0.62 uA/um2 over the logic (the core less the macros), 1.53 uA/um2 over a
soft-buffer macro and 2.03 uA/um2 over a history macro. The logic
estimate was made for 50,000 cells. Scaled to the 80,338 cells of the
first synthesis it is about 24 mW (est.), or 0.99 uA/um2, and the total
is about 44 mW.

The M7 supply pins are fed where the top's M8 straps cross them. The
block assumes M8 straps of each net at most 30 um apart, and the drop
analysis feeds the pins at those crossings, not along their whole length.
The estimate below takes the worst column, over a history macro, with the
platform's layer and via resistances and one cut at each crossing.

============================================ ==================== ==============
Level                                        Assumption           Drop (est.)
============================================ ==================== ==============
M7 pin between two M8 crossings              30 um, 12.5 ohm/um   8.8 mV
V6 cut onto the M6 strap                     8.2 ohm              0.3 mV
M6 strap between M7 pins                     3.07 um              below 0.1 mV
V5 cut and M5 strap between M6 straps        5.4 um               0.9 mV
V4 into the macro pins, or stack to M2       11.8 to 46 ohm       0.1 mV
M1 and M2 rails between M5 straps            5.4 um               below 0.1 mV
Total                                                             10.2 mV (1.5%)
============================================ ==================== ==============

The budget holds for up to twice the estimated power, and so also for
the scaled estimate. Sign-off feeds each net at 558 points, where six M8
strap rows 29.75 um apart cross its 93 pins (``signoff/pssch_sources.toml``,
written by ``scripts/ir_sources.py``). On the routed database of run
route-r6, with the workload's activity at TT, the drop was 1.12% on VDD
and 1.06% on VSS (est., typical-only SRAM views). Fed over the whole
length of the pins, the same database gave 0.50%.


11. Budgets
===========

11.1 Port timing
----------------

Each port path has a register at the pin and at most one gate, with the
one exception given below. ``llr_out_tready`` meets this rule because
the output queue moves on the registered skid flag (section 5.3). It
reaches the clock gates of the pin and skid registers, the ``tvalid`` and
skid flags and the credit, tail and stream-end flags through one gate
each.

Port budgets count from the mean clock arrival at the registers, and the
port registers must lie within 45 ps of that mean (5% of the core period)
at SS and at FF. The time left for the port buffer's wire and logic is
derived from the items below, taken from the SS Liberty (est.).

============================== ============ =====================================
Item                           Value (ps)   Basis
============================== ============ =====================================
Port-register offset           45           Clock check at the port registers
Scan-flop setup                35           SDFHx1, SS
Clock to output                90           SDFHx1, SS
Clock OCV                      15           5% of about 300 ps insertion delay
Port buffer and pin wire       25           BUFx4 and a short wire
Data OCV                       5%           Of what remains
============================== ============ =====================================

The time left for each interface is given below. An input path runs from
the pin to its port register, and an output path from the port register
to the pin.

==================== ========== ============ ============ =============
Interface            Clock      Budget (ps)  Input (ps)   Output (ps)
==================== ========== ============ ============ =============
``fe_sample_*``      fe_clk     900          906          854
``llr_in_*``         core_clk   360          382          330
``llr_out_*``        core_clk   360          382          330
``crc_*``            core_clk   360          382          330
``sci_*``            core_clk   500          249          197
``report_*``         core_clk   450          296          244
==================== ========== ============ ============ =============

One input path has more than one gate. The hold register of
``llr_in_tready`` (section 5.5) is set from ``llr_in_tvalid``,
``llr_in_tlast`` and two tag bits through an AND5 and an OA21 behind the
port buffer. It must see the last beat of a retransmission in the cycle
in which that beat is taken, to avoid taking a beat of the next stream
while a tail run leaves. After placement this path takes 320 ps of the
382 ps and has 174 ps of slack with ideal clocks (run place-r1). The
ready register counts a possible arrival in every cycle in which
``llr_in_tready`` is high, whether ``llr_in_tvalid`` is high or not, so
it has no path from the pins.

The north ports are the tightest, because the control processor sits
farther away. ``sci_tready`` has 197 ps, so it is driven straight from a
register. 130 ICGs clock 11,748 of the 12,083 registers (run cts-r4), and
the branch behind a gate is up to four buffer levels long. The core tree
is built by the stock tree builder with the clock wire on M5 and without
its insertion-delay balancing. Each branch then gets a chain of delay
cells at its input, as long as the earliest register below allows, so
that the delay stands above the clock gates where it can and their
enables keep their time. Port registers still more than 30 ps early get
a delay cell on their leaf net. The macros' clock gates join the
register tree after that, each beside the leaf of the nearest ungated
register, and each is sized up to ICGx5 so that the SRAM clock pin
(25 fF) sees 54 ps of slew at SS where the wrapper's ICGx2 gave 149 ps
(run cts-r4). A gate then moves up the tree until its SRAM's inputs hold
at FF, as far as the setup slack into the SRAM and into the gate's own
enable allows (section 11.5), and port skew is checked at both corners
(27.3 ps in run route-r2).

11.2 Stage timing
-----------------

A core stage has 909 ps, less 27 ps of uncertainty, about 90 ps of clock
to output, 35 ps of setup and 30 ps of clock OCV, and 5% of the rest, or
about 690 ps of logic and wire. That is 12 to 15 gate levels at SS. Each
stage has one multiplier or wide adder at most, and wide selects are kept
shallow. The macro read cycle (E4 to E5) uses 240 ps for the derated
read, about 30 ps for the pair select and 35 ps for setup, which leaves
about 500 ps for the wire from the macro pins to the channel register.

After placement with ideal clocks, ``core_clk`` had a worst slack of
-39.6 ps in run place-r1, on the path into the extract register given
in section 5.3. With that path changed, run place-r2 gives -4.3 ps on
22 endpoints (TNS -31.5 ps), spread over the combiner's beat analysis,
the tracker's expiry and share sums, the window extract and the
parameter read, and ``fe_clk`` +548.7 ps. The core slack is still open.

After routing, run route-r4 read -28.9 ps at SS in sign-off, first on
the window extract (``u_comb.u_window.old_values``), then on the
tracker's stored distances and the input queue, and 13 pins over the
320 ps slew limit. The route stage therefore repairs on the flow's own
extraction after the first detailed route, in the router's session.
Slew is repaired against 300 ps, by the next drive strength of the
same Vt or by splitting the net. Setup is repaired with a margin of
10 ps by Vt swaps and larger sizes only, and hold with a margin of 5 ps
by buffers. Only new and changed cells are legalized, and the router
then routes what changed. In run route-r5 this changed 163 cells and
gave +4.7 ps of setup and +6.0 ps of hold in the flow's view. Sign-off
has not read that result yet.

11.3 Latency and throughput
---------------------------

The latency limit is 8 core cycles from a retransmission LLR in to its
combined LLR out, without contention. The combiner has 8 register edges
at 16 lanes (section 5.2), so a beat with no split or wait leaves after
exactly 8 cycles. Only waits caused by other traffic are left out, as the
interface specification defines them in section 6.7. These are
``llr_out`` back-pressure, with the delay that it leaves in the output
queue until the input pauses, and other streams still in the combiner
ahead of the beat. The block's own cycles are counted. A beat that splits
at L or crosses N takes two cycles (three when it does both), the beats
behind it leave one or two cycles later, and a stream that owns its slot
can wait up to three cycles at its start. These cycles take the latency
above 8 cycles, and the limit is not met.

A 21,600-LLR 16QAM retransmission is 1,350 beats of 16 LLRs. The
workload uses one code block of K = 6,144 (N = 18,444) with E = 21,600
and start positions 378 (RV0) and 9,601 (RV2), so d = 9,223. The block
is large and is stored up to L = 16,384, and E above N leaves no tail
run. The beat at stream offset 7,152 splits at L. The beat at offset
9,216 crosses N, and since its indices wrap from above L to 0 it splits
at L as well. The 3 extra cycles put the last input beat 1,352 cycles
after the first and its last output beat 8 cycles later, at 1,360 cycles.

With the retransmission alone in the block and ``llr_out_tready`` high,
the beat at offset 7,152 leaves after 8 cycles with its second output
beat after 9, and the three beats behind it leave after 9. The beat at
offset 9,216 leaves after 8 with its second output beat after 9, and the
three beats behind it leave after 10. Six of the 1,350 beats exceed 8
cycles, and the largest latency is 10 cycles. The testbench reports it as
``combine_latency`` in ``test=workload``.

The limit of 1,400 cycles is read as the span from the retransmission's
first beat taken at ``llr_in`` to its last combined beat taken at
``llr_out``, for a code block with E at least N and so without a tail
run. It counts the retransmission's own beats. When E is below N, the
tail run adds one output beat for each 16 stored positions that the
retransmission does not reach, because the tail leaves through the same
16-LLR output port, and the whole cost can then exceed 1,400 cycles.

Two code blocks of K = 4,416 (N = 13,260, E = 10,800, start positions
276 (RV0) and 6,906 (RV2), so d = 6,630) share a large slot pair with
L = 8,192. Each retransmission leaves 2,460 stored positions unreached,
which adds 154 tail beats to each code block. Each code block also takes
3 extra cycles at ``llr_in``, because one beat splits at L and the beat
that crosses N splits at L too. Without back-pressure the last tail beat
of a code block is taken 840 cycles after its first input beat. These
are the 674 input beats after the first, the 3 extra cycles, the latency
of 8 cycles, one cycle in which the tail run is decided and the 154 tail
beats. The input hold (section 5.5) keeps the second code block out
until the first tail run has left, and its first beat is taken 2 cycles
after the last tail beat. The whole cost is therefore 840 + 2 + 840 =
1,682 cycles, as measured by ``test=workload_tail``.

The figures measured by the two workload runs are given below.
``combine_total_cycles`` comes from ``test=workload_tail`` and the others
from ``test=workload``. The latency follows from the beats above, and the
run that records it is pending.

============================ ========== ========== ==================
Figure                       Limit      Measured   Run
============================ ========== ========== ==================
``combine_cycles``           1,400      1,360      function-r1
``combine_latency``          8          10         pending
``combine_total_cycles``     none       1,682      function-r3
============================ ========== ========== ==================

11.4 Cells
----------

At most 32% of the standard cells are SLVT, and the first synthesis had
11.2% (run place-r1). The size check allows 1.5 times the cell count set
in the locked limits.

11.5 Hold
---------

Hold is signed off at SS and FF with 8 ps of uncertainty and 5% OCV on
the uncommon part of each clock path. The repair in the flow adds a
margin of 5 ps to that, at the tree, at global route and again on
extracted parasitics after detailed routing. The first two repairs work
on estimated parasitics, and the last one catches what they left.

The hold buffers of run route-r6 (stages to the tree as in run route-r4)
were counted by the pin that they feed. Of the 14,133 placed by the
repair after the tree, 11,719 fed scan inputs, 974 other logic, 809
paths from input ports, 382 SRAM inputs and 249 register data inputs.
The causes and fixes are given below (run cts-r2).

* Scan chains were stitched before the tree, so neighbours in a chain
  sat on different leaves, with up to 60 ps of skew and the OCV of the
  uncommon branch between them. The chains are now stitched once the
  tree is built, leaf by leaf, and 1,337 of the 12,071 links join two
  leaves.
* Inside one leaf a shift path holds by about 17 ps at FF. The repair
  margin was 20 ps and gave most of those paths a buffer, so it is 5 ps.
* Each SRAM clock hung beside a balanced leaf and came 40 to 75 ps
  after the registers that drive the SRAM's inputs, against the macro's
  50 ps hold requirement. Each SRAM clock gate (a clock buffer before
  release 1.1) now starts higher in the tree, as far as the setup slack
  into the SRAM allows, so that its worst input holds by 10 ps at FF.
  The SRAM's read data gain the same time. Behind its gate an SRAM
  clock arrives one gate delay later than before, so the gates of
  ``u_sbuf0`` and ``u_sbuf1`` reach the setup cap 12 to 17 ps short of
  that hold target at FF (run cts-r4), and hold repair buffers those
  inputs.
* The repair could use only BUFx2, because the flow barred every
  fractional-drive cell. From the tree on it may also use the kit's
  delay cells HB1xp67 to HB4xp67, whose pins are M1 bars like BUFx2's.
  The cells that the kit update bans stay barred.
* Input ports take their data at 0 ps from the mean clock arrival
  (section 11.1), and the capture register's clock carries the late OCV
  of its whole insertion delay, about 23 ps at SS. Those paths need their
  hold buffers.

With all four fixes the repair after the tree placed 1,204 hold buffers,
1.4% of the standard cells.

The resizer puts a hold buffer at the driver of the failing net, so
every load of that net pays its delay. In run release-r2 the route ECO
put a HB4xp67 (157 ps at SS) between ``report_tready`` and its port
buffer to give one register 5 ps of margin, and the report clock gate's
enable behind the same port buffer then missed setup by 24.8 ps. The
route ECO and the kit-update ECO now check every hold buffer that their
own repair adds. A buffer whose output has less setup slack than the
ECO's setup margin (10 ps) is swapped for a faster delay cell, down to
BUFx2, and each endpoint that then holds by less than 5 ps gets the
smallest delay cell in front of its own pin that keeps its setup
margin. On that run's database the buffer became a HB2xp67, with the
enable at +28.4 ps of setup and the register still above the hold
margin (estimated).

A register can also be placed far from the other sinks of its leaf. One
window flop of run release-r2 stood 75 um from its leaf buffer, and its
clock pin reached 78.4 ps of slew at TT against the limit of 60 ps,
while every other clock pin stayed under 54 ps. The wire sets that
slew, so a larger leaf driver does not help. The route ECO gives each
clock pin above 55 ps at SS a BUFx4 half way between the leaf driver
and the pin. Such a wire-dominated pin reads about 1.05 times its TT
slew at SS, so the SS limit covers the TT one. The kit-update ECO holds
the clock tree as signed off (section 13.2), so it adds no clock buffer
and only lists the clock pins above 55 ps at SS. Sign-off judges them
at TT.

11.6 Power
----------

In the workload of release 1.0 the block drew 57.18 mW, of which 44.72
mW was in the eight macros (run power-a1). That figure holds the 20 mW
that the drop analysis assigns to the macros (section 4) and 24.72 mW of
the macros' own model power. Each macro model drew 2.96 mW of clock-pin
power whether it was accessed or not, while the workload accesses
``u_sbuf0`` in 20.3% of its cycles, each history bank in 5.5% and the
other soft-buffer macros never. With each macro behind its own clock
gate (section 3.3) the macros' model power falls to about 2.3 mW (est.)
and the block's to about 34.8 mW (est.), within the goal of 40 mW. The
first routed database of the gated design drew 34.60 mW, 22.30 mW of it
in the macros (run route-r10). The
rest of the workload power is the clock tree (5.0 mW), the flops
(3.5 mW), the logic (3.9 mW) and leakage (1.2 mW), and no register
group offers a saving of more than about 0.1 mW (run power-a1).


12. Verification plan
=====================

12.1 Reference model
--------------------

The bit-exact reference model (``model/pssch.py``) was written from the
interface specification before the RTL. It covers the combiner's
arithmetic, stored indices, split and tail-run output, the tracker's
events and slots, the measurement codes, the history with its filing
rules, and the CBR code. The generator ``tests/cases/generate.py`` writes
the stimulus and expected outputs of each bench run from it.

12.2 Model checks
-----------------

Two Murphi models are checked at the smallest size at which requests
collide, and ``make model`` runs them outside CI. The slot ownership
model was checked before the RTL. It covers SCI, stream, CRC and expiry
messages against the slot table, and treats a message that a state does
not expect as an error. The write-pipeline model was first written for
the planned two-word window and write buffer, and now follows the
combiner as built (section 5.3). Their sizes and results are given
below.

===================================== =============================================== ========= ========= ======
Model                                 Size                                            States    Time      Result
===================================== =============================================== ========= ========= ======
Slot ownership (``slot_ownership.m``) 3 slots, 2 live transport blocks, identifiers   229,773   5 to 7 s  pass
                                      modulo 3, 2 streams in flight
Write pipeline (``write_pipeline.m``) 4 entries, words of 8 values, beats of 2        3,594,553 127 s     pass
                                      lanes, N from 4 to 48, 6 words
===================================== =============================================== ========= ========= ======

The write-pipeline model follows the issue stage and the window cycle by
cycle from E3 to E8. It holds the four entries with their tags, valid
and dirty bits and ages, the eviction register, the macro port with the
access decided in the cycle before, the read register, the bypass of E6
and the insert of E8. It has only the stalls of section 5.3: the hold of
a new stream on the same code block, the extra cycle of an operation
whose two words are not held, the wait for an entry that has settled,
the eviction cycle and the credit check. Input gaps and credits are free
choices in every cycle. A stored value is the count of its visits, so a
read of an older version gives a wrong sum.

The model checks the following:

* Every read at E6 returns the value that the reference sums held before
  the visit, so no read sees stale data.
* Output beats leave in stream order.
* At the end of a run the macro holds the reference sum of every stored
  index, and every clean entry equals its macro word.
* A word is held by one entry at most.
* No state is stuck (the checker's deadlock test), and only the first
  soft-buffer access of a stream waits at E3 while a credit is free, for
  at most three cycles (interface specification, section 6.7).

Each run is an initial transmission and its retransmission on one slot.
The initial may end at any beat within the range given below, and the
retransmission may start at every d below N, right behind the initial or
after any gap. The cases are listed below.

====== ====== ====== =========== ================ ==========================================
Case   N      L      Initial E   Retransmission E Collision
====== ====== ====== =========== ================ ==========================================
0      4      4      6 to 10     6                Bypass on a lap of two beats
1      5      5      6 to 12     9                Bypass in the retransmission
2      17     17     18 to 22    6                Smallest block, all words held
3      17     13     18 to 24    5                Split at L, retransmission that starts
                                                  unstored
4      41     41     40 to 44    6                Replacement, eviction and the case of
                                                  DR-21
5      48     40     48 to 50    6                Truncated block with replacement
6      17     17     18          6                Window full of dirty words of another
                                                  slot on the same macro
====== ====== ====== =========== ================ ==========================================

A run fails unless every cover below is reached. The count is the number
of states in which the collision holds.

=============================================================== =========
Cover                                                           States
=============================================================== =========
Dirty entry taken by a fill and written back a cycle later      882
Dirty entry taken by a first-lap write and written back at once 2
Second word of an operation read a cycle behind the first       4,046
Write-back held off the port by a read                          77,780
Repetition wrap reads a word back from the macro                107,988
Insert in flight taken by the bypass                            989
First access waits three cycles                                 1,627
=============================================================== =========

The writer of the model decided the following:

* Beats of 2 lanes against words of 8 values keep the ratio of 16 LLRs
  to 64 values, so the entries are as busy at a stream start as in the
  RTL. The pipeline depth and the settling age of 5 are not scaled.
* Ages stop at 5, since the RTL compares them only with 5.
* A first-lap write that claims an entry without a read leaves the old
  word's values in the places that it does not reach. The model marks
  them as undefined instead.
* The length of the initial and the d of the retransmission are chosen
  when they are first needed, so that one initial serves every d.
* Deadlock is shown by the checker's deadlock test and the wait bound.
  A liveness property took longer to check than the search itself.

The model found no counterexample. It showed that the wait falls on the
first beat with stored lanes, which is not the first beat of a
retransmission that starts at or above L (case 3 with d = 14): its first
beat passes unstored, and the beat that crosses N waits. The interface
specification (section 6.7) gave the wait to the first beat of a stream.
A bench case of that kind (``test=large_block``, N = 18,444, L =
16,384, an initial of E = 16,384 and d = 18,428) failed the latency
check on the fifth beat behind the waiting one, at 9 cycles. Section 6.7
now gives the wait to the first beat with a stored lane, the reference
model and the case generator follow it, and the case passes (run
function-r3).

The slot ownership model leaves out several code blocks, the event
encoding, real tick arithmetic and reset. The write-pipeline model
leaves out the tail run, streams that do not own their slot, large
blocks, code blocks other than the first, the second macro of a pair (on
which a read and a write-back can share a cycle), the output queue
behind the credits, the idle step of the sequencer, real 4-bit and 6-bit
arithmetic, latency, reset and ``LANES`` = 8. Every run starts with an
empty window except case 6.

The counterexamples that the models found are listed below with the rule
that now prevents each and the bench run that repeats it. The last two
were found by the write-pipeline model of the planned window and write
buffer.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Counterexample
     - Rule
     - Test
   * - An identifier is reused while a stream that carries it is
       outstanding.
     - An upstream limit (interface specification, section 5.2).
     - None drives it.
   * - With streaming held as one bit, a CRC pass frees a slot while a
       retransmission right behind its initial is in flight.
     - Streaming is a count (interface specification, section 5.6).
     - ``test=tail_run``
   * - The ownership check and the streaming mark fall in different
       cycles, and a release slips between them.
     - Both happen in one cycle (interface specification, section 5.6).
     - CRC and expiry races in ``test=stale_slot``
   * - A write-buffer entry is drained while a forward from it is
       pending.
     - An entry stays until every operation that counts on it has used
       it (section 5.3).
     - The smallest block under back-pressure at the lap return, in
       ``test=small_block``
   * - An operation needs two words, and neither is buffered.
     - One more cycle (interface specification, section 6.7).
     - d = 56 after other traffic, in ``test=tail_run``

The models also forced three decisions, which the interface
specification states: pairing needs an exact match of the fields, a slot
is released once with the first cause reported, and the streams of one
transport block arrive in order.

12.3 Bench runs
---------------

The self-checking testbench is written from the interface specification
and not from the RTL. It has a watchdog, and its runs take at most 40
seconds together. It compares every output beat with the expected
outputs of the test cases.

The sign-off command allows twelve runs, so a run can hold several
cases, given as a comma-separated list in ``+test``. Each case starts
from its own stimulus, which begins with a power-up or a reset. Between
cases both reset pins are asserted, the bench state is cleared and the
random sequence is seeded again with the run's seed. The next case starts
at the same phase of the two clocks as after time zero, so a case gives
the same result inside its run as alone with the same seed. The bench
prints one line for each case, and a run passes only when every case
passes. A case stops at ten errors, and the next case then runs.

The runs are listed below with their cases and their status on the RTL
of release 1.1 (run function-r5, and run function-r7 for
``subframes_back_to_back``). Every run passes through the sign-off
command.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Run
     - Covers
     - Status
   * - ``test=workload``
     - A 21,600-LLR 16QAM initial transmission and retransmission (section
       11.3) with no back-pressure. Prints ``FIGURE combine_cycles``
       (first beat taken at ``llr_in`` to last output beat taken at
       ``llr_out``) and ``FIGURE combine_latency`` (the largest
       edge-to-edge latency of a beat). Gives the activity for power.
     - pass
   * - ``test=workload_tail``
     - A 21,600-LLR 16QAM initial transmission and retransmission in two
       code blocks with E below N and their tail runs (section 11.3), with
       no back-pressure. Prints ``FIGURE combine_total_cycles`` (first
       beat taken at ``llr_in`` to last tail beat taken at ``llr_out``).
     - pass
   * - ``test=small_block,combiner_waits,wait_after_crossing,follow_wait,unowned_hold,stored_after_gap``
     - The smallest block (N = 132) over several laps from starts off the
       16-position grid, retransmissions shorter than N, and the cost of
       split beats. Then ``combiner_waits``, ``wait_after_crossing`` and
       ``follow_wait`` place the start wait of a retransmission behind
       stored beats, crossings and its own initial, and ``unowned_hold``
       sends retransmissions that do not own their slot (interface
       specification, section 6.7). In ``stored_after_gap`` a
       retransmission right behind initials on the same macro has one
       unstored beat that ends exactly at N, and the stored beats after
       the wrap must not wait.
     - pass
   * - ``test=tail_run``
     - TBS 1,032 in QPSK (N = 3,180, E = 2,160), unreached indices in two
       ranges, a stream right behind a tail run, and the tail of a
       truncated block, and two first beats that wait three cycles for a
       write-back (section 5.3).
     - pass
   * - ``test=core_reset_cbr``
     - Core reset alone with a stream and a subframe under way, then CBR
       over the next 110 ticks.
     - pass
   * - ``test=stale_slot,release_once,release_expiry``
     - A stale retransmission into a reused slot, eight retransmissions
       that never come, and CRC passes and expiry that meet a streaming
       slot. Then ``release_once`` and ``release_expiry`` meet a release
       with a passed CRC, which must add no second event (interface
       specification, section 5.6).
     - pass
   * - ``test=large_block,second_slot_stream``
     - Fragmented slots then a large block, three code blocks that store
       more than 16,384 positions, four code blocks, retransmissions that
       start at or above L right behind their initials (the first stored
       beat waits), and two initial SCIs for the last free slots. Then
       ``second_slot_stream`` sends a stream tagged with the second slot
       of a large block, which passes uncombined.
     - pass
   * - ``test=subframe_wrap,subframes_back_to_back``
     - Ticks across subframe 10,239, late, early, duplicate and stray rows,
       a pair across the wrap, and over 1,000 ticks. Then
       ``subframes_back_to_back`` offers each subframe's first beat in the
       cycle after the previous subframe's last beat, so that it waits at
       ``fe_sample`` while the previous row's codes are computed
       (interface specification, section 9.4), and reads the rows back.
     - pass
   * - ``test=fe_reset,stopped_clock_reset,fe_reset_restart``
     - Fe reset alone after odd and even numbers of rows, a reset inside a
       subframe, a configuration write and a reset together, and a reset
       with no traffic. Then ``stopped_clock_reset`` resets the core alone
       while ``fe_clk`` is stopped. In ``fe_reset_restart`` a second, short
       fe reset follows each fe reset by 0 to 2 fe cycles at ten phases of
       the two clocks, so that some meet the dropped fe request with its
       answer still up (section 3.2), and the rows after each pair are
       read back.
     - pass
   * - ``test=stopped_clock_power_up,core_reset_rows,core_reset_restart``
     - ``stopped_clock_power_up`` uses the core side alone with ``fe_clk``
       never started, from the random power-up state of Verilator seed 7
       (``+verilator+rand+reset+2 +verilator+seed+7``). It must be the
       first case of its run. Then core reset alone after odd and even
       numbers of rows, inside a subframe, and a row that crosses before
       the first tick. ``core_reset_restart`` does for the core request
       what ``fe_reset_restart`` does for the fe request, with the gap
       counted in core cycles.
     - pass
   * - ``test=registers,reset_handshake,history_stall_row,subch_write_row,write_during_answer``
     - The register map, out-of-range fields, bad packets, SCIs without a
       slot and their uncombined streams with repetition, all report
       sources under back-pressure, and release events switched off. Then
       ``reset_handshake`` asserts ``core_rst_n`` at seven phases with
       traffic on every port, ``history_stall_row`` sends rows while a
       history answer waits, and ``subch_write_row`` writes SUBCH as a
       subframe starts. In ``write_during_answer`` a SUBCH write is taken
       while a history answer waits on ``report``, and a subframe that
       starts 20 fe cycles later must be measured with the new layout.
     - pass
   * - ``test=random_mix``
     - Random SCIs, streams, CRC results, ticks, rows and requests with
       random back-pressure on every port.
     - pass
   * - Scan and four-state
     - A shift simulation through all 8 chains of the scan netlist, and a
       short Icarus simulation in which no control output is unknown
       after reset.
     - not run

An access in the first cycle after each reset ends is part of each reset
run. Gate-level simulation and coverage have not been run. The LANES = 8
build of the plan was not run, because ``LANES`` is fixed at 16 (section
2.1) and the case no longer arises.

The mutation check catches 30 of 30 mutants and 20 of 20 control
mutants (run function-r6). Earlier draws left one survivor,
``u_ctrl.tick_settling`` stuck at 1, which holds every packet at ``sci``
while the history or the tracker is busy and not only after a tick. The
case ``write_during_answer`` catches it, because a write taken while a
history answer waits must still reach the fe domain within 16 fe cycles
(interface specification, section 11.1). A fault outside the draw, the
clearing condition of the sample hold in the measurement inverted, let
the next subframe's first beat in while the codes were computed; the
case ``subframes_back_to_back`` catches it (run function-r7).

The baseline of the mutation check found that Yosys, reading the RTL
through slang, lowers a write by a part-select with a variable base
wrongly, so that every history row lost its codes (run function-r1). The
RTL therefore writes such fields by constant slices under a decode.

12.4 Sign-off
-------------

Sign-off is the ``signoff`` command with the configurations of ``pssch``
and ``pssch_eco``, each including its locked limits. CI runs the lock,
design and bench checks on every landing, with mutants from the first
landing whose testbench passes and coverage from RTL freeze on, then the
flow through global placement and the early check of constraints and
taps. The whole run, from a clean checkout to GDS with the ECO, runs
outside CI. A short project script holds the placed design to this
floorplan (utilization, keep-outs, pin sides, macro orientation, chains,
routing layers and the reserved M7 tracks), and others check the SLVT
share and chain balance, which the command does not measure. Flat timing
across a hierarchy does not apply to a flat block. Nothing has been
signed off yet.


13. Kit-update ECO
==================

13.1 Kit update
---------------

The kit update is applied at build time by ``eco/kit_update.py`` to
copies of the ASAP7 files that it touches, in ``build/kit``. It marks
AOI333xp33, OAI333xp33, XOR2xp5 and XNOR2xp5 ``dont_use`` in every Vt
(``_R``, ``_L``, ``_SL`` and ``_SRAM``), 16 cells in 37 Liberty files,
and raises the capacitance per unit length of M1 to M7 by 10% in the
layer RC and in the extraction rules. In the rules the coupling and
fringe columns of every Metal 1 to 7 table are scaled, and the
resistance tables stay as they are. The averaged wire RC of the layer
RC file is raised by 10% too, because every layer under it rises by
that much. The script prints each value that it changes and stops when
a cell, a layer or a rules table that it expects is missing.

The frozen flow bars every fractional-drive cell but the delay cells,
so the banned cells are not expected in the frozen netlist. The audit
of banned cells (the don't-use cell audit of the tape-out sign-off
checklist) still runs on both netlists.

13.2 ECO
--------

``make eco`` works on the frozen routed database, before fill, in a
work folder of its own with the updated kit files. It counts and
replaces the banned cells (XOR2xp5 and XNOR2xp5 by their x1 cells,
AOI333xp33 and OAI333xp33 by AO333x1 or OA333x1 and an inverter),
extracts with the updated rules, and repairs slew, setup and hold under
the new RC: Vt swaps and larger sizes first, buffers last. Unchanged
cells are locked while the new and resized cells are legalized, and
the nets whose pins changed get new guides from an incremental global
route. Every signal wire is then removed, and the detailed router
routes the whole block again on the frozen guides and the new ones, as
in the frozen route stage. Routing only the changed nets was tried
first: with routed nets in the database the router analyses pin access
only for the cells of the unrouted nets, and in run eco-r3 it stopped
three times in a row on a pin without an access point (DRT-1231), each
time on the scan input of a flop that the ECO had not touched. If the
router still stops on DRT-1231, that net's wire is removed and the
router starts again. A new route of the whole block brings back the
parasitics of a first route (run eco-r3: -27.9 ps of setup at SS and 32
slew pins over the ECO's limit), so a second round follows in the
router's session, as in the frozen route ECO: extraction, slew, setup
and hold repair, legalization of the changed cells, and a detailed
route of the changed nets only. The frozen flow's final stage then
fills the rows and writes the GDS. At most 12% of the frozen
design's standard-cell instances may change, and the outline, pins,
macros and power grid stay as they were.

The ECO level has a sign-off configuration of its own with the same
limits, corners whose Liberty and extraction rules are the updated
ones, and a frozen table that holds the outline, pins, pin order, ports,
logic and clock tree to the frozen database. Three project checks cover
what the sign-off does not measure: the banned-cell audit, the share of
changed cells from the frozen table's figures, and the macros' places
and the supply shapes against the frozen database. Each has a failing
case in ``tests/cases/eco_*``.
