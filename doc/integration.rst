==========================================
Naseberry-PSSCH integration notes
==========================================

The ``pssch`` block is delivered to the chip top as a hardened macro of
291.87 um by 184.04 um (run place-r1), with its pins on all four edges,
signal routing on M2 to M7 and single-width supply pins on M7. It is delivered
twice: the frozen database of the ``pssch`` sign-off level, and the
database after the kit-update ECO of the ``pssch_eco`` level. Both have
the same outline, pins, macros and power grid, so the top can place
either one in the same spot.

The ports, packets and registers are specified in the *Naseberry-PSSCH
interface specification*, and the design and its budgets in the
*Naseberry-PSSCH block specification*. These notes give what the chip
team and the neighbouring units must do.


1. Ports and pin order
======================

Each interface is placed on one edge, next to the unit that it serves.
The pins of each edge are spread evenly over its span, on M4 tracks at
the west and east edges and on M5 tracks at the north and south edges,
in the order below. Buses run from bit 0 upwards.

====== ================== =====================================================================
Edge   Order and layers   Pins in order
====== ================== =====================================================================
West   South to north,    ``fe_sample_tvalid``, ``fe_sample_tready``, ``fe_sample_tlast``,
       M4                 ``fe_sample_tuser``, ``fe_sample_tdata``, ``llr_in_tvalid``,
                          ``llr_in_tready``, ``llr_in_tlast``, ``llr_in_tuser``, ``llr_in_tdata``
East   South to north,    ``llr_out_tvalid``, ``llr_out_tready``, ``llr_out_tlast``,
       M4                 ``llr_out_tuser``, ``llr_out_tdata``, ``crc_tvalid``, ``crc_tready``,
                          ``crc_tdata``
North  West to east,      ``sci_tvalid``, ``sci_tready``, ``sci_tlast``, ``sci_tdata``,
       M5                 ``report_tvalid``, ``report_tready``, ``report_tlast``,
                          ``report_tdata``
South  West to east,      ``scan_in``, ``scan_en``, ``scan_mode``, ``fe_rst_n``, ``fe_clk``,
       M5                 ``core_clk``, ``core_rst_n``, ``scan_out``
====== ================== =====================================================================

The west and east pins lie between 88.16 um and 181.71 um from the south
edge, beside the logic, because the macro row takes the part below. The
south pins lie between 87.04 um and 126.71 um from the west edge, in the
gap between the history and soft-buffer macros (run place-r1). The pin-order
file of each hand-off gives the layer and position of each pin.

Each port is registered next to its pin. Input and output budgets count
from the block's mean clock arrival at its port registers, and are given
with the time that they leave inside the block in the block
specification, section 11.1. The top's paths to and from each port must
stay within these budgets, counted from the same clock arrival.


2. Clocks and resets
====================

``core_clk`` (1.1 GHz, from the modem PLL) and ``fe_clk`` (491.52 MHz,
from the front-end PLL) are asynchronous, and no phase relation between
them is needed. The clock insertion delay of each, at SS and at FF, is
given in the timing model (pending until the first routed run).

``core_rst_n`` and ``fe_rst_n`` may be asserted at any time, for any
length and independently. The block synchronizes release in each domain,
and carries each reset into the other domain's half of the crossings by
itself. The clock of a domain must run for its reset to take effect and
to be released. The result of each reset alone is given in the interface
specification, section 11.2. After a core reset the control processor
must write the configuration registers again, since they return to their
defaults, and must wait for ``sci_tready`` before sending packets.

For scan test, ``scan_mode`` is held high, which hands both resets to the
tester, and both clock pins are driven at 100 MHz from one source.
``scan_en`` selects shift. The 8 chains run from ``scan_in[i]`` to
``scan_out[i]``. In functional operation ``scan_en`` and ``scan_mode``
are tied low.


3. Placement in the top
=======================

3.1 Orientation and M7 tracks
-----------------------------

The top reserves every third M7 track over the block for modem buses. The
block keeps M7 tracks 3k (x = 0.016 + 0.192k um from its origin) free, and
its abstract leaves them open. The block must therefore be placed in R0
or MX, which do not mirror x, at an x origin that puts those tracks on
the top's reserved tracks. With the top on the same M7 grid (0.064 um
pitch, 0.016 um offset) and reserving tracks 3k, that is an x origin on a
multiple of 0.192 um. The y origin lies on a multiple of the 0.27 um row
height.

Over the block, the top may route on M7 only on the reserved tracks, and
only with single-width wires (0.032 um), since the block has wires on the
neighbouring tracks. M8 and M9 are free over the whole block. The
abstract obstructs M1 to M6 over the whole block, and M7 everywhere but
the reserved tracks.

3.2 Supply pins
---------------

VDD and VSS are single-width M7 pins over the full height of the block,
one pair every 3.072 um. The top must cross them with M8 straps of each
net at most 30 um apart, with V7 cuts onto each supply pin that a strap
crosses. The block's drop analysis feeds the pins at such crossings.

