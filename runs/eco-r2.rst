=========================================================
eco-r2: routed kit-update ECO on run route-r7's database
=========================================================

``make -f eco/eco.mk eco FLOW_CPUS=10-14 NUM_CORES=5`` was run at
commit f41c6b4 on a copy of run route-r7's build, with the frozen
stages held (``-o build/flow/route.odb -o build/flow/final.odb``). It
is the first run of the whole ECO stage, router included, on a routed
database that has the router's patches. It was stopped by hand in its
router after 2 hours 26 minutes, so that run route-r8 could take the
router (one detailed route at a time fits in the machine's memory). No
ECO database, GDS or sign-off figure came out of it.

1. Repair
=========

The kit update printed its changes as in run eco-r1, and the frozen
design holds none of the banned cells. The ECO's own figures, with the
updated extraction rules, were::

   ECO figures, before repair, extracted
     corner   setup WNS ps   setup TNS ps    hold WNS ps   slew    cap
     slow           -13.49        -150.55           2.57      8      0
     fast           201.89           0.00         -18.94      0      0
   ECO figures, after repair, changed nets estimated
     slow             2.10           0.00          10.76      0      0
     fast           201.89           0.00           5.00      0      0
   ECO: 11 added, 0 removed, 370 resized of 83942 standard cells, 0.45% changed (limit 12%)

The hold miss at FF before repair is the shift pair
``u_meas.stage1_square[14][14]`` to ``[14][19]/SI`` that run route-r7
lost when its route ECO split a clock leaf (fixed in commits 8463f01
and f41c6b4). The table below gives the cells changed by kind.

========================= ======= =========== =======
Step                      Vt swap Larger size Added
========================= ======= =========== =======
Banned cells              0       0           0
Slew                      0       4           0
Setup                     329     37          0
Hold                      0       0           11
========================= ======= =========== =======

Setup repair left six endpoints under its 10 ps margin
(``RSZ-0062``), the worst on the input queue at +2.1 ps.

2. Router
=========

Legalization moved 52 cells by at most 1.1 um, and 130 nets lost their
wires. The router, in a session of its own, then routed the whole block
again rather than the changed nets only::

   [INFO DRT-0267] cpu time = 01:09:53, elapsed time = 00:13:59, ...   (pin access)
   [INFO DRT-0199]   Number of violations = 5192.                      (0th iteration, 49 min 41 s)
   [INFO DRT-0199]   Number of violations = 1087.                      (1st iteration, 48 min 50 s)
   [ERROR DRT-1231] Pin u_comb.u_output.g_queue\[5\].entry\[67\]$_DFF_P_/SI does not have access point
   ECO: DRT-1231 on u_comb.u_output.g_queue\[5\].entry\[67\]$_DFF_P_/SI, wire of _003360_ removed, attempt 1

The retry of commit c821f23 worked as written: it removed the wire of
the net on that pin and started the router again, which began with a
new pin access of 7,030 pins and a new 0th iteration. The run was
stopped there. Its peak memory was 34.7 GB.

3. Findings
===========

The ECO's router costs about as much as the frozen route stage's, and
each DRT-1231 retry starts it again from the beginning. On 5 threads
the first attempt would have needed well over two hours. In run
route-r8's ECO stage (10 threads) the same cost is expected, so that
stage cannot finish in the same working day as the frozen stages
before it. The pin that stopped the router belongs to a net that the
ECO did not touch, as in run route-r6's test of the route ECO.

4. Not run
==========

Antenna repair, fill, the final report, GDS, the ECO level's sign-off
and the ECO checks did not run. The repair figures above rest on
estimated parasitics for the changed nets.
