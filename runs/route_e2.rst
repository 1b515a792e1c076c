Run E2: antenna repair at global route, the Metal4 obstruction, and the repair stage
===================================================================================

Run E2 starts from run E's tree (run D's placement, commit 1da4aab) with
the flow of commit 8b3e5e6: antenna repair after global routing, and a
Metal4 obstruction over every SRAM. Its global route and antenna repair
ran at eight threads, its detailed route at ten, in ``build/run_e2``,
which ``build/flow`` now points to. The repair stage then ran at ten
threads with the flow of this record's commit, which removes the
obstruction again.

Global route and antennas
-------------------------

The global route equals run E's: no overflow, 10.05 m of wire. Antenna
repair with a 30% ratio margin took the 698 violations to none in four
rounds (576 jumpers, 809 diodes, 28.6 minutes):

.. code-block:: text

   [INFO GRT-0012] Found 698 antenna violations.
   [INFO GRT-0302] Inserted 509 jumpers for 353 nets.
   [INFO GRT-0012] Found 370 antenna violations.
   [INFO GRT-0015] Inserted 686 diodes.
   ...
   [INFO GRT-0012] Found 1 antenna violations.
   [INFO GRT-0015] Inserted 1 diodes.

Detailed route and the Metal4 obstruction
-----------------------------------------

Fifteen passes at ten threads took 2 h 10 min, pin access included. The
last pass spent 25 minutes on one worker.

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - 11
     - 14
   * - run E (no obstruction)
     - 56,202
     - 19,489
     - 18,982
     - 1,266
     - 294
     - 236
     - 177
     - 122
     - 76
   * - run E2 (obstruction, diodes)
     - 57,681
     - 20,928
     - 20,581
     - 1,531
     - 444
     - 289
     - 256
     - 176
     - 113

Every violation but two lay in one band, y = 1,376.6 to 1,382.2 um, the
top 5.5 um of the middle tier's banks at channel A, where their Metal2 pins
and their Metal4 supply bars begin. After pass 5 that band held 71 Metal4
shorts with the obstruction itself, 70 with VDD and VSS, and 90 Metal5
shorts between signal nets. The router reaches those pins from Metal5 over
the bank, and the obstruction had closed the 8.4 um gaps between the
supply bars, the only legal place for its vias through Metal4. The
obstruction made the band worse, so ``route_layers.tcl`` now removes it
from any database that has it, and the repair stage ran without it. After
the last pass the router's report read:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 113.
   Viol/Layer      Metal3 Metal4 Metal5
   Metal Spacing        0      0      4
   Short                3     92     14

The antenna check after the detailed route found 168 nets (190 pins): the
router moved wires that the global route's repair had judged.

Repair stage
------------

``eco_repair.tcl`` read the extracted routed database and repaired it:

.. code-block:: text

   Setup at the slow corner on the routed database, before repair, extracted parasitics
   group            WNS (ns)     TNS (ns)   failing  hold WNS (ns)
   core_clk           -1.921     -285.883       489         -0.086

   [INFO RSZ-0034] Found 87 slew violations.
   [INFO RSZ-0035] Found 43 fanout violations.
   [INFO RSZ-0036] Found 104 capacitance violations.
   [INFO RSZ-0038] Inserted 225 buffers in 211 nets.
   final |  0 | 195 |  0 |  0 | 48 | +0.0% | -0.016 | -0.0 | -0.0 | 4 | u_store.g_bank\[2\].u_bank.pin_row\[0\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 141 hold buffers.
   eco repair: 1163 nets changed, 70539 cells kept in place

Its detailed route, without the obstruction, reran the router's passes
over the whole block. The band at the middle tier's pin edge stayed the
last to clear:

.. code-block:: text

   17210 3213 2966 387 226 197 170 162 160 151 111 95 94 ... 69
   [INFO ANT-0002] Found 180 net violations.
   [INFO ANT-0001] Found 204 pin violations.

One round of antenna repair and another detailed route followed.
