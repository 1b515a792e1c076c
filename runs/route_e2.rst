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

Repair stage result
-------------------

The antenna round took the 180 nets to 15 with 345 diodes, and its detailed
route ended at 128 violations. The flow's final report then read setup
-1.75 ns (TNS -58.3 ns) with its own derates, against the repair's own
figure of -0.016 ns. Repair had timed the nets it changed with wire-load
estimates (EST-0027), and the legalizer moved cells up to 372 um.

Sign-off
--------

``signoff run signoff/iprx.toml -j 8 --out build/signoff/iprx`` ran in
full on this database (commit c505ab8):

.. code-block:: text

   PASS  bench 17 of 17, coverage, mutants, gatesim 24 of 24, equiv, rtl, structure,
         crossings 7 of 7, placement, macros, grid, parasitics, corners, sdc,
         constrained, exceptions, power, ir
   FAIL  slack        setup/func/slow -2.7596 ns, 760 of 23465 endpoints, 375.7 ns in all
                      setup/shift/slow -1.6852 ns, 249 endpoints
                      hold -0.142 / -0.067 / -0.039 ns at slow / typ / fast, one endpoint
   FAIL  electrical   slew 43 pins at slow (worst 2.972 ns), capacitance 19 / 16 / 14 pins
   OPEN  clocks       clock-pin slew 261.5 ps at typical, 26 of 10287 pins
   OPEN  routing      59 markers (Metal4 shorts 51, Metal5 shorts 6, Metal5 spacing 2), 29 shorts
   OPEN  antenna      15 nets, ratios 213 to 409 against 200
   OPEN  lvs          1 short: VDD, VSS and net13121 at u_rx_a.u_beat_gate.u_cell_split12

The ``drc`` check had not ended when this record was written. Of the
kit's deck, the front-end, wells and back-end tables and four of the six
extra tables had ended, with one marker between them (M5.b); two extra
tables were still running after an hour. The run therefore has no
verdict line.

Power on the workload was 66.5 mW at typical, and the static drop 0.28% on
VDD and 0.20% on VSS, fed over the TopMetal2 pins. All but two routing
markers lie in the band at the middle tier's pin edge; the two others are
a Metal4 short with VSS at the bottom tier's edge (x = 2,823 um).

The worst setup path runs through the merge loop to a status register. Its
last gates are weak cells on long routed nets:

.. code-block:: text

   Fanout   Cap      Slew    Delay    Time
        1  123.1385  1.1846  0.9542   9.4066 v _73041_/Y (sg13g2_o21ai_1)
        1  109.3590  1.5400  1.6424  11.0490 ^ _73116_/Y (sg13g2_nor4_2)
        1   94.3825  1.4354  1.7607  12.8097 v _73117_/Y (sg13g2_nand3_1)
        ...
        1  379.5625  1.9650  1.5389  16.1357 v wire17583/X (sg13g2_buf_1)
                     2.0845  0.3951  16.5308 v u_merge.ev_fec_dropped$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                     -2.7596   slack (VIOLATED)

A ``sg13g2_buf_1`` driving 380 fF is what a repair that sees no wire on
the net leaves. The next repair round must time its changed nets on the
global route (``estimate_parasitics -global_routing`` after the
incremental route starts) rather than on wire-load estimates.

Own checks on the same database, run directly since make would first
rebuild the stages whose hooks changed after run E2 was routed:

.. code-block:: text

   PASS  utilization            final cells 50.1% of the core less macros (at least 48.0)
   PASS  aspect                 1.533 (core 3384.96 x 2207.52 um, limits 1.35 to 1.65)
   PASS  scan_chains            8 chains hold all 10287 scan registers
   scan_shift: PASS, 0 failed
   PASS  reset_check            0 failing, core 400, SDI 330 and ring 113 cycles after release
   FAIL  skew_core_clk          1.461 ns among registers at slow (limit 0.5)
   core_clk   3.31:1194  3.56:3685  3.81:4039  4.06:828  4.31:107  4.56:5

The stricter antenna deck for the SRAM pins (the recipe of ``make
antenna-strict``, called directly) found 186 markers in 42 minutes, all
Ant.b rules, against 7,410 in run D's unrepaired GDS.

Views
-----

The views recipe of ``make views`` wrote Liberty at each corner in its own
session, the abstract LEF and copies of the GDS, netlist, SPEF, SDC and
sign-off's timing and IR reports. The clock-to-output arc of
``sdi_out_data[0]`` at the smallest load:

.. list-table::
   :header-rows: 1

   * - corner
     - slow
     - typ
     - fast
   * - cell_rise (ns)
     - 1.828
     - 1.143
     - 0.756

Not run
-------

- Another repair round with parasitics from the global route.
- ``make views`` through make, and any view of the ECO revisions.
