==========================================
Naseberry-PSSCH integration notes
==========================================

The ``pssch`` block is the PSSCH combining and sensing-measurement block
of the C-V2X modem, hardened flat on ASAP7 as a macro with two
asynchronous clocks. For the netlist of run route-r4 its die is 290.23 um
by 183.01 um (block specification, section 10.1). Signal pins stand on
M4 at the west and east edges and on M5 at the north and south edges,
signals are routed on M2 to M7, and the supply pins are single-width M7
wires. The block is handed over twice, as the frozen ``pssch`` level and
as the ``pssch_eco`` level after the kit update, with the same outline,
pins, macros and power grid, so the top can place either in the same
spot.

Ports, packets, registers and resets are specified in the
*Naseberry-PSSCH interface specification*, and the design and its
budgets in the *Naseberry-PSSCH block specification*. These notes give
what the hand-off views do not.


1. Pin edges
============

Each interface is placed on the edge next to the unit that it serves,
and the pins of an edge are spread evenly over its span in the order
below, buses from bit 0 upwards. The west and east pins lie above the
macro row, and the south pins in the gap between the history and
soft-buffer macros. The pin list of each hand-off gives the position
and layer of every pin.

====== ================= ===================================================================
Edge   Order, layer      Ports in order
====== ================= ===================================================================
West   South to north,   ``fe_sample_tvalid``, ``fe_sample_tready``, ``fe_sample_tlast``,
       M4                ``fe_sample_tuser``, ``fe_sample_tdata``, ``llr_in_tvalid``,
                         ``llr_in_tready``, ``llr_in_tlast``, ``llr_in_tuser``, ``llr_in_tdata``
East   South to north,   ``llr_out_tvalid``, ``llr_out_tready``, ``llr_out_tlast``,
       M4                ``llr_out_tuser``, ``llr_out_tdata``, ``crc_tvalid``, ``crc_tready``,
                         ``crc_tdata``
North  West to east,     ``sci_tvalid``, ``sci_tready``, ``sci_tlast``, ``sci_tdata``,
       M5                ``report_tvalid``, ``report_tready``, ``report_tlast``,
                         ``report_tdata``
South  West to east,     ``scan_in``, ``scan_en``, ``scan_mode``, ``fe_rst_n``, ``fe_clk``,
       M5                ``core_clk``, ``core_rst_n``, ``scan_out``
====== ================= ===================================================================


2. Clocks
=========

The two functional clocks come from different PLLs and are asynchronous
to each other, so the top needs no phase relation between them. They are
listed below with the uncertainties that the block was closed with.

============ ================ ============ ============= ================== =================
Clock        Source           Frequency    Period (ps)   Setup uncert. (ps) Hold uncert. (ps)
============ ================ ============ ============= ================== =================
core_clk     Modem PLL        1.1 GHz      909           27                 8
fe_clk       Front-end PLL    491.52 MHz   2,034         60                 8
============ ================ ============ ============= ================== =================

In scan shift both clock pins are driven at 100 MHz from one tester
source, and the two clocks are timed against each other with 60 ps of
setup and 8 ps of hold uncertainty. ``scan_mode`` is then high, which
hands both resets to the tester past their synchronizers, and
``scan_en`` selects shift and opens every clock gate. The 8 chains run
from ``scan_in[i]`` to ``scan_out[i]``. In functional operation
``scan_en`` and ``scan_mode`` are tied low.

Each clock pin drives its own tree inside the block. Its insertion delay
at each corner is the minimum and maximum clock tree path of the pin in
the timing model of that corner.


3. Resets
=========

``core_rst_n`` and ``fe_rst_n`` are active low and may be asserted at any
time, for any length and independently. Assertion is asynchronous, and
release passes a two-stage synchronizer in the pin's own domain. The
clock of a domain must run for its reset to take effect and to be
released. Either reset also resets both halves of the two crossings,
through a synchronizer in the other domain, within three cycles of that
domain's clock (interface specification, section 11.2).

