==========================================
Naseberry-PSSCH interface specification
==========================================

This document defines everything that is seen at the ports and registers
of the ``pssch`` block: port lists, stream tags, packet formats, the
register map, the arithmetic of every reported figure, the behaviour of
each reset, and the outcome wherever two requests meet on one slot, bank
or port. It is the reference for the testbench and the reference model.

1. Conventions
==============

All ports are active high unless the name ends in ``_n``. Every stream is
AXI4-Stream. A transfer takes place on a rising edge of the port's clock
at which ``tvalid`` and ``tready`` are both high. A source never withdraws
``tvalid`` or changes the payload of a beat before it is taken. Fields are
given as ``[msb:lsb]`` of the named signal. Signed fields are two's
complement. Reserved bits are written as 0 and read as 0. ``mod`` is the
non-negative remainder.

Subframe numbers run from 0 to 10,239 (1,024 frames of 10 subframes) and
compare modulo 10,240.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The south edge carries the clocks, resets and scan ports listed below.

============== ===== ====== ==========================================================
Port           Dir   Width  Function
============== ===== ====== ==========================================================
core_clk       in    1      Core clock, 1.1 GHz
fe_clk         in    1      Front-end clock, 491.52 MHz, asynchronous to ``core_clk``
core_rst_n     in    1      Core domain reset, asserted asynchronously, active low
fe_rst_n       in    1      Front-end domain reset, asserted asynchronously, active low
scan_en        in    1      Scan shift enable; also the test enable of every clock gate
scan_mode      in    1      Test mode; bypasses the reset synchronizers
scan_in        in    8      Scan chain inputs
scan_out       out   8      Scan chain outputs (driven low until scan insertion)
============== ===== ====== ==========================================================

In functional operation ``scan_en`` and ``scan_mode`` are held low.

2.2 Streams
-----------

The stream ports are listed below with their clock and edge.

=================== ===== ===== ======== ======= ====================================
Port                Dir   Width Clock    Edge    Notes
=================== ===== ===== ======== ======= ====================================
fe_sample_tvalid    in    1     fe_clk   west
fe_sample_tready    out   1     fe_clk   west
fe_sample_tdata     in    192   fe_clk   west    Section 3
fe_sample_tuser     in    29    fe_clk   west    Section 3
fe_sample_tlast     in    1     fe_clk   west    Last beat of a subframe
llr_in_tvalid       in    1     core_clk west
llr_in_tready       out   1     core_clk west
llr_in_tdata        in    96    core_clk west    16 LLRs of 6 bits, lane k at [6k+5:6k]
llr_in_tuser        in    20    core_clk west    Section 6.1
llr_in_tlast        in    1     core_clk west    Last beat of a code block
llr_out_tvalid      out   1     core_clk east
llr_out_tready      in    1     core_clk east
llr_out_tdata       out   96    core_clk east    16 LLRs of 6 bits, lane k at [6k+5:6k]
llr_out_tuser       out   43    core_clk east    Section 6.2
llr_out_tlast       out   1     core_clk east    Last beat of a code block's output
crc_tvalid          in    1     core_clk east
crc_tready          out   1     core_clk east
crc_tdata           in    16    core_clk east    Section 5.5
sci_tvalid          in    1     core_clk north
sci_tready          out   1     core_clk north
sci_tdata           in    64    core_clk north   Section 4
sci_tlast           in    1     core_clk north   Last beat of a packet
report_tvalid       out   1     core_clk north
report_tready       in    1     core_clk north
report_tdata        out   64    core_clk north   Section 7
report_tlast        out   1     core_clk north   Last beat of a packet
=================== ===== ===== ======== ======= ====================================

Every input and output of these ports is registered next to its pin.

3. Sample and estimate stream
=============================

Each ``fe_sample`` beat carries four consecutive resource elements (REs)
of one SC-FDMA symbol from both antennas. The RE at offset ``r`` (0 to 3)
from antenna ``a`` (0 or 1) occupies bits ``[24(2r+a)+23 : 24(2r+a)]`` of
``fe_sample_tdata``, with I in the low 12 bits and Q in the high 12 bits,
both signed.

The tag is laid out as in the table below.

============= ========= =========================================================
Field         Bits      Meaning
============= ========= =========================================================
subframe      [13:0]    Subframe number, 0 to 10,239
symbol        [17:14]   SC-FDMA symbol in the subframe, 0 to 13 (normal cyclic prefix)
first_re      [27:18]   Index of the first of the four REs, 0 to 596, a multiple of 4
estimate      [28]      0: FFT output; 1: channel estimate at a PSSCH DMRS symbol
============= ========= =========================================================