The block holds its static drop, from those crossings down to the
cell rails, within 3% of the supply on each rail. The top's drop from its
bumps down to the M8 crossings adds to the block's, and comes out of the
top's share of the chip's budget. The block's measured drop is reported
with each hand-off (pending).


4. Hand-off views
=================

Each of the two databases is handed off with the views below.

==================== ====================================================================
View                 Contents
==================== ====================================================================
GDS                  Full layout, macros merged
LEF                  Abstract with pins, supply pins and obstructions as in section 3
Liberty              Timing model at SS and at FF, each written in a separate session
Verilog              Final netlist with scan
SPEF                 Parasitics of the final layout (ASAP7 has one RC set)
SDC                  Constraints of the ``func`` and ``shift`` modes
Pin order            Layer and position of each pin
==================== ====================================================================

The timing models are written from an SDC without a driving cell on the
clock ports, so that no arc includes a driver that the top does not have.
The macros have a typical Liberty view only, so the paths through them in
the timing models carry a 10% derate and are estimates. Neither database
is signed off yet, and their measured figures are pending.


5. Demapper
===========

The demapper streams the LLRs of each code block on ``llr_in``, and takes
its tags from the tracker event of the transmission's SCI, which the
control processor passes on. It must:

* Start a stream only after the event of its SCI has arrived.
* Tag each beat with the event's identifier, slot and combine flag, the
  SCI's retransmission index and the code block number.
* Send exactly the E LLRs that the SCI announced for each code block, in
  the order of transmission, 16 to a beat, with a partial count only on
  the last beat and ``llr_in_tlast`` on it.
* Send the code blocks of a transmission in order, 0 to C - 1, because
  the slot is released after the last code block of the retransmission.
* Hold a beat while ``llr_in_tready`` is low. That happens during
  splits, at the start of a stream while its first soft-buffer words are
  read, and after the last beat of a retransmission with combine = 1
  until its tail run has been decided or has left ``llr_out``.
* Drop every stream tagged before a core reset, including the rest of a
  stream that the reset cut, because identifiers restart at 0 after the
  reset (interface specification, section 11.2).

A stream whose event gave combine 0 (events 2, 3 and 7) passes through
uncombined. A stream that is tagged wrongly or sent too late also passes
through uncombined, and so loses the stored copy.


6. Control processor
====================

The control processor sends all packets on ``sci`` and receives all
reports on ``report``. It must:

* Send the SCI packet of each PSSCH before its LLR stream, and the
  initial transmission's SCI before the retransmission's.
* Fill each code block beat with N, E and the compacted start positions
  of RV0 and RV2, from the rate matching of TS 36.212, *Multiplexing and
  channel coding*, section 5.1.4.1.2, with null and filler positions
  removed. N must be at least 32.
* Pass each tracker event (events 0 to 3 and 7) to the demapper.
* Send one tick for each subframe, in order, once the subframe has been
  received, with the same subframe numbering as the ``fe_sample`` tags.
* Write the configuration after each core reset, once ``sci_tready`` is
  high.

Ticks drive both the history and the expiry of slots. A row is filed if
it arrives no later than two ticks after its own tick, and it waits in
the crossing if it arrives up to three ticks before it (interface
specification, section 10.1). A waiting row holds up the crossing, so
each tick should follow its subframe closely. Without ticks, no row is
filed and no slot expires.

Events leave on the report port, so a stalled ``report_tready`` also
delays the demapper. The truncated flag of event 0 tells the control
processor that some positions of a code block are not stored, and that
the retransmission's LLRs at those positions will arrive uncombined.


7. Decoder
==========

The turbo decoder receives ``llr_out`` and returns CRC results on ``crc``.
It builds each code block's input from the output beats of one code
block's stream, including its tail run, as follows:

* Lane k of a stream beat carries position (start + offset + k) mod N,
  where start is the compacted start position of the transmission's
  redundancy version.
* Lane k of a tail beat carries compacted position (offset + k) mod N.
  ``llr_out_tlast`` marks the last beat of the code block's output.
* An output for a stored position replaces any earlier one, since it
  already contains the earlier laps and, in a retransmission, the stored
  copy of the initial transmission.
* An output with the uncombined flag is a raw LLR and is added to any
  earlier copy of the same position.

A retransmission stream that owns its slot, with its tail run, carries
all stored positions, and its code blocks can be decoded from it alone.
Positions that were not stored carry the retransmission's LLR only.

The decoder may hold ``llr_out_tready`` low at any time, and the block
stops its input before a beat is lost. After each transport block the
decoder sends a CRC result with the identifier from the output tags and
the first slot from the tracker event. A passed CRC releases the slot early. A failed CRC changes
nothing and may be left out.

After a core reset the decoder must drop the code blocks whose streams
were cut by the reset, and must send no CRC result for a transport block
tagged before the reset. Such a result could release the slot of a new
transport block that has taken the same identifier and slot.
