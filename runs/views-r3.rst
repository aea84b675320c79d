=====================================================
views-r3: frozen-level views of run route-r9's GDS
=====================================================

``make views-pssch NUM_CORES=12 FLOW_CPUS=12-14`` was run at commit
24cedd0 in run route-r9's clone, on its build, while the kit-update
ECO's router ran on cores 0-11. The commits after route-r9's frozen
stages changed no stage input, so every stage checksum held and the
views target went straight to the views of run route-r9's final
database, the database that signed off (SIGNOFF PASS pssch). It wrote
every view in 6 minutes, each timing model in a session of its own with
one corner loaded.

=============================== =============================================
View                            Read
=============================== =============================================
``pssch.gds``                   copy of the signed-off GDS
``pssch.lef``                   661 pins: 659 signal pins, VDD and VSS;
                                1,791 M7 obstruction strips, 186 M7 supply
                                pin tracks (the tool's log)
``pssch_pins.txt``              659 signal pins: edge, position, layer
``pssch.v``, ``pssch_pg.v``     netlist without and with supply pins
``pssch_{slow,typical,fast}``   Liberty model and SPEF of each corner
``pssch_func.sdc``,             written flat on the routed database
``pssch_shift.sdc``
``pin_order.cfg``               the flow's pin order
=============================== =============================================

The clock-to-output arc of ``report_tdata[0]`` at the smallest load and
slew (first value of ``cell_rise``) differs by corner, so no model took
another corner's delays::

   slow     555.3 ps
   typical  410.9 ps
   fast     325.9 ps

These are 1.7 to 2.9 ps above run views-r2's, which was made from
route-r7's database. The ECO level's views were not part of this run.