The REs of one beat lie in one physical resource block (PRB), because a PRB
has 12 REs and ``first_re`` is a multiple of 4. The PRB is ``first_re div 12``.
``fe_sample_tlast`` marks the last beat of a subframe. A subframe starts with
the FFT beat of symbol 0 with ``first_re`` = 0. The order of beats inside a
subframe is free.

4. SCI and configuration packets
================================

Packets arrive on ``sci``, one or more 64-bit beats each, the last with
``sci_tlast``. Bits ``[63:60]`` of the first beat give the type. Packets are
handled one at a time in order of arrival, and each takes effect before the
next packet is handled.

============ ====== =============== ==============================================
Type         Code   Beats           Handled by
============ ====== =============== ==============================================
SCI          1      1 + C           SCI tracker (section 5)
Write        2      1               Register file (section 8)
Read         3      1               Register file; answer on ``report`` (7.3)
History      4      1               History; answer on ``report`` (7.4)
Tick         5      1               History (section 10) and SCI tracker (5.6)
============ ====== =============== ==============================================

A packet whose type is not in the table, or whose length differs from the
table's, is discarded up to and including its ``tlast`` beat, and the
bad-packet count in ``STATUS`` is incremented (saturating at 255).

4.1 SCI packet
--------------

The first beat carries the fields of the decoded SCI format 1
(3GPP TS 36.212, *Multiplexing and channel coding*, section 5.4.3.1.2)
that pairing needs, and the subframe in which the PSSCH was received.

=============== ========= ===================================================
Field           Bits      Meaning
=============== ========= ===================================================
type            [63:60]   1
subframe        [59:46]   Subframe n of the PSSCH, 0 to 10,239
gap             [45:42]   Time gap between initial transmission and retransmission, 0 to 15
retx            [41]      Retransmission index: 0 initial, 1 retransmission
frequency       [40:33]   Frequency resource location field
mcs             [32:28]   Modulation and coding scheme
priority        [27:25]   Priority
blocks          [24:23]   Number of code blocks C, minus 1 (C = 1 to 4)
reserved        [22:0]
=============== ========= ===================================================

Beat ``1 + r`` (r = 0 to C - 1) describes code block r with the fields
below. Positions are compacted positions of the code block's circular
buffer, from which null and filler positions are removed.

=============== ========= ===================================================
Field           Bits      Meaning
=============== ========= ===================================================
length          [63:49]   Compacted buffer length N, 32 to 18,444
count           [48:34]   LLR count E of this transmission, 1 to 32,767
start_rv0       [33:19]   Compacted start position of RV0, below N
start_rv2       [18:4]    Compacted start position of RV2, below N
reserved        [3:0]
=============== ========= ===================================================

An initial SCI whose code block has N below 32, E = 0 or a start position
at or above N is refused. A refused initial SCI gets event 7 whatever its
gap. The LLR streams of a transmission must carry the E LLRs that its SCI
announced; stored values that the initial transmission did not reach are
undefined. A retransmission's code block beats are read but not stored,
since the slot keeps the layout of the initial transmission.

4.2 Register write and read
---------------------------

================ ========= ========================================
Field            Bits      Meaning
================ ========= ========================================
type             [63:60]   2 (write) or 3 (read)
address          [59:52]   Register address (section 8)
data             [31:0]    Write data; ignored in a read
================ ========= ========================================

4.3 History request
-------------------

================ ========= ========================================
Field            Bits      Meaning
================ ========= ========================================
type             [63:60]   4
age              [59:50]   Age of the first row, in ticks (0 = newest)
count            [49:45]   Number of rows, 1 to 16 (0 is taken as 1)
================ ========= ========================================

4.4 Subframe tick
-----------------

================ ========= ========================================
Field            Bits      Meaning
================ ========= ========================================
type             [63:60]   5
subframe         [59:46]   Subframe n that has just been received
================ ========= ========================================

5. SCI tracker and soft-buffer slots
====================================

5.1 Slots
---------

The soft buffer holds eight slots of 8,192 stored LLRs. Slot k lies in
soft-buffer macro k div 2, in rows 0 to 127 for even k and 128 to 255 for
odd k. Each slot is free, held (an initial transmission is stored) or
paired (its retransmission has been announced). A slot that is held or
paired has an owner, the transmission identifier of its transport block,
and an expiry subframe.