The outcome of a reset of one domain alone is given below.

=============== ======================================================================
Reset           Outcome
=============== ======================================================================
``fe_rst_n``    The measurement stops and clears, and the row in flight is dropped.
                The history keeps running, and each tick without a row leaves its
                row not sensed. The core side sends the configuration again once the
                crossing leaves reset, and no row is measured before it has arrived
                and a new subframe has started.
``core_rst_n``  Every slot is freed, the history is cleared and identifiers restart
                at 0. The registers return to their defaults, which are sent to the fe
                domain again. The measurement runs on, but its rows wait for the new
                configuration.
=============== ======================================================================

While the logic behind a port is in reset, its ``tready`` is low
(``fe_sample_tready`` during the fe reset, ``llr_in_tready``,
``crc_tready`` and ``sci_tready`` during the core reset), and
``report_tvalid`` and ``llr_out_tvalid`` are low during the core reset.
A transfer offered in the first cycle after a reset ends is taken as in
any other cycle, apart from ``sci_tready``, which waits until the
history has been cleared. After a core reset the control processor must
write the configuration again, and the demapper and decoder must drop
what was tagged before it (sections 7.1 and 7.3).


4. Port timing
==============

Every port is registered next to its pin. The budgets count from the
block's mean clock arrival at its registers, which the constraints take
as the clock pin of the register nearest that mean. The top's path to
or from a port must fit in the time below, counted from the same clock
arrival, and must take at least 0 ps so that hold is met on both sides.
The time that the block keeps for its own part is derived in the block
specification, section 11.1.

The functional budgets are listed below by interface.

===================== ================= ============== ======== ============ =============
Ports                 Interface         Clock          Edge     Input (ps)   Output (ps)
===================== ================= ============== ======== ============ =============
``fe_sample_*``       Samples and       fe_clk         West     900          900
                      estimates
``llr_in_*``          Demapper LLRs     core_clk       West     360          360
``llr_out_*``         Combined LLRs     core_clk       East     360          360
``crc_*``             CRC results       core_clk       East     360          360
``sci_*``             SCI and           core_clk       North    500          500
                      configuration
``report_*``          Reports           core_clk       North    450          450
``scan_in``,          Scan chains       Clock at the   South    360          360
``scan_out``                            chain end
===================== ================= ============== ======== ============ =============

Each input is driven by a BUFx4_ASAP7_75t_R and each output carries 4
fF. The scan ports have no functional budget in the block
specification. The top holds them still in functional operation, and the
core edges' 360 ps is given to them so that no port is left untimed.
``core_rst_n`` and ``fe_rst_n`` are asynchronous. Their paths inside the
block are bounded by one core period (909 ps) and have no hold check.

In scan shift every port other than the clocks, ``scan_en`` and
``scan_mode`` is driven and sampled by the tester against ``core_clk``
with 3,000 ps on each side of the pin.


5. Placement in the top
=======================

5.1 Orientation and M7 tracks
-----------------------------

The top reserves every third M7 track over the block for modem buses.
M7 tracks run north to south at x = 0.016 + 0.064n um from the die
origin, and tracks n = 3k (every 0.192 um) belong to the top. The block
routes and places its supply pins on tracks 3k + 1 and 3k + 2 only.

The block must be placed in R0 or MX, which do not mirror x, at an x
origin that puts the reserved tracks on the top's own. With the top on
the same M7 grid (0.064 um pitch, 0.016 um offset), that is an x origin
on a multiple of 0.192 um. The y origin lies on a multiple of the
0.27 um row height.

The abstract obstructs M1 to M6 over the whole block. On M7 it
obstructs one strip, 0.096 um wide, over each pair of the block's
tracks, which leaves each reserved track open for a single-width wire
(0.032 um) at the minimum spacing of 0.032 um on both sides. Over the
supply pins it obstructs only the track ends beyond the pins. The top
may route on M7 over the block only on the reserved tracks and only in
single width, because the block has wires on the neighbouring tracks.
M8 and M9 are free over the whole block.

