==================================================
views-r2: frozen-level views of run route-r7's GDS
==================================================

``make -f flow/views.mk VIEW_NAME=pssch view-files -o build/flow/final.odb
FLOW_CPUS=10-14 NUM_CORES=5`` was run at commit 92785da on a copy of
run route-r7's build. Its final database has the router's patches and
passed routing, DRC and LVS in that run, so these are the first views
made from a clean routed database. They are not the views of a signed
off database: route-r7 failed on the lockup latch's clock slew and one
shift hold pair.

A first attempt through ``make views-pssch`` started the frozen stages
again from synthesis, because the copied build's stage checksums came
from commit 0c4e47d and the flow has changed since. That is the
intended behaviour of the stage checksums, and it was stopped.

1. Result
=========

Every view of the frozen level was written in 13 minutes, each timing
model in a session of its own with one corner loaded. The table below
lists what was checked in them.

=============================== =============================================
View                            Read
=============================== =============================================
``pssch.lef``                   661 pins: 659 signal pins, VDD and VSS
``pssch_pins.txt``              659 signal pins: edge, position, layer
``pssch_*.spef``                136 MB each, one extraction, as expected
``pssch_func.sdc``,             written flat on the routed database
``pssch_shift.sdc``
=============================== =============================================

The clock-to-output arc of ``report_tdata[0]`` at the smallest load and
slew differs by corner, so no model took another corner's delays::

   slow     552.4 ps
   typical  408.8 ps
   fast     324.2 ps

These are 8 to 11 ps above run views-r1's, which was made from route-r6's
database with another clock tree and without the router's patches.

2. ECO-level targets
====================

The ECO level's view targets were run on the same database, with
``VIEW_NAME=pssch_eco`` and ``VIEW_ODB`` pointing at route-r7's final
database, to try their use of the kit update's extraction rules and
layer RC before an ECO database exists. They wrote every view in 11
minutes. The same arc, extracted with the updated rules, reads::

   slow     566.4 ps   (+14.0)
   typical  419.3 ps   (+10.5)
   fast     332.6 ps   (+8.4)

These are not ECO-level views, because the database is the frozen one.

3. Not run
==========

The views were not read back into a top or compared with flat timing,
and no view is committed. The ECO level's views wait for a routed ECO
database (run eco-r2 was stopped in its router).