5.2 Transmission identifiers
----------------------------

The tracker numbers transport blocks with an 8-bit identifier that starts
at 0 after a core reset and increases by one, modulo 256, for each initial
SCI, each unpaired retransmission SCI and each refused SCI. A paired
retransmission takes the identifier of its initial transmission. The
upstream demapper tags each LLR stream with the identifier, slot and
combine flag of the tracker event of its SCI.

Because identifiers come round again after 256, every stream and CRC
result that carries an identifier must reach the block before 255
further identifiers have been issued. A stream that arrives later can
find its identifier on another transport block's slot and be combined
with it.

5.3 Initial SCI
---------------

For an initial SCI (retx = 0) with gap = 0 that is not refused (4.1), no
retransmission follows. The SCI gets a new identifier and event 2 (no
slot), and its stream passes uncombined. For gap > 0 the tracker sizes
the stored copy. For each code block r of the C code blocks the stored
count is min(E, N). The transport
block is large when the sum of the stored counts exceeds 8,192. A normal
block needs one free slot and has S = 8,192 stored positions; a large block
needs two free slots and has S = 16,384. Each code block then gets an equal
share of the slot, rounded down to whole soft-buffer words of 64 LLRs:

    cap = 64 * floor(S / (64 * C))
    base(r) = r * cap
    L(r) = min(E(r), N(r), cap)

The slots are the lowest-numbered free ones. For a large block the lower
slot is the first slot (stored indices 0 to 8,191) and the higher slot the
second (8,192 to 16,383). The SCI gets event 0 with the first slot. The
truncated flag of the event is set when L(r) < min(E(r), N(r)) for some r:
the positions of that code block beyond its share are not stored.

If too few slots are free, the SCI gets event 2 and combine flag 0.

The expiry subframe is (n + gap + margin) mod 10,240, where margin is
``TRACK_CTRL.margin`` (default 4).

5.4 Retransmission SCI
----------------------

A retransmission SCI (retx = 1) received in subframe m pairs with the
held slot whose initial SCI had subframe n with (n + gap) mod 10,240 = m
and the same gap, frequency, mcs and priority fields. If several slots
match, the lowest-numbered one is taken. The slot becomes paired, and the
SCI gets event 1 with the initial's identifier and slot. The expiry is
unchanged. An SCI that matches no held slot gets event 3 (unpaired) with
a new identifier and combine flag 0.

5.5 CRC results
---------------

``crc_tdata`` carries one result a beat.

=========== ======== ================================================
Field       Bits     Meaning
=========== ======== ================================================
id          [7:0]    Transmission identifier
slot        [10:8]   Slot of the transport block (its first slot)
pass        [11]     1 if the transport block's CRC passed
reserved    [15:12]
=========== ======== ================================================

A passed CRC whose identifier owns the named slot releases the slot (both
slots of a large block) with event 4. Any other result changes nothing.

5.6 Release
-----------

A slot is released in four cases:

* a passed CRC (event 4);
* the end of the retransmission: the last beat of code block C - 1 of the
  paired retransmission's stream, and its tail run, have left ``llr_out``
  (event 5);
* expiry: a tick whose subframe t satisfies (t - expiry) mod 10,240 < 5,120
  releases a held or paired slot (event 6);
* a core reset, which frees every slot without an event.

A slot is streaming while any stream that owns it (5.7) is between its
ownership check and its last output beat. Several streams of one
transport block can be in flight at once (a retransmission right behind
its initial, or consecutive code blocks), so streaming ends when the last
of them has left. The ownership check and the start of streaming happen
in one cycle, and a release decided in that cycle is deferred. A release
by CRC or expiry that falls while the slot is streaming takes effect when
streaming ends. The event of a deferred release is sent when the release
takes effect, if ``TRACK_CTRL.events`` is then 1. A slot is released
once: the first cause is reported, and a later cause adds no event.

5.7 Ownership of a stream
-------------------------

A stream owns its slot when its combine flag is 1, its slot is held or
paired, its identifier equals the slot's owner, and its code block is
below the slot's C. The second slot of a large block is owned by no
stream. The check is made on the first beat of each code block's stream
and holds to its last beat. A stream that does not own its slot passes
uncombined and neither reads nor writes the soft buffer.

5.8 Tracker event order
-----------------------

Events are reported in the order in which the tracker decides them. When
one tick expires several slots, their events follow in slot order.

