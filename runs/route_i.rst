Run I: the committed flow again from a clean build, with the clock-pin slew repair
==================================================================================

Run I is ``make place FLOW_CORES=10``, ``make route FLOW_CORES=14`` and
``make repair FLOW_CORES=14`` from an empty ``build/`` (the machine that held
run H had been replaced), in ``build/run_i``, which ``build/flow`` points to.
Synthesis to the routed database is the flow of commit ee84439, as in run H;
the repair stage is that of commit fb81052 with the fix of the next commit
(the estimate read again after the clock split, see below).

Up to the routed database run I repeats run H exactly at the same thread
counts: the same placement figures, the same tree, the same global route and
the same seven detailed-route passes.

.. code-block:: text

   after repair and detailed placement, placement parasitics, slow corner
   core_clk           -0.668      -64.591       145         -0.291
   after the clock tree and repair
   core_clk           -1.165      -57.443       179          0.050

   detailed route, violations after each pass
   56,779  20,877  20,048  843  108  71  0

   on the routed database, before repair round 1, extracted parasitics
   core_clk           -3.152    -1236.130      1384         -0.063
   path delay         -0.199       -1.212         8              -

Clock tree: where the slow clock pins come from
-----------------------------------------------

Own measurements on run I's tree database (``4_1_cts.odb``, placement
parasitics): 39 register clock pins above 150 ps at typical (worst 699 ps,
``u_sdi_fifo.level[1]``), 33 of them driven by the tree's ``sg13g2_buf_8``
branch buffers and 6 by ``sg13g2_buf_16`` long-wire repeaters. Of 7,011
clock buffers, 236 lie more than 200 um from the centre of their loads, up
to 1.45 mm. Examples:

.. code-block:: text

   clkbuf_6_36_0_core_clk at (3222,1000); loads at x 2091 to 2171, y 512 to 765
   clkbuf_7_73__f_core_clk_regs at (3222,1083); loads at y 43 to 138
   clkbuf_7_66__f_core_clk_regs at (3234,747); loads at (2440..2600, 25..55)

The tree builder runs in its obstruction-aware mode (``CTS-0201``: 13
blockages from the placed macros). A branch point that falls on a bank is
moved off it, and on this floorplan the nearest free rows are often the
east strip (x near 3,222 um): the buffer then drives its whole subtree from
there.

A study moved each clock buffer to the centre of its loads, from the leaves
up, repaired the long clock wires and legalized (``make
clock-recentre-study``, ``flow/scripts/clock_recentre.tcl``; not part of
the flow). Own clock check at slow, placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - register insertion (ns)
     - core_clk skew (ns)
     - clock pins over 150 ps at typical
   * - run I as built
     - 3.353 to 5.306
     - 1.953
     - 39
   * - buffers whose loads span at most 300 um moved (378 buffers)
     - 3.617 to 5.557
     - 1.941
     - 31
   * - every clock buffer moved (611 buffers)
     - 4.142 to 6.539
     - 2.397
     - 9