5.2 Supply pins
---------------

The supply pins are single-width (0.032 um) M7 wires from y = 2.151 um
to y = 180.639 um, one pair in every 16th group of three tracks. VSS
stands on track 48m + 1 and VDD on track 48m + 2, for m = 1 to 93, so
the pairs are 3.072 um apart from x = 3.152 um (VSS) and x = 3.216 um
(VDD) to x = 285.776 um and x = 285.840 um. Inside the block they join
the M6 straps by single V6 cuts.

The top feeds the pins from its M8 straps, with V7 cuts onto each pin
that a strap of the same net crosses, and carries its M9 grid above
them. The block's drop figures assume M8 straps of each net at most
30 um apart (block specification, section 10.6).


6. Static IR drop
=================

The limit is 3% of the supply on each rail, 21 mV at the typical corner
(0.70 V). The block specification (section 10.6) holds the block to
that limit from the M8 crossings on its M7 pins down to the cell rails,
and estimates 10.2 mV (1.5%) for the worst column with M8 straps 30 um
apart. The drop of the top's grid from its bumps down to those crossings
adds to the block's and must fit the part of the chip's budget that
lies above the block.

Sign-off feeds each net only where six M8 strap rows, 29.75 um apart,
cross its 93 M7 pins. On the routed database of run route-r6 it measured
1.12% on VDD and 1.06% on VSS with the workload's activity at TT. The
figure is an estimate because the SRAM macros have a typical view only.
Straps farther apart than 30 um, or fewer V7 cuts than one at each
crossing, void it. The drop of a hand-off level is given by its own
sign-off run.


7. Neighbouring units
=====================

7.1 Demapper
------------

The demapper streams the LLRs of each code block on ``llr_in``, tagged
from the tracker event of the transmission's SCI, which the control
processor passes on. It must:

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
  stream that the reset cut, because identifiers restart at 0.

A stream whose event gave combine 0 (events 2, 3 and 7) passes through
uncombined. A stream that is tagged wrongly or sent too late also passes
through uncombined and so loses the stored copy.

7.2 Control processor
---------------------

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
each tick should follow its subframe closely. Without ticks no row is
filed and no slot expires.

Events leave on the report port, so a stalled ``report_tready`` also
delays the demapper. The truncated flag of event 0 tells the control
processor that some positions of a code block are not stored, and that
the retransmission's LLRs at those positions will arrive uncombined.

7.3 Decoder
-----------

The turbo decoder receives ``llr_out`` and returns CRC results on
``crc``. It builds the input of each code block from the output beats of
that code block's stream, including its tail run, as follows:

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

The decoder may hold ``llr_out_tready`` low at any time, and the block
stops its input before a beat is lost. After each transport block the
decoder sends a CRC result with the identifier from the output tags and
the first slot from the tracker event. A passed CRC releases the slot
early, and a failed CRC changes nothing and may be left out.

After a core reset the decoder must drop the code blocks whose streams
were cut by the reset, and must send no CRC result for a transport block
tagged before the reset, because such a result could release the slot
of a new transport block that has taken the same identifier and slot.


8. Hand-off views
=================

``make views`` writes the views of each level from its routed database,
the frozen level's into ``build/views/pssch`` and the ECO level's into
``build/views/pssch_eco``. Each view is rewritten only when its inputs
change. The views are listed below.

=========================== ==================================================================
File                        Contents
=========================== ==================================================================
``pssch.gds``               Layout of the level, macros merged
``pssch.lef``               Abstract with signal and supply pins and the obstructions of
                            section 5.1
``pssch_slow.lib``,         Timing models at SS, TT and FF
``pssch_typical.lib``,
``pssch_fast.lib``
``pssch_slow.spef``,        Extracted parasitics, one file for each model
``pssch_typical.spef``,
``pssch_fast.spef``
``pssch.v``                 Netlist without fill, tap and decap cells
``pssch_pg.v``              Netlist with supply pins and every cell
``pssch_func.sdc``,         Constraints of the functional and scan shift modes, written flat
``pssch_shift.sdc``
``pssch_pins.txt``          Edge, position along the edge and layer of every signal pin
``pin_order.cfg``           The pin-order file that the floorplan placed the pins from
=========================== ==================================================================