6. Combining
============

6.1 Input tag
-------------

An ``llr_in`` stream is the E LLRs of one code block of one transmission,
16 to a beat, in the order of transmission, the last beat with
``llr_in_tlast``. Each beat has the tag below.

=========== ========= =====================================================
Field       Bits      Meaning
=========== ========= =====================================================
id          [7:0]     Transmission identifier
slot        [10:8]    Slot (the first slot of a large block)
combine     [11]      1: combine with the slot; 0: pass through
retx        [12]      0: initial transmission; 1: retransmission
block       [14:13]   Code block r
count       [19:15]   Valid LLRs in the beat, in lanes 0 to count - 1 (1 to 16; 0 is taken as 16)
=========== ========= =====================================================

Only the last beat of a stream may have a count below 16. LLRs are signed
6-bit values from -32 to 31.

6.2 Output tag
--------------

=========== ========= =====================================================
Field       Bits      Meaning
=========== ========= =====================================================
id          [7:0]     Transmission identifier of the stream
block       [9:8]     Code block
offset      [24:10]   Stream beats: the stream offset j of lane 0. Tail beats: the compacted position of lane 0
mask        [40:25]   Lanes that carry an LLR
tail        [41]      The beat belongs to a tail run
uncombined  [42]      No lane of the beat is stored: its LLRs are raw and add to any earlier copy
=========== ========= =====================================================

Lane k of a stream beat carries the LLR at stream offset j + k. Lane k of a
tail beat carries compacted position (offset + k) mod N. ``llr_out_tlast``
marks the last beat of each code block's output, which is the last tail
beat when a tail run follows.

6.3 Stored index
----------------

For a stream that owns its slot, the LLR at stream offset j of code block
r has the stored index

* initial transmission: i = j mod N;
* retransmission: i = (d + j) mod N with d = (start_rv2 - start_rv0) mod N.

Index i is stored when i < L(r). Its soft-buffer location is the stored
position s = base(r) + i of the slot; s below 8,192 lies in the first slot,
otherwise at s - 8,192 in the second. Each soft-buffer word holds the 64
stored values of positions 64w to 64w + 63, value t at bits [4t+3:4t].

6.4 Arithmetic
--------------

Stored values are signed 4-bit, from -8 to 7, standing for four times
their value. For an LLR a at a stored index whose current stored value is
v, the combined value and the new stored value are

    y  = sat6(a + 4v)
    v' = sat4((y + 2) >>> 2)

where sat6 clamps to -32..31, sat4 clamps to -8..7 and ``>>>`` is an
arithmetic shift. The first lap of an initial transmission (j < N) has no
current value: there y = a. Every later visit of a stored index, in the
initial's later laps and in the retransmission, reads v as left by the
visit before. A visit to an index that is not stored gives y = a and
changes nothing.

6.5 Output beats
----------------

Each input beat of a stream gives one or two output beats with the same
lanes. A beat whose lanes are all stored, or all not stored, gives one
output beat. A beat in which some lanes are stored and others are not
gives two: first the stored lanes, then the others with the uncombined
flag, both with the beat's offset. A stream that does not own its slot
gives one uncombined output beat for each input beat. Lane k of an output
beat carries y of its LLR.

Within one stream, a later output for a stored position supersedes any
earlier one, because it already contains the earlier laps. An uncombined
output is a raw LLR that the decoder adds to any earlier copy of the same
position.

6.6 Tail run
------------

When a retransmission stream that owns its slot ends after c LLRs with
c < N, the stored indices that it did not reach are read from the slot and
sent as a tail run, right after its last stream beat. With e = (d + c) mod N,
the unreached stored indices form at most two ranges, sent in this order:

* if e < d: the range [e, min(d, L));
* if e > d: the range [e, L), then the range [0, min(d, L)).

Empty ranges are skipped. Each range is sent 16 indices to a beat from its
first index, the last beat masked. A tail beat carries 4v of each index
(the dequantized stored value), with the tail flag set and the offset set
to the compacted position (start_rv0 + first index) mod N. The tail run is
empty when c is at least N. ``llr_in_tready`` is low while a tail run is
sent.

6.7 Flow control and latency
----------------------------

