Run H: the whole flow with both route hooks, from a clean build
===============================================================

Run H is ``make repair FLOW_CORES=14`` from an empty ``build/`` with the
flow of commit ee84439 (placement at ten threads, the rest at fourteen), in
``build/run_h``, which ``build/flow`` points to. Its flow is run E2's with
the route hooks of run G: Metal2 tracks that reach every SRAM pin
(``metal2_tracks.tcl``) and a Metal5 obstruction 10 um deep along each
2048x64 bank's pin edge (``pin_edge_keepout.tcl``). Placement and the tree
are rebuilt, not read from an earlier run. The machine that held runs E3,
F and G had been replaced, so nothing was reused.

Synthesis to the flow's final report took 63 minutes (3,778 s):

.. code-block:: text

   3_3_place_gp                     109            804
   3_4_place_resized                310            515
   3_5_place_dp                     251            883
   4_1_cts                          593           1277
   5_1_grt                          695           2364
   5_2_route                       1485           6732
   6_report                         235           2402
   Total                           3778           6732

Placement and tree
------------------

.. code-block:: text

   after repair and detailed placement, placement parasitics, slow corner
   core_clk           -0.668      -64.591       145         -0.291
   after the clock tree and repair
   core_clk           -1.165      -57.443       179          0.050

Global route
------------

No overflow, 10.08 m of wire, the same resources and demand as run G
(Metal5 1,691,028 resources, 285,337 demand), so the two runs' trees agree:

.. code-block:: text

   Metal2          471589        282887           59.99%             0 /  0 /  0
   Metal3          765319        368452           48.14%             0 /  0 /  0
   Metal4          673050        226921           33.72%             0 /  0 /  0
   Metal5         1691028        285337           16.87%             0 /  0 /  0
   Total          3600986       1163597           32.31%             0 /  0 /  0

Antenna repair at global route took 686 violations to none in eight rounds.

Detailed route
--------------

The router ended with no violation after seven passes, in 24 min 45 s at
fourteen threads (runs E2 and F: fifteen passes, over two hours, and 59 to
95 violations left in the band at channel A):

.. code-block:: text

   pass        0       1       2     3     4    5   6
   violations  56,779  20,877  20,048  843  108  71  0

So the band is gone: its cause was Metal5 wiring along channel A inside the
middle tier's pin edge (``route_f.rst``), and the obstruction keeps it out.
The routed database has 179 antenna nets (194 pins) by the router's own
check, which the repair stage's antenna rounds take on. The flow's final
report gives -0.95 ns (TNS -9.12 ns).

Sign-off on the routed database before repair
---------------------------------------------

The routed database before the repair stage (``6_final_round0.odb``), with
the flow's GDS and synthesized netlist, was copied to ``build/run_h0`` and
judged there while the repair stage ran: ``signoff run signoff/iprx.toml -j
6 -D work=build/run_h0 --out build/signoff/iprx_h0`` (checks as in commit
c505ab8). It had not ended when this record was written; the lines below are
the checks that had finished.

.. code-block:: text

   PASS  size, placement, structure, bench 17 of 17, grid 7 of 7, crossings 7 of 7
   PASS  equiv 6 of 6, parasitics, corners, coverage, constrained, exceptions, sdc
   PASS  macros 19 of 19, power 5 of 5 (66.4 mW), ir 2 of 2 (0.29% VDD, 0.21% VSS)
   PASS  gatesim      24 of 24 items passed, 2413 s
   FAIL  routing      6 of 8 items passed
         fail pending/rules/*: nothing fails under the pending row iprx:routing:rules/*: remove the row
         fail pending/shorts: nothing fails under the pending row iprx:routing:shorts: remove the row
   OPEN  antenna      179 nets (ratios up to 344.46), before any repair round
   FAIL  lvs          gds/wires: 78518 shapes of the database are missing from the GDS
                      gds/cells: 8709 cells differ; the connections were not compared
   FAIL  electrical   61 slew pins (3.302 ns), 45 / 19 / 2 capacitance pins (718.8 fF)
   FAIL  slack        setup func -3.152 ns (1,384 endpoints), shift -0.199 ns (8);
                      hold -0.189 / -0.067 / -0.042 ns (17 / 6 / 18 endpoints)
   OPEN  clocks       313.17 ps at typical, 25 of 10,287 clock pins

Sign-off's routing check finds no marker and no short: the band of runs E
to E3 is closed, and its two pending rows are removed. The LVS result is a
mismatch between the GDS and the database of the copied pair, whose cause
was not analysed (run E3's pair, written the same way by the flow, passed
that stage); the hand copy into ``build/run_h0`` is the first suspect.
Timing, slew, capacitance and antennas are those of a database before the
repair stage, which exists for them. DRC, mutants and ``rtl`` had not
finished.

Repair stage
------------

Round 1 (``IPRX_REPAIR_ROUND=1``) read the finish report's parasitics with
sign-off's corner scaling. Its setup repair took the estimate from -2.999
to -0.618 ns (318 resized, 102 buffers, 66 swaps; RSZ-0062 with 144
endpoints left), hold repair -0.189 to +0.050 ns with 158 buffers, and the
design repair 239 buffers and 48 resized cells on 317 nets. Its incremental
detailed route went 8,533, 1,391, 1,184, 227, 66, 17 and 16 over its first
seven passes; it had not ended, and round 2 had not started, when this record was
written.

Not run
-------

The repair stage to its end, the whole sign-off on the repaired database,
the own clock, scan, reset and floorplan checks on run H's final database,
the views, the ECO scripts on run H, and the layout picture of run H
(``doc/layout_routed.png`` is still run E3's).