The corners of the timing models are given below. The SRAM macros have
a typical view only, which serves in all three.

=========== ======== ============ ===============
Model       Corner   Supply (V)   Temperature (C)
=========== ======== ============ ===============
slow        SS       0.63         100
typical     TT       0.70         25
fast        FF       0.77         0
=========== ======== ============ ===============

Each model is written in a session of its own with one corner loaded,
because with several corners loaded the fast model takes the slow
corner's clock-to-output delay and hides hold misses at the top. The
session extracts the routed database with the kit's extraction rules,
writes that corner's SPEF and times the block on it with propagated
clocks. The kit has one rule set, so the three SPEF files hold the same
extraction. The session reads the functional constraints without a
driving cell on the clock ports, because the model would otherwise count
that cell into every arc. The models carry no port delays and no
derates, so the top applies its own budgets and its 5% OCV.

The constraints of each mode are the project's own, read on the routed
database with propagated clocks and written out as plain SDC. Their
port delays refer to the clock pin of a register inside the block,
chosen at SS on the extracted parasitics, so they serve for timing the
block itself and not for timing the top against the model.

Both levels pass sign-off in run release-r1, and their views were
built from that run's databases (``make views``). The two levels' LEF
abstracts and pin lists are equal. The clock-to-output arc of
``report_tdata[0]`` at the smallest load and slew (first value of
``cell_rise``) is given below for each level. The ECO level is slower
because of the extra wire capacitance, so the top must time it with the
ECO level's own models.

======== ================ ================
Model    Frozen level     ECO level
======== ================ ================
slow     555.3 ps         576.1 ps
typical  410.9 ps         426.7 ps
fast     325.9 ps         338.6 ps
======== ================ ================


9. Kit-update ECO
=================

The ECO level keeps the outline, pins, macros and power grid of the
frozen level, and its views are made in the same way, with the updated
kit's extraction rules and layer RC. The update raises the capacitance
per unit length of M1 to M7 by 10% and bars AOI333xp33, OAI333xp33,
XOR2xp5 and XNOR2xp5 in every Vt. The frozen level contains none of the
barred cells, so the ECO changes only what the extra capacitance calls
for, in this order: larger drives and split nets for slew, a buffer for
each clock pin far from its leaf driver, faster Vt and larger drives for
setup, and delay cells for hold, where a delay cell that costs setup is
made faster and its hold is mended at the endpoint (specification,
section 11.5). Changed nets get new
guides; every signal wire is then removed, and the detailed router
routes the whole block again on the frozen level's guides and the new
ones, so the ECO's wires follow the frozen level's routes but are not
the same wires. A repair on the extracted result, with a route of the
nets that it changes, follows in the router's session, as in the frozen
level's route ECO, and is repeated, up to three rounds, while the
extracted result still misses a check.

The changes of the signed-off ECO level (run release-r1) are given
below. Setup is the ECO's own extraction at SS and the slew count is
against 300 ps, the Liberty limit less 20 ps. Sign-off of the ECO level
reads +3.5 ps at SS and 0 pins over the slew limit.

=============================== ==========================================
Item                            Run release-r1
=============================== ==========================================
Setup at SS, new RC             -8.3 ps on the frozen database, -7.7 ps
                                after the full route, +3.5 ps at the end
Slew pins over 300 ps, SS / FF  12 / 47 on the frozen database, 0 / 0
                                at the end
Hold at FF                      +3.3 ps on the frozen database, +4.7 ps
                                at the end
Cells changed                   264 of 84,028 (0.31%)
Vt swaps, larger drives, added  197, 32, 35 (32 of them hold buffers)
Removed, banned                 0, 0
=============================== ==========================================