Without back-pressure the combiner accepts one beat a cycle. A beat whose
indices cross N, or which splits at L(r) (6.5), takes one more cycle, and
a beat that does both takes two more. ``llr_in_tready`` is low for those
cycles. A stream that owns its slot may wait up to three more cycles
while its first soft-buffer words are read, and so may a stream that
follows a stream of the same slot and code block. The wait falls on the
first beat that has a stored lane. This is the first beat of the stream,
except in a retransmission that starts at or above L(r), whose beats pass
unstored until one reaches stored index 0. After the
last beat of a retransmission stream with combine = 1 is taken,
``llr_in_tready`` is low from the next cycle. It stays low for one cycle
when the stream does not own its slot. When the stream owns its slot, it
stays low until the combiner has found that no tail run follows, or
until the last tail beat has left ``llr_out``. ``llr_out``
back-pressure stops the input before any beat is lost.

The latency of a beat runs from the edge at which it is taken at
``llr_in`` to the edge at which its first output beat is taken at
``llr_out``. A beat that neither splits nor waits, with no such beat
right ahead of it, leaves exactly 8 cycles after it is taken.

A beat is without contention, so that no other traffic delays it, when
both of the following hold:

* ``llr_out_tready`` has been high without a break from 8 cycles before
  the first beat of its run was taken, a run ending where no beat is taken
  at ``llr_in`` for 8 cycles.
* No other stream was in the combiner when the first beat of its stream
  was taken. Every output beat of the earlier streams, tail runs included,
  had then been taken at ``llr_out``.

The first condition is needed because beats delayed by back-pressure
leave the combiner's output queue only when the input pauses. Until then
the later beats keep that delay, in the next stream too. The second
leaves out the wait of a stream whose first soft-buffer words are still
held by the stream before it.

The block's own cycles count in the latency of a beat without
contention. A beat that splits at L(r) or crosses N takes two cycles, or
three when it does both, and the beats right behind it leave one or two
cycles later. The start wait of a stream that owns its slot delays the
waiting beat and the beats right behind it by up to three cycles. These
cycles take the latency above 8 cycles, so the latency limit of 8 core
cycles in the *Naseberry-PSSCH block specification* (section 11.3) is
not met. On the workload of that section the largest latency is 10
cycles, which the testbench reports as ``combine_latency`` in
``test=workload``.

7. Report packets
=================

Reports leave on ``report`` as packets of 64-bit beats, the last with
``report_tlast``. Bits ``[63:60]`` of the first beat give the type. A
packet is never interleaved with another. When several sources have a
packet ready, the order is: tracker events, register read data, history
rows, CBR reports. Each source holds one packet ready besides the beat in
the output register. The packets that would follow it wait at ``sci``,
and a release that would send an event waits with its slot still held or
paired. Packets of one source leave in the order in which they were made.

7.1 Tracker event (type 1, one beat)
------------------------------------

=========== ========= =====================================================
Field       Bits      Meaning
=========== ========= =====================================================
type        [63:60]   1
event       [59:56]   0 assigned, 1 paired, 2 no slot, 3 unpaired, 4 released by CRC, 5 released after retransmission, 6 expired, 7 refused
id          [55:48]   Transmission identifier
slot        [47:45]   First slot (0 when there is none)
second      [44:42]   Second slot of a large block
large       [41]      The block takes two slots
combine     [40]      The stream is to be sent with combine = 1
truncated   [39]      Some stored positions fall beyond a code block's share
subframe    [38:25]   Subframe of the SCI. For event 6, the subframe of the tick that expired the slot, also when the release was deferred; 0 for events 4 and 5
=========== ========= =====================================================

Events 0 and 1 carry the block's first and second slot (0 for a normal
block), large and truncated, with combine 1. Events 4 to 6 carry the
released block's slot, second and large, with combine and truncated 0.
Events 2, 3 and 7 carry 0 in those five fields.

Events 4 to 6 are sent only while ``TRACK_CTRL.events`` is 1 (the
default), and the event of a deferred release follows section 5.6. Events
0 to 3 and 7 are always sent, since the demapper needs them.

7.2 CBR report (type 5, one beat)
---------------------------------

Sent after each tick while ``CBR_CTRL.report`` is 1.

=========== ========= =====================================================
Field       Bits      Meaning
=========== ========= =====================================================
type        [63:60]   5
subframe    [59:46]   Subframe of the tick
code        [45:39]   CBR code (section 10.3)
busy        [38:29]   Busy subchannels in the window, 0 to 800
sensed      [28:19]   Sensed subchannels in the window, 0 to 800
=========== ========= =====================================================

7.3 Register data (type 3, one beat)
------------------------------------