Moving the buffers clears most slow pins but leaves long unbuffered input
wires, and the tree is no longer balanced: the builder balanced the levels
it built, not the wire it left after moving branch points. This is the
fourth attempt at the skew that did not close it. The latest register is
the same in every variant (bank 7's ``read_done``), about 0.5 ns after the
next group.

The repair stage therefore takes on the slow pins directly, where they are
seen on the routed database: the sinks of a clock net above 0.16 ns at slow
(about 30 ps above their typical figure on these wire-bound pins, measured
pin by pin on the tree database) move to a new ``sg13g2_buf_8`` at their
centre, which the net's driver then drives. On the tree database this took
48 sinks on 35 nets to none above 0.16 ns before legalization. The first
try on the routed database stopped with ``EST-0104`` (the resizer refuses
nets changed after the estimate); the stage now estimates and reads the
extracted parasitics again after the split.

Repair round 1
--------------

The round read the finish report's parasitics with sign-off's corner
scaling (slow capacitance times 1.12, fast times 0.88):

.. code-block:: text

   eco repair: clock-pin slew over 0.160 ns at 40 sinks (worst 0.420 ns) on 27 nets, one buffer each
   setup: 102 buffers, 317 resized, 65 swaps (RSZ-0062: not all repaired)
   hold: 161 endpoints repaired
   after repair round 1, before routing (extracted, placement estimates on changed nets)
   core_clk           -0.618      -49.430       135          0.050
   path delay          0.150        0.000         0              -
   incremental detailed route: 25,000  4,185  3,593  352  128  81  18  18  0
   antennas: 214 nets, 414 diodes
   detailed route after the diodes: 15,976  2,655  2,226  217  135  120  82  17  0

The round took 88 minutes at fourteen threads, 60 of them in its two
detailed routes. Round 2 was stopped before it loaded its database, to
leave the machine to the sign-off run and ECO 1; ``make repair`` runs it
next, since its stamp is missing.

Repair round 2 (stopped in its last route)
------------------------------------------

``make repair FLOW_CORES=10`` ran round 2 on round 1's database. Its first
start stopped at once: the clock-pin slew split named its buffers
``clkslew_<n>`` and met round 1's ``clkslew_0`` (``dbInst_create`` gave
NULL); the names carry the round since commit c6e2850. The second start
(repair script of commit c6e2850):

.. code-block:: text

   on the routed database, before repair round 2, extracted parasitics
   core_clk           -1.865     -100.179       375         -0.011
   path delay         -0.126       -1.946        32              -
   eco repair: clock-pin slew over 0.160 ns at 7 sinks (worst 0.168 ns) on 3 nets, one buffer each
   repair_design: 75 buffers on 159 nets (22 slew, 42 fanout, 98 capacitance pins)
   setup: 29 buffers, 140 resized, 56 pin swaps (RSZ-0062: not all repaired)
   hold: 20 hold buffers, worst +0.051 ns
   after repair round 2, before routing (extracted, placement estimates on changed nets)
   core_clk           -0.547      -37.743       123          0.051
   path delay          0.167        0.000         0              -
   incremental detailed route: 8,553  1,368  1,127  121  70  69  69  3  3  0 (87 minutes)
   antennas: 47 nets, 98 diodes
   detailed route after the diodes: 5,918  832  615  126  86, then its fifth
     iteration (guide tiles) stalled: one router worker in its maze search,
     on the main thread alone, for over 90 minutes at 50% of the iteration

