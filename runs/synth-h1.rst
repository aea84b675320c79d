===============================================================
synth-h1: synthesis with the hierarchy kept, cells of each unit
===============================================================

The flat flow gives no cells by unit, so the sizing reason of the
block specification (section 2.1) could only cite flops. This run
synthesized the RTL of commit 9e3d98d with every module kept, in a clean
clone with ``scripts/unit_cells.sh`` added, on two pinned cores::

   FLOW_CPUS=8-9 NUM_CORES=2 taskset -c 8-9 scripts/unit_cells.sh BUILD_FOLDER

The script runs the flow's own synthesis (``make -f flow/flow.mk
synth``, the stock ORFS ``synth.tcl``) with ``SYNTH_HIERARCHICAL=1`` and
``SYNTH_MINIMUM_KEEP_SIZE=0``. Every other setting is the flow's: the
slang frontend, the SS Liberty of LVT, RVT and SLVT, the project's
don't-use list, the speed script of ABC and no adder map. The platform's
default keep size of 1,000 NAND2 equivalents would have folded the
crossings and reset synchronizers into the top, so it is set to 0. The
frontend names each instance's module after its path
(``comb_window$pssch.u_comb.u_window``), and the script sums the
standard cells of the netlist's modules under each instance. The plain
flat synthesis was run as well, at the same commit in a second build
folder, for comparison. Each synthesis took 2.5 minutes.

The synthesis kept every module, as its log shows::

   Keep modules above estimated size of
         0 gate equivalents

1. Units
========

The cells and flops of each unit are listed below. Shares are of the
79,874 standard cells of the block, and the macros are not counted.

====================== ==================== ========= ======= =======
Unit                   Instance             Cells     Flops   Share
====================== ==================== ========= ======= =======
Combiner               ``u_comb``           36,307    5,336   45.5%
Measurement            ``u_meas``           24,497    2,367   30.7%
SCI tracker            ``u_sci_track``      13,294    3,323   16.6%
History                ``u_hist``           3,752     387     4.7%
Control                ``u_ctrl``           1,103     254     1.4%
Row crossing           ``u_row_cdc``        605       294     0.8%
Configuration crossing ``u_cfg_cdc``        227       107     0.3%
Crossing reset         ``u_cdc_reset``      68        18      0.1%
Reset synchronizers    ``u_core_reset``,    12        4       0.0%
                       ``u_fe_reset``
Top level              ``pssch``            9         0       0.0%
Block                                       79,874    12,090  100%
====================== ==================== ========= ======= =======

2. Combiner and lane datapath
=============================

The combiner's instances are listed below with their share of the
combiner.

============================ ==================== ========= ======= =======
Instance                     Module               Cells     Flops   Share
============================ ==================== ========= ======= =======
``u_window``                 ``comb_window``      18,790    1,452   51.8%
``u_sequencer``              ``comb_sequencer``   5,517     788     15.2%
``u_output``                 ``comb_output``      4,025     1,177   11.1%
``u_issue``                  ``comb_issue``       3,376     1,036   9.3%
``u_input``                  ``comb_input``       2,825     787     7.8%
``u_lanes``                  ``comb_lanes``       1,768     96      4.9%
``u_sbuf0`` to ``u_sbuf3``   ``sbuf_ram``         4         0       0.0%
``comb`` itself              ``comb``             2         0       0.0%
============================ ==================== ========= ======= =======

The lane datapath is the 64-to-16 extract and the 16-to-64 insert of
``comb_window`` and the adders of ``comb_lanes``. Together the two
instances have 20,558 cells, which is 56.6% of the combiner and 25.7% of
the block. The script's last lines::

   standard cells 79,874, flops 12,090, clock gates 130
   lane datapath (u_window, u_lanes) 20,558 cells, 56.6% of the combiner, 25.7% of the block

The figure is an upper bound on what scales with ``LANES``, because
``u_window`` also holds the four window entries and the read capture
(1,280 of its 1,452 flops) and their word selects. An 8-lane combiner
would save less than half of it, under 10,300 cells, and the block would
stay near 70,000 cells. ``LANES`` stays at 16 for the latency limit, and
the planned size is corrected to the 16-lane count (specification,
section 2.1).

3. Hierarchical against flat
============================

Keeping the hierarchy stops optimization at module boundaries, and ABC
maps each module alone. The two syntheses of the same RTL compare as
follows.

=========================== ============ ==============
Figure                      Flat         Hierarchical
=========================== ============ ==============
Standard cells              77,536       79,874
Flops                       12,083       12,090
Clock gates                 130          130
Standard-cell area (um2)    9,808        10,265
SLVT share                  12.2%        22.3%
=========================== ============ ==============

The statistics of each netlist, with the eight macros counted::

   flat          77544 2.63E+04 cells
                 Chip area for module '\pssch': 26319.582760
   hierarchical  79882 2.68E+04 pssch
                 Chip area for top module '\pssch': 26775.820120

The hierarchical total is 3.0% higher, and its cell mix differs (1,977
fewer OA21 cells, 1,107 more AO31 cells and 912 more inverters), so the
unit counts carry an error of a few percent against the flat netlist.
The SLVT share of the hierarchical netlist is not that of the flow.

4. Not covered
==============

The hierarchical netlist was not placed or timed, and it is not an input
of the flow. Placement and routing add buffers, hold cells and repair
cells, and the signed-off database of run release-r1 has 84,028 cells
(RTL before the eight macro clock gates), against 77,536 at flat
synthesis here. The cells of each unit after placement were not
measured. No 8-lane combiner was written or synthesized, so its saving
is bounded from the structure of ``comb_window`` and not measured. The
unit flops of run place-r1 (combiner 5,394) are of older RTL and are
replaced by these.