=========== ========= ===================================
Field       Bits      Meaning
=========== ========= ===================================
type        [63:60]   3
address     [59:52]   Register address
data        [31:0]    Register value
=========== ========= ===================================

7.4 History rows (type 4, 1 + 2k beats)
---------------------------------------

The header beat is followed by two beats for each row, the low half of the
row (bits [63:0]) first.

=========== ========= =====================================================
Field       Bits      Meaning
=========== ========= =====================================================
type        [63:60]   4
age         [59:50]   Age of the first row
rows        [49:45]   Rows that follow (k)
refused     [44]      The first age is 1,000 or more; no row follows
=========== ========= =====================================================

Rows are returned for ages age to age + count - 1, stopping before age
1,000.

8. Registers
============

The register file is in the core domain. Addresses not listed read as 0
and ignore writes. Fields marked fe are copied to the fe domain (section 11).

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 52 20

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x00
     - VERSION
     - RO
     - [31:0] version
     - 0x5053_0100
   * - 0x01
     - SUBCH
     - RW, fe
     - [3:0] subchannels (1 to 8), [9:4] size in PRBs (4 to 50), [16:10] first PRB (0 to 49)
     - 0x0000_00A5
   * - 0x02
     - MEAS_CAL
     - RW, fe
     - [11:0] S-RSSI offset, [27:16] RSRP offset, signed, in 1/16 dB
     - 0x0000_0000
   * - 0x03
     - CBR_CTRL
     - RW
     - [6:0] busy threshold (fe), [8] CBR report enable
     - 0x0000_001E
   * - 0x04
     - TRACK_CTRL
     - RW
     - [3:0] expiry margin in subframes, [8] release events
     - 0x0000_0104
   * - 0x05
     - STATUS
     - RO
     - [7:0] busy slots: bit k is set while slot k is held or paired, both slots of a large block included, except in the cycle in which a release of slot k starts and a stream that begins in that cycle defers it (5.6). [8] history ready, [23:16] dropped rows, [31:24] bad packets. The counts are cleared only by a core reset.
     - 0x0000_0000
   * - 0x06
     - CBR
     - RO
     - [9:0] busy, [19:10] sensed, [26:20] CBR code
     - 0x0000_0000

A write takes effect before the next packet is handled. A field written
outside its range is stored as written. A subchannel count of 0 is taken
as 1 and one above 8 as 8.

9. Measurement
==============

9.1 Sums
--------

For each RE and antenna the power is p = I² + Q². The subchannels are
configured by ``SUBCH``: subchannel s (0 to subchannels - 1) covers PRBs
first + s·size to first + (s+1)·size - 1, and PRBs at or above 50 are not
counted. A beat counts towards subchannel s when its PRB lies in it.

* S-RSSI (3GPP TS 36.214, *Physical layer measurements*, section 5.1.28):
  FFT beats (estimate = 0) of symbols 1 to 12. The sum X(s, a) adds the
  four REs' p for antenna a, and the count M(s) adds 4 for each beat.
* PSSCH-RSRP (TS 36.214, section 5.1.29): estimate beats of symbols 2, 5,
  8 and 11, the PSSCH DMRS symbols of a V2X subframe (TS 36.211, *Physical
  channels and modulation*, section 9.8). Sums Y(s, a) and count K(s) as
  above.

The sums are cleared at the start of each subframe.

9.2 Decibel conversion
----------------------

For an integer x of at least 1, let m be the index of its leading one and f
the four bits below it (zero-filled when m < 4). The base-2 logarithm in
sixteenths is

    lg(x) = 16m + F[f]

with F the table below, F[f] = round(16·log2(1 + f/16)).

== == == == == == == == == == == == == == == ==
0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15
== == == == == == == == == == == == == == == ==
0  1  3  4  5  6  7  8  9  10 11 12 13 14 15 15
== == == == == == == == == == == == == == == ==

The level of a mean power, in sixteenths of a dB, is

    P(X, M, offset) = ((lg(X) - lg(M)) * 771 >>> 8) + offset

where 771/256 stands for 10·log10(2) and ``>>>`` is an arithmetic shift.
The level in whole dB is v = P >>> 4.

9.3 Report codes
----------------

The codes follow the report mappings of TS 36.133, *Requirements for
support of radio resource management*, for sidelink V2X: S-RSSI from
-100 dBm to 0 dBm and PSSCH-RSRP from -140 dBm to -44 dBm, in 1 dB steps.