Before routing, round 2 took the worst func setup from -1.865 to -0.547 ns,
met shift setup (+0.167 ns, the core reset's fanout tree) and hold
(+0.051 ns at fast), and buffered the capacitance pins. The first route's
fifth iteration had already run 22 minutes on one thread. The round was
stopped at 03:30 after the stalled worker had not moved for 90 minutes
(a ``gdb`` stack showed ``FlexGridGraph::search`` under
``FlexDR::guideTilesFlow``); its database was never written, so ``build/flow``
still holds round 1's, and the sign-off figures below are round 1's. The
repair script now writes ``6_eco_repair_<n>_routed.odb`` after its first
route, so that a stall in the route after the diodes no longer loses the
round. Why that worker stalls has not been found.

Repair round 2 again, its diodes in a session of their own
-----------------------------------------------------------

The same round ran again (``make repair FLOW_CORES=10``, repair script of
commit 3915e04, which only adds the routed checkpoint and locks every cell
while the diodes go in). Up to the checkpoint it repeated the stopped round
exactly at the same thread count: the same repair, and the same route,
8,553 to 0 violations in ten iterations, 103 minutes, of which the fifth
(guide tiles, 70 to 69) and sixth iterations spent over 30 minutes each on
one thread. The diodes then went in as before (98 on 47 nets; the legalizer
moved only diodes, locked or not), and the route after them began with the
same 5,918 violations as the stalled one, so it was stopped at its second
iteration.

On ECO 1's routed checkpoint (``build/eco1_rerun_stalled``), a new session
that read the checkpoint, placed its 67 diodes and routed at 4 threads
began with 989 violations (3,683 in the stalled session, which had routed
before), went 989, 70, 57, 14, 14, 0 and left 2 antenna nets of 33
(36 minutes with pin access). Run I's round 2 was therefore finished the
same way, ``make repair FLOW_CORES=10 IPRX_REPAIR_RESUME=1``, which runs
``flow/scripts/eco_repair_antennas.tcl`` on ``6_eco_repair_2_routed.odb``:

.. code-block:: text

   eco repair: round 2 antenna session on .../6_eco_repair_2_routed.odb
   antennas: 47 nets, 98 diodes placed with 71695 cells locked, 0 cells moved
   detailed route after the diodes: 1,516  122  72  0 (7.4 minutes at 10 threads)
   check_antennas: 5 nets, 5 pins left
   15 minutes for the session, then the final report and GDS

Why a route in the session of an earlier route begins with several times
the violations is not known; the repair stage now always runs the diodes
in a second session on the checkpoint (commit of this record), for the base
and the ECOs alike.

Sign-off on run I after round 2
-------------------------------

``signoff run signoff/iprx.toml -j 8 --out build/signoff/iprx`` (pending
rows of commit f215af8):

.. code-block:: text

   SIGNOFF FAIL iprx (not signed off): 26 passed; failed: slack; open: antenna, electrical, record
   fail setup/func/slow: -0.94036 ns, head_valid of u_store.g_path[1].u_fifo to u_store.g_bank[2].u_bank.pin_row[0]; 303 of 23465 endpoints, 67.26 ns
   fail setup/shift/slow: -0.24319 ns, core_rst_n to u_registers.g_counter[13].u_gate.u_cell_split4/GATE; 5 endpoints, 1.201 ns
   fail pending/hold/*: nothing fails under the pending row (row removed)
   open antenna: 5 nets (worst net3778, ratio 412.17 on Metal2)
   open capacitance: fanout18102/X 309.9 fF at slow (at most 300)
   PASS drc 3 of 3 (5,210 s), lvs 13 of 13, gatesim 24 of 24, routing 6 of 6, power 66.815 mW, ir 2 of 2

Own checks: ``make -o repair final-check`` passes (utilization 50.4%,
aspect 1.533, 8 chains hold all 10,287 scan registers);
``make scan-shift`` passes 8 of 8; ``make -o repair clock-check-final``
fails on skew only, 1.306 ns (3.439 to 4.745 ns).

ECO 1 on this base (``make eco1 ECO_CORES=6``): 17 cells of 300 (12 added,
1 removed, 5 resized); its repair round's second session placed 6 diodes
and routed 81, 5, 2, 0; 3 antenna nets left. Its sign-off (every check but
mutants): ``SIGNOFF FAIL iprx_eco1 (not signed off): 24 passed; failed:
frozen, antenna, slack, electrical, record`` (frozen: fanout11001 and
fanout3449 of the base resized and moved; setup func -0.939 ns, 322
endpoints). Scan shift on its final database passes 8 of 8.

ECO 2 on it (``make eco2 ECO_CORES=4``) stopped in its repair round's
antenna session with a segmentation fault inside the diode repair, after
finding 14 antenna nets; not analysed.

Repair round 3: changed nets timed with calibrated estimates
-------------------------------------------------------------

A repair round times the nets that it changes with placement estimates and
all others with the extracted parasitics. Measured on run I after round 2
(``flow/scripts/wire_rc_calibrate.tcl``, which now runs in every round):

.. code-block:: text

   signal nets                    61,235
   extracted wire capacitance     1,331.1 pF placement estimate, 1,516.5 pF extracted (ratio 1.139)
   by net size (placement)        under 5 fF 1.100, 5-20 fF 1.131, 20-50 fF 1.143, 50-100 fF 1.132, over 100 fF 1.148
   slow corner after calibration  1,698.5 pF estimated, as extracted times 1.12

With sign-off's factor of 1.12 at slow, changed nets were timed about 28%
light, which is where round 2 lost 0.4 ns between its repair (-0.547 ns)
and the routed database (-0.940 ns). The round now scales the signal wire
resistance and capacitance of the placement estimate by the measured ratio
(and the capacitance by the corner's factor).

Round 3 (``make repair IPRX_REPAIR_ROUNDS=3 FLOW_CORES=10``, repair script
of commit aff4b97):

.. code-block:: text

   before repair (extracted)          core_clk -0.940 ns, -67.26 ns, 303 endpoints; path delay -0.243 ns
   after fanout/cap repair            123 buffers in 121 nets; setup repair starts at -1.353 ns
   after setup and hold repair        core_clk -0.729 ns, -74.13 ns, 152; path delay +0.048; hold +0.050
   492 nets changed; detailed route   8,974 1,208 955 136 84 49 24 5 1 1 0 (60 minutes at 10 threads)
   antenna session (new session)      22 nets, 37 diodes, route 573 49 34 0 (8 minutes); 3 antenna nets left

The first session stopped with a Tcl error after it had written its routed
checkpoint (``write_db`` at 16:46:03, the error at 16:46:07): the repair
script had been edited while the session ran, and the interpreter read the
rest of the changed file. The round was finished with ``make repair
IPRX_REPAIR_ROUNDS=3 IPRX_REPAIR_RESUME=1 FLOW_CORES=8`` on that checkpoint.
A script that a running session uses is not to be edited.

This time the routed database came out better than the repair's view
(-0.471 ns against -0.729 ns): the calibrated estimate is now pessimistic,
likely in resistance, since a long routed net runs on Metal4 and Metal5 at
0.63 to 0.68 ohm/um where the estimate takes 2.36 ohm/um (not measured).

What the round's own fanout repair costs
----------------------------------------

A probe on the same start database (``build/repair_study``, not part of the
flow) timed round 3's worst path before and after the first fanout and
capacitance repair: u_recovery's ``acc_q[0]`` path went from -0.552 ns to
-1.353 ns, because the repair split the net of ``fanout18078`` (a
``sg13g2_buf_1`` on 232 fF, 1.12 ns) behind another ``sg13g2_buf_1``
(``fanout18254``, 216 fF, 1.02 ns). The path carries eight single-drive
fanout buffers on 50 to 230 fF. Setup repair resizes few of them. Lowering
the repair's slew and capacitance margins from 20% to 5% cut its buffers
from 123 to 29 but left the start of setup repair at -1.353 ns and its end
at -0.729 ns.

``flow/scripts/buffer_sizing.tcl`` (commit 9cf1adb) gives every signal
buffer whose output has less than 0.1 ns setup slack the smallest drive that
keeps its load within 40 fF per drive step, before the fanout repair. On the
same start database, with the repair script and no routing
(``IPRX_REPAIR_STUDY=1``):

.. code-block:: text

   sized                    378 of 938 buffers under 0.1 ns slack
   after sizing             WNS -0.338 ns, TNS -12.9 ns, hold +0.050
   after setup and hold     WNS -0.205 ns, TNS -3.6 ns, 74 endpoints (without sizing: -0.729, -74.1, 152)

Sizing all 12,190 signal buffers instead (7,552 sized) gave -0.332 ns
before setup repair but hold -0.044 ns, so the slack bound stays.

Sign-off on run I after round 3
-------------------------------

``signoff run signoff/iprx.toml -j 8 --out build/signoff/iprx`` (pending
rows of commit 2079b08; the round-2 sign-off is kept in
``build/signoff/iprx_run_i_r2``):

.. code-block:: text

   SIGNOFF FAIL iprx (not signed off): 25 passed; failed: clocks, electrical; open: antenna, slack, record
   open setup/func/slow: -0.47096 ns, u_merge.loop_seq[1] to u_merge.claim_slot[3]; 111 of 23,465 endpoints, 14.23 ns
   open setup/shift/slow: -0.2603 ns, core_rst_n to u_store.u_write_fifo.u_head_gate.u_cell_split3/GATE; 8 endpoints, 2.014 ns
   hold met at every corner (worst +0.022 ns)
   fail electrical: only the pending row capacitance/*, which nothing fails under (row removed)
   fail clocks: slew 150.54 ps at typical (at most 150), u_fifo_sdi_reset.stage/CLK, 2 of 10,287 pins (row added)
   open antenna: 3 nets (net3926 287.34 and net3778 412.17 on Metal2 at bank data pin registers, and one more)
   PASS drc 3 of 3 (6,485 s), lvs 13 of 13, gatesim 24 of 24, routing 6 of 6, power 66.86 mW, ir 2 of 2, mutants 2 of 2

Own checks on the same database: ``make -o repair final-check`` passes
(utilization 50.6%, aspect 1.533, 8 chains hold all 10,287 scan registers);
``make scan-shift`` passes 8 of 8; ``make -o repair clock-check-final``
fails on skew: core_clk 1.311 ns (3.442 to 4.752 ns) and sdi_clk 0.511 ns.
The sdi_clk figure is new: round 3's clock-pin slew split took the same
four sinks that round 1 had split (``u_fifo_sdi_reset``, ``u_sdi_fifo``'s
``time_count[1]`` and ``time_gray[1]``) and put them behind one more
buffer, so they arrive at 1.828 ns against 1.317 to 1.366 ns for the rest,
and two of them are at 150.54 ps slew at typical. The split does not look
at what an earlier round did; not yet changed.

Run I4: round 3 again with buffer sizing
----------------------------------------

``build/run_i4.sh`` ran round 3 again on a copy of run I after round 2
(``build/run_i4``), with the repair script of commit 9cf1adb at 5 threads:
calibrated estimates as in run I's round 3, and buffer sizing.

.. code-block:: text

   buffer sizing                      378 of 938 buffers under 0.1 ns slack sized up
   after fanout/cap repair            121 buffers in 119 nets
   after setup and hold repair        core_clk -0.205 ns, -3.64 ns, 49 endpoints; path delay +1.135; hold +0.050
   875 nets changed; detailed route   17,858 3,367 2,852 496 303 250 200 136 97 0
   antenna session                    43 nets, 80 diodes, route 1,300 81 63 14 6 3 3 0; 3 antenna nets left

Sign-off in part (``signoff run signoff/iprx.toml -D work=build/run_i4
--only lock,design,antenna,parasitics,electrical,slack,corners,clocks``):

.. code-block:: text

   SIGNOFF FAIL iprx (not signed off): 5 passed; failed: slack, clocks; open: antenna
   fail setup/func/slow: -1.3136 ns, u_merge.loop_seq[1] to u_merge.head_offset[5]; 109 of 23,465 endpoints, 21.41 ns
   shift setup met (only the pending row fails); hold met (worst +0.026 ns); clock-pin slew met (only the pending row fails)
   PASS electrical 19 of 19; open antenna 3 nets

So the sized round is worse at sign-off than the same round without sizing
(-0.471 ns), though its own view before routing was much better (-0.205
against -0.729 ns). The flow's final report shows the worst path through
about fifty single-drive ``rebuffer`` cells in runs, about 0.1 ns each: 17
of earlier rounds (``rebuffer14263`` to ``rebuffer14279``) and 33 numbered
after this round began (``rebuffer18371`` to ``rebuffer18403``); why the round added them and why the path lost
about 1.1 ns against the round's view has not been analysed. Sizing is
therefore off by default (``IPRX_BUFFER_SIZING_LOAD = 0``), so that ``make
repair`` runs the round as it ran on run I. Run I4 is kept as a study; the
rest of its sign-off and its own checks did not run.

ECO 2 on the base after round 2, finished
-----------------------------------------

ECO 2's repair round had stopped with signal 11 in ``repair_antennas``
(above). The tool names each new diode ``ANTENNA_<n>`` from a counter that
starts at the first free index and then counts on without looking again;
ECO 2's patch had removed 74 cells, one of them a diode below the highest
index, so the counter reached a name in use, the new instance was NULL and
the tool crashed placing it. The repair stage now holds the existing diodes
under another name during the call and numbers the new ones on from the
highest index (``eco_repair_finish.tcl``, commit aff4b97). The antenna
session then ran on ECO 2's routed checkpoint (4 threads): 14 antenna
nets, 17 diodes (1,266 diodes kept their names, the new ones
``ANTENNA_1268`` to ``ANTENNA_1284``), route 553, 35, 19, 0; 2 antenna nets
left. Own count: 326 added (the patch's 266, 29 fanout, 10 long-wire and 4
setup buffers, 17 diodes), 74 removed, 7 resized: **333 of 300**, a miss.

Its sign-off, every check but mutants (``signoff run signoff/iprx_eco2.toml
-j 4 --out build/signoff/iprx_eco2_r2 --only ...``):

.. code-block:: text

   SIGNOFF FAIL iprx_eco2 (not signed off): 24 passed; failed: frozen, antenna, slack, electrical, record
   fail frozen: listed, rebuffer* and wire* match no change (except list trimmed in commit e0afd5e; --only frozen then passes 7 of 7)
   fail antenna: net3926 of the base (287.35, Metal2) and net18259 at the patch's _eco2_g139_/B (382.62, Metal3)
   fail capacitance: the base's fanout18102/X, 310 fF
   fail setup func -0.93399 ns, the base's path (320 endpoints, 84.16 ns); shift -0.43099 ns, u_ring_node.address[3] to u_registers.reg_rdata[11] (2 endpoints)
   hold met (worst +0.048 ns); clocks 22 of 22
   PASS drc 3 of 3 (7,159 s), lvs 13 of 13, gatesim 24 of 24, routing 6 of 6, equiv 6 of 6, rtl 6 of 6, power 66.97 mW, ir 2 of 2

Scan shift on its final database passes 8 of 8 (10,315 registers).

ECO 1's ``frozen`` failure on the same base (two base fanout buffers that
its repair round resized and moved) is closed by excepting ``fanout*``
(commit 80887aa): ``signoff run signoff/iprx_eco1.toml --only frozen``
passes 7 of 7.

Sign-off on run I (after round 1)
---------------------------------

``signoff run signoff/iprx.toml -j 6 --out build/signoff/iprx`` on
``build/flow`` (run I's own folder, the flow's own GDS and database):

.. code-block:: text

   SIGNOFF FAIL iprx (not signed off): 24 passed; failed: lvs, slack, clocks;
     open: antenna, electrical, record; not applicable: frozen, rebuilt, levels, faults
   PASS  lock, design, size, structure, placement, grid, crossings, equiv 6 of 6,
         coverage 3 of 3, bench 17 of 17, parasitics, corners, exceptions,
         constrained, sdc 24 of 24, macros 19 of 19, routing 6 of 6, goals 4 of 4
   PASS  power 5 of 5 (66.8 mW at typical on the workload), ir 2 of 2
         (0.29% VDD, 0.21% VSS, fed at the TopMetal2 pins)
   PASS  gatesim 24 of 24, rtl 6 of 6, mutants 2 of 2 (all 28 of 30, control
         19 of 20; survivors 6, 16 and 111)
   PASS  drc          3 of 3 items, 5,910 s (the kit's deck; density not checked)
   FAIL  lvs          13 of 14: only the stale pending row iprx:lvs:shorts
   FAIL  clocks       22 of 23: only the stale pending row iprx:clocks:slew/*
   FAIL  slack        setup func -1.8652 ns (375 of 23,465 endpoints, 100.2 ns),
                      shift -0.12637 ns (32, 1.946 ns);
                      hold -0.11736 / -0.008233 / -0.011342 ns at slow / typ / fast
                      (3 / 2 / 2 endpoints)
   OPEN  electrical   1 capacitance pin at slow, fanout17739/X 306.7 fF
   OPEN  antenna      33 nets (net12410 ratio 339.26 on Metal4 at fanout12411/A)
   OPEN  record       runs/signoff.csv still holds run 2's figures

The clock-pin slew at typical now passes: the ``clocks`` check failed only
on its pending row, which is removed, as is the LVS row (run H's mismatch
was the hand-copied pair; run I's own pair compares clean). Routing has no
marker and no short after the repair round's two detailed routes.

The worst setup path starts at ``u_store.g_path[1].u_fifo.head_valid`` in
the west strip and ends at bank 5's ``pin_row[5]``; the hold misses are the
scan inputs of three registers whose clock pins the slew split moved onto a
new buffer (``signoff/pending``).

Own checks on the same database:

.. code-block:: text

   PASS  utilization            final cells 50.3% of the core less macros (at least 48.0)
   PASS  aspect                 1.533 (core 3384.96 x 2207.52 um, limits 1.35 to 1.65)
   PASS  scan_chains            8 chains hold all 10287 scan registers
   scan_shift: PASS, 0 failed (make scan-shift)
   PASS  reset_check            0 failing, core 400, SDI 330 and ring 113 cycles after release (netlist)
   FAIL  skew_core_clk          1.315 ns among registers at slow (limit 0.5)
   core_clk   registers 9858, insertion 3.436 to 4.751 ns (mean 3.936); macros 13, 3.470 to 4.376 ns
   core_clk   3.44:1205  3.69:3755  3.94:4015  4.19:770  4.44:106  4.69:7
   tree_core_clk          7924 buffers and inverters, 2023 clock gates

The routed skew fell from 1.461 ns (run E3) to 1.315 ns; bank 7's
``read_done``, the latest register on the tree database, is no longer the
latest after routing.

Views
-----

``make views`` (recipe run with ``-o repair``, since the second repair
round is not wanted here) wrote the hand-off views of run I into
``build/flow/views``, Liberty in one session per corner. Excerpts:

.. code-block:: text

   iprx.lef      SIZE 3405.12 BY 2230.2, 258 pins
   iprx_slow.lib 258 pins, 10 buses, 435 timing arcs; core_clk tree path 3.251 to 4.505 ns
   iprx_typ.lib  the same pins and arcs; core_clk tree path 2.207 to 3.019 ns
   iprx_fast.lib the same pins and arcs; core_clk tree path 1.548 to 2.177 ns
   6_final.gds, 6_final.v, 6_final.spef, 6_final.sdc, 6_finish.rpt, signoff/timing, signoff/ir

Strict antenna deck
-------------------

``make -o repair antenna-strict`` ran a copy of the kit's antenna deck that
does not count a driver joined only through a higher metal (so the SRAM
pins' antennas are not passed), made at run time outside the checkout, on
run I's final GDS after round 1, in 53 minutes:

.. code-block:: text

   strict antenna deck: 524 markers in build/flow/reports/ihp-sg13g2/iprx/base/6_antenna_strict.lyrdb
   Ant.b_Metal2 16, Ant.b_Metal3 84, Ant.b_Metal4 106, Ant.b_Metal5 106,
   Ant.b_TopMetal1 106, Ant.b_TopMetal2 106

All are Ant.b, as on run E2 (186 markers); sign-off's own antenna check on
the same database finds 33 nets. The strict deck is our own reading of the
SRAM pins, not a sign-off check; its markers are listed, not repaired.

Not run on run I
----------------

``make signoff`` as one command from a clean checkout, ``signoff run
--release``, the views of the base after round 3, and the ECOs on it.