* S-RSSI code = clamp(v + 101, 0, 101) with v from P(max(X(s,0), X(s,1)), M(s), S-RSSI offset).
* RSRP code = clamp(v + 141, 0, 97) with v from P(max(Y(s,0), Y(s,1)), K(s), RSRP offset).

The larger branch is reported because both branches have the same count.
A subchannel is sensed when M(s) > 0 and its larger S-RSSI sum is above 0.
It is busy when it is sensed and its S-RSSI code is above the busy
threshold (TS 36.214, section 5.1.30). The RSRP code is 0 when K(s) = 0 or
the larger RSRP sum is 0. The S-RSSI code is 0 when the subchannel is not
sensed.

9.4 Row
-------

Each measured subframe gives one 128-bit row. Subchannel s occupies bits
[16s+15 : 16s]:

========= ========= =================================
Bits      Field     Meaning
========= ========= =================================
[6:0]     rssi      S-RSSI code
[13:7]    rsrp      PSSCH-RSRP code
[14]      busy      Busy flag
[15]      sensed    Sensed flag
========= ========= =================================

Subchannels at or above the configured count are zero. The row is sent to
the core domain with its subframe number after the subframe's
``fe_sample_tlast`` beat. ``fe_sample_tready`` is low while the codes are
computed, at most 64 fe cycles. A row is made only for a subframe that
started (section 3) after the fe domain held a configuration sent since
its last crossing reset (section 11). If the previous row has not yet been
taken by the core domain, the new row is discarded in the fe domain
without a count, and its subframe's row stays not sensed.

10. History and CBR
===================

10.1 Rows by tick
-----------------

The history holds 1,000 rows in four 256x128 macros: row pointer p is in
bank p mod 4 at row p div 4. The pointer counts ticks modulo 1,000; it does
not follow the subframe number. Each tick advances the pointer, records
the tick's subframe number for the new row, and writes the new row as not
sensed (all zero). The rows of the last three ticks (ages 0, 1 and 2) are
open.

A row from the measurement with subframe n is filed in the open row whose
tick had subframe n, unless that row has already been filed, in which case
the new row is dropped. A row whose subframe is one to three subframes
after the newest tick waits until a tick opens its row, and the crossing
holds it meanwhile. A waiting row is filed once the tick that opens its
row has been handled. Whether a packet taken after that tick is handled
first is free. Any other row is dropped, and so is every row that
crosses before the first tick after a core reset. Every dropped row increments
the dropped-row count in ``STATUS`` (saturating at 255).

After each core reset the history writes all 1,000 rows as not sensed
(250 cycles, the four banks in parallel), and ``sci_tready`` stays low
until that has finished. The first tick after a reset opens row 0.

10.2 Window
-----------

At each tick, the row that reaches age 3 is closed and its busy and sensed
subchannels are added to two running sums, and the row that reaches age
103 leaves the window and is subtracted. The window so holds the 100 rows
of ages 3 to 102. Rows are closed three ticks late so that a row delayed
by up to two ticks still counts.

10.3 CBR code
-------------

The CBR code is floor(100·busy / sensed), and 0 when sensed is 0, matching
the CBR report mapping of TS 36.133 (0 to 1 in steps of 0.01). It is
updated after each tick.

10.4 Requests
-------------

A request names rows by age in ticks, age 0 being the newest tick's row.
Ages of 1,000 or more are refused. Open rows (ages 0 to 2) may change after
they are returned. Whether a row that crosses at the same time as a request
is returned before or after it is filed is free. A row that crosses while
an answer waits for ``report_tready`` is filed at once. A tick taken at
``sci`` while an answer waits is handled after the answer has left, so a
``report`` stall of two subframes or more, with ticks sent on time, leaves
the next row waiting for its tick, and the row after it is discarded in
the fe domain as section 9.4 describes.

11. Clock domains and resets
============================

11.1 Crossings
--------------

Two crossings join the domains. Each is a toggle handshake whose data is
held by the sender until it is acknowledged.

* The row crossing carries each row with its subframe number from the fe
  domain to the core domain.
* The configuration crossing carries the fe fields of ``SUBCH``,
  ``MEAS_CAL`` and ``CBR_CTRL`` to the fe domain. The core side sends the
  whole set after every write to one of those registers and whenever the
  crossing leaves reset. Writes that meet a transfer in flight are merged
  into the next transfer, so the fe domain ends with the last values.

A subframe that starts more than 16 fe cycles after a write packet is
taken at ``sci`` uses the new values. The 16 cycles (30.8 ns) cover the
worst case, a write that arrives while the previous transfer waits for its
acknowledge. They are made of one core cycle to handle the packet, five fe
cycles to capture the previous transfer, six core cycles for its
acknowledge to return and the next transfer to start, five fe cycles to
capture that and two for the measurement to recompute its subchannel
boundaries, with one cycle of uncertainty at each synchronizer. A write
taken while a tick is still being handled waits for it with ``sci_tready``
low, and its count then starts when ``sci_tready`` is next high. Values
that arrive while a subframe is measured or its codes are computed may
apply to part of its row, and a write never costs a subframe its row.

11.2 Resets
-----------

Each domain's reset is asserted asynchronously at its pin and released
through a two-stage synchronizer of its own domain. In ``scan_mode`` the
pin drives the reset directly.

A crossing reset puts both halves of both crossings into reset whenever
either domain is reset, and both halves leave it only after both domain
resets have been released. The reset reaches the other domain's half
through a two-stage synchronizer in that domain, for assertion as well
as release, so it never changes a running register inside its setup
window. The source holds the crossing reset until the other half has
answered it and the answer has fallen again, so a reset pulse of any
length resets both halves, also while the other domain's clock is
stopped. With a clock stopped, both halves stay in reset until it starts,
and no row or configuration crosses from a domain that has not been
clocked since its reset.

A row or configuration transfer in flight at a crossing reset is dropped
without a count, unless the receiving half completes it before the reset
reaches that half. The reset domain sets its pending flag at its first
clock edge in reset, and the receiving half is in reset after the second
of its own clock edges that follow, or the third if its synchronizer
resolves late. If the receiving clock is stopped at that time, they are
exactly the first two edges after it starts again. A row that the core
half captures at one of those edges can therefore still be filed by the
history, at the next core edge, and a configuration that the fe half
captures at one of those edges is applied until the fe half is reset,
after which the configuration is sent again. The core side does not
reload the configuration word while it is in reset, so the fe half only
ever applies values that a transfer carried. Whether a subframe that starts before a crossing reset has
reached the fe half gives a row, and with which values, is free.

A reset of the fe domain alone:

* stops and clears the measurement, and drops the row in flight;
* lets the history keep running: every tick without a row leaves its row
  not sensed;
* makes the core side send the configuration again once the crossing
  leaves reset. No row is measured before it has arrived and a subframe
  has started.

A reset of the core domain alone:

* frees every slot, clears the history (10.1) and restarts identifiers at 0;
* returns the registers, and so the fe copy of the configuration, to their
  defaults, which the core side sends again;
* lets the measurement run, but its rows wait for the new configuration as
  above.

Because identifiers restart at 0, a tag issued before a core reset can
name a transport block announced after it. The demapper and the decoder
must drop every stream and every CRC result tagged before the reset, and
a stream cut by the reset must not be continued. A beat of such a stream
offered after the reset is taken as the first beat of a new stream, and
a stale CRC result can release the slot of a new transport block.

Every port's ``tready`` is low while the logic behind it is in reset:
``fe_sample_tready`` during the fe reset, and ``llr_in_tready``,
``crc_tready`` and ``sci_tready`` during the core reset. ``report_tvalid``
and ``llr_out_tvalid`` are low during the core reset. A transfer offered
in the first cycle after a reset ends is taken as in any other cycle,
apart from ``sci_tready``, which waits for the history (10.1).

12. Where requests meet
=======================

The outcome of each meeting of two requests on one resource is given
below.

============================================= =====================================================
Meeting                                       Outcome
============================================= =====================================================
Two initial SCIs for the last free slot       Packet order: the first gets it, the second gets event 2
Passed CRC while the slot is streaming        Release deferred to the end of the stream (5.6)
Expiry while the slot is streaming            Release deferred to the end of the stream (5.6)
Stream whose identifier lost its slot         Passes uncombined, soft buffer untouched (5.7)
Repetition wrap onto a word being written     The later visit sees the earlier one's sum (6.4)
Tail-run read and the next stream             ``llr_in_tready`` low until the tail run has left
Row and tick in the same cycle                Tick first, then the row (10.1)
Row and history request                       Free order (10.4)
Several report sources                        Fixed order of 7 (events first)
Register write and configuration in flight    Merged; the fe domain ends with the last values (11.1)
============================================= =====================================================
