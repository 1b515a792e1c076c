Run K: the flow on the mended RTL
=================================

Commit 2fe7cb7 changed the RTL that run J was built from. Five defects were
mended: playout now leaves a full media store, copies below ``base`` count
toward a resynchronization, playout neither starts on nor gives up a packet
whose copy is still landing, ``frame_ok`` needs the IPv4 total length of a
whole datagram, and the ring node's request fields are kept out of the ring
reset. The layout is therefore built again from an empty ``build/`` with the
flow and repair stage of run J unchanged, all at 12 threads::

   make place FLOW_CORES=12 && make finish FLOW_CORES=12 && make repair FLOW_CORES=12

The synthesized netlist has 10,317 scan registers against 10,287 in run J
(the new playout and merge state), and `signoff run --early` with the
floorplan and scan checks passes on its global placement (utilization 35.0%
of the core less macros, 8 chains).

.. code-block:: text

   after repair and detailed placement, placement parasitics, slow corner
   core_clk           -0.822      -71.628       248         -0.286
   after the clock tree and repair
   core_clk           -1.260     -153.991       335          0.041
   path delay         -0.511      -13.457        55              -

.. list-table:: run K against run J before routing (slow corner, placement parasitics)
   :header-rows: 1

   * - stage
     - run J WNS / TNS (ns), failing
     - run K WNS / TNS (ns), failing
   * - detailed placement
     - -0.668 / -64.6, 145
     - -0.822 / -71.6, 248
   * - clock tree
     - -1.165 / -57.4, 179
     - -1.260 / -154.0, 335

The worst path after the tree runs from the merge loop's operand
(``loop_seq``) through the FEC table match to ``ev_fec_dropped``, the same
loop that bound run J. The ``path delay`` misses are the raw ``core_rst_n``
into the clock gates of the store's path FIFOs, whose enables open in reset;
run J had the same group at -0.199 ns before its repair rounds, which closed
it.

Global route ended with no overflow (Metal2 59.0%, Metal3 48.3%, Metal4
35.5%, Metal5 19.4% of capacity). The place-to-finish part took 3 hours 13
minutes at 12 threads (22:18 to 01:31), against 80 minutes for run J at 10
and 14, with part of it shared with the bench, mutant and CI runs of the
same session. Detailed routing took 16 passes, against seven in run J, and
ended with 4 violations, which the repair round's routes take up:

.. code-block:: text

   detailed route, violations after each pass
   61,604  22,114  21,547  1,189  213  68  62  62  27  27  15  8  8  4  4 (end)
   antenna check after the route: 177 nets, 191 pins, before the flow's diodes
   finish report (flow's parasitics): wns max -3.20, tns max -153.80
   on the routed database, before repair round 1 (extracted parasitics)
   core_clk           -4.319     -606.535       926         -0.160
   path delay          0.239        0.000         0              -

Run J read -3.152 ns, -1,236.1 ns and 1,384 endpoints at the same point. Run
K's worst path is the recovery scheduler's entry selection
(``visit_q[1]`` to ``entry_row_q``), a unit the RTL change did not touch,
with slews up to 1.9 ns on single-drive buffers, which is what the repair
round's slew bound of 1.0 ns takes up first. The first repair round started
at 01:31.

Sign-off in part before repair
------------------------------

A copy of the finished database (``build/flow_k0``) was judged while repair
round 1 ran on the original: ``signoff run signoff/iprx.toml -D
work=build/flow_k0 -j 4 --only ...`` (every group but bench, coverage,
mutants, drc, power and ir; ``build/signoff/iprx_k0``). It shows that the
mended RTL goes through the flow cleanly and what the repair rounds must
take up:

.. list-table::
   :header-rows: 1

   * - group
     - result before repair
   * - equiv, rtl, gatesim, crossings, structure, grid, macros, placement, parasitics, corners, sdc, constrained, exceptions, size
     - pass (equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, crossings 7 of 7)
   * - slack
     - setup -4.319 ns at slow (955 of 23,355 endpoints); hold -0.160 ns at fast (67 endpoints); scan_out[5] output hold -0.006 ns at fast
   * - electrical
     - 85 pins over the slew limit and 58 over the capacitance limit at slow
   * - clocks
     - clock-pin slew 759 ps at typical on 23 pins
   * - routing, lvs
     - the router's 4 leftover violations: 3 shorts on Metal5 near x 3,110 to 3,240 um, y 780 to 810 um
   * - antenna
     - 177 nets (worst ratio about 240 against 200)

The run ended ``SIGNOFF FAIL iprx (not signed off): 16 passed; failed:
routing, lvs, slack, clocks, electrical; open: antenna`` in 63 minutes at 4
jobs beside the repair round. DRC, power, IR and the bench groups were not
run on this database, which the repair rounds replace.

Repair round 1
--------------

Round 1 started again from the finished database (``make repair
FLOW_CORES=12``, 03:05), since the first attempt had been stopped in its
detailed route. Its repair took 35 minutes and gave far less than run J's
round 1:

.. code-block:: text

   rebuffer chains before repair: 73 cells removed (runs 3 or more deep), 7 nets joined
   repair_design: 2,937 slew, 33 fanout, 11 capacitance pins; 3,595 buffers in 2,353 nets, 1,837 resized
   setup (round's view): -1.178 ns before, -1.764 ns after (480 endpoints; 231 buffers, 310 resized)
   hold: 433 endpoints, 205 buffers
   10,851 nets changed
   after repair round 1, before routing (extracted, placement estimates on changed nets)
   core_clk           -1.514     -241.203       415          0.050
   path delay          0.416        0.000         0              -

Run J's round 1 reached +0.028 ns at the same point. Run K's worst path
runs from the merge's ``resync`` register through 30 buffers of a long,
high-fanout net to ``u_playout.ev_slot_error``. That logic is the same
as in run J, so the distance between merge and playout, not the RTL
change, is what the round cannot repair. Setup repair leaves runs of up
to 41 rebuffer cells below ``rebuffer22523``.

The round's detailed route converges slowly:

.. code-block:: text

   violations after each pass   106,025  24,829  23,049  4,990  2,173  1,533  1,280  1,196  1,136  906
   elapsed minutes per pass          27      15      13     35     18     17     20      9     29   55

From the fourth pass on, one router worker runs on alone for most of each
pass while the machine is otherwise idle. The finished database shows
where. Its route left 4 violations, all Metal5 shorts between signal nets
at x 3,109 to 3,168 um, y 779 to 781 um, over the SDI FIFO macro (x 2,989
to 3,209 um, y 697 to 1,382 um, turned R90). The global router's
congestion reports, written every fifth of its overflow passes, put 87 of
520 marks at the fifth pass, 70 of 185 at the tenth and 28 of 56 at the
fifteenth, its last, in the 200 um square at x 3,000 um, y 600 um, with
most of the rest in the squares beside it. It ended with no overflow by
filling that spot to capacity.
That is the corner where the east strip's lower logic meets the FIFO's
bottom edge and bank 8's top corner. Above the FIFO only Metal5 is free,
so the nets from that logic to the rest of the block cross the FIFO on
Metal5, which runs across it.

The turned SRAM grid (``pdn.tcl``) crosses the FIFO's Metal4 bars with
TopMetal1 straps through stacked vias, and each via has a Metal5 pad. A
script on the finished database (odb, every special-net Metal5 shape inside
the FIFO) finds 1,296 pads in 80 bands 4.04 um high, one every 8.84 um, so
300 of the FIFO's 685 um are closed to a Metal5 wire that crosses the whole
macro, which meets a pad every 25.2 um. Only the 4.8 um gaps between the
bands, about 11 tracks each, carry such wires. The 4 shorts lie in the gap
from y 777.8 to 782.6 um, and a picture of Metal5 alone shows the crossing
wires packed into the gaps, with jogs where they meet. The global router
sees full Metal5 capacity wherever a gcell falls between two straps. The
pin edge keepout (``pin_edge_keepout.tcl``) covers only the 2048x64 banks.
Run J, on the same floorplan, routed its base in seven passes and round 1
in 15 passes and 80 minutes. Run K's base needed 16 passes, since more of
its nets cross the FIFO's lower part.

The round was stopped in its eleventh pass (906 violations after the
tenth, four hours into the route), since it could not end within the
working session and its machine time was needed for the next run. A
round's route stops after its fifteenth pass at the latest
(``IPRX_DETAILED_ROUTE_ITERATIONS``), writes
``6_eco_repair_1_routed.odb``, and then places the diodes in a session of
its own. A stopped round starts again from its repair, so at this pace
round 1 takes longer than a working session.

Global route over the turned SRAMs
----------------------------------

The routers now see the bands. Before global routing, a Metal5
obstruction is laid across each turned SRAM over each band of pads,
measured on the database (``turned_sram_metal5.tcl``, ``IPRX_TURNED_METAL5
= 1``). A routed database gets none.

.. code-block:: text

   turned sram metal5: u_merge.u_tables.u_descriptor.u_macro, 72 bands, 187 of 417 um closed
   turned sram metal5: u_merge.u_tables.u_log.u_macro, 72 bands, 187 of 417 um closed
   turned sram metal5: u_merge.u_tables.u_map.u_macro, 40 bands, 104 of 237 um closed
   turned sram metal5: u_sdi_fifo.u_sram.u_macro, 80 bands, 300 of 685 um closed

The global router's Metal5 resource falls from 1,691,028 to 1,660,776,
which is the tracks that the bands close. A first try cut the capacity
with ``set_global_routing_region_adjustment`` over each turned SRAM. It
raised the derated Metal5 resource to 2,777,157 (a reduction of -64% in
the router's own table), so it was dropped.

Both settings were tried on run K's tree database with the congestion
script's five-iteration global route (``congestion.tcl``), and the Metal5
usage map was read over the turned SRAMs:

.. list-table::
   :header-rows: 1

   * - Metal5 routing cells
     - run K's setting: mean, over 80%, over 100%
     - obstructions: mean, over 80%, over 100%
   * - SDI FIFO (2,945 cells)
     - 41.9%, 340, 1
     - 73.0%, 1,296, 2
   * - its lowest 150 um (651 cells)
     - 49.0%, 86, 1
     - 78.4%, 350, 2
   * - arrival log (912 cells)
     - 35.6%, 84, 0
     - 72.2%, 352, 0
   * - descriptor table (969 cells)
     - 33.9%, 94, 0
     - 67.9%, 352, 0

With full capacity the global router saw the FIFO at under half its use,
where the detailed router found the gaps full. The next run starts from
run K's tree database (``4_cts.odb``) with the obstructions, in its own
work folder (``build/flow_l``). Its global route has to end with no
overflow before detailed routing starts. The long ``resync`` net is to be
looked at before the rounds.

Run L: the obstructions on run K's tree
---------------------------------------

Run L starts from a copy of run K's databases up to the tree
(``build/flow_l``, since renamed ``build/flow``, with run K's folder
renamed ``build/flow_k``) and routes them with the obstructions (ORFS
``do-5_1_grt`` at 8 threads, then ``make finish
FLOW_WORK=build/flow_l FLOW_CORES=12``):

.. code-block:: text

   global route: Metal5 resource 1,660,776 (run K 1,691,028); overflow 0 (run K 0)
   congestion marks at overflow passes 5, 15, 25:  530, 45, 2   (run K at 5, 10, 15: 520, 185, 56)
   route time 686 s (run K 439 s); Metal5 demand 20.2% of its resource
   repair after global route, setup: +0.001 ns (run K +0.004 ns)
   repair after global route, hold: 677 endpoints from -1.306 ns, ends at -0.483 ns on
     u_playout.read_line_stamp[4]/SCD (RSZ-0064), 21 minutes (run K: 568 from -0.744 ns to +0.050 ns)

The global route needed more overflow passes, and its last two marks
are still in the square at x 3,000 um, y 600 um.

The hold miss after the repair lies in the capture clock. Both global
route databases were loaded with both corners and global-route
parasitics, and the path to ``u_playout.read_line_stamp[4]/SCD`` was
reported at the fast corner (a scan path from
``u_store.u_write_fifo.g_entry[2].value[28]``, three hold cells on it):

.. code-block:: text

   capture clock at the flop, fast corner        run K 2.294 ns   run L 2.951 ns
   clkbuf_3_4_0 (y 1,416 um) to clkbuf_4_8_0      0.565 ns         0.993 ns   (net clknet_3_4_0_core_clk_regs)
   clkbuf_7_66 (y 680 um) to clkbuf_leaf_336      0.444 ns         0.665 ns   (net clknet_7_66__leaf_core_clk_regs)
   guides of clknet_3_4_0 by layer (um)         Metal5 1,591      Metal2 922, Metal3 1,188, Metal5 814
   slack                                          +0.109 ns        -0.479 ns

The register tree takes this branch from y 1,416 um down to y 678 um at
x 2,975 um and back up to the flop at y 1,514 um: about 1.5 mm of clock
wire over the FIFO's column. With the FIFO's Metal5 bands closed, the
global router moved these two nets to Metal2 and Metal3, and their wire
delay grew by 0.65 ns. The capture clock is then late and the hold
repair runs out of slack on the scan input. The cause is the tree's
branch points away from their loads (the open clock tree item); the
obstructions only make the detour dearer. The repair rounds on the
extracted database repair hold again.

Run L's detailed route was stopped in its second pass once, and then ran
again from the global route database (``make finish FLOW_CORES=12`` with
run L's folder as ``build/flow``, 09:51 to 11:28):

.. code-block:: text

   detailed route, violations after each pass
   run L  61,730  22,189  21,001  1,115  181  119  71  71  0
   run K  61,604  22,114  21,547  1,189  213   68  62  62  27  27  15  8  8  4  4
   run L: 1 h 37 min with pin access, 771% of a core on 12 threads; run K 1 h 25 min, 4 left

The obstructions cured the stall: the route ends clean after nine
passes. After the fifth pass the 119 violations lay in two places:
Metal2 shorts at x 3,200 um, y 700 um (44, beside the FIFO's lower
corner) and Metal2 to Metal5 at x 2,100 to 2,200 um, y 1,300 to
1,400 um (70, at bank 5's data pins). The seventh pass again ran on one
worker for about ten minutes. The flow's final report reads
core_clk -2.48 ns (TNS -161.1 ns) before repair.

Run L, repair round 1
---------------------

``make repair FLOW_CORES=12`` started at 11:36 on run L's finished
database. The round's own view (slow corner, extracted parasitics scaled
as sign-off's, ``6_eco_repair_1_before.rpt`` and ``_after.rpt``):

.. code-block:: text

   group            WNS (ns)     TNS (ns)   failing  hold WNS (ns)
   before repair round 1
   core_clk           -3.561     -596.052       947         -0.125
   path delay         -0.367       -2.722        12              -
   after repair round 1, before routing
   core_clk           -1.807     -271.974       327          0.050
   path delay          0.083        0.000         0              -

   rebuffer runs before repair: 232 cells, deepest 24; 50 cells of runs 3 deep or more removed
   slew and capacitance repair: 2,959 slew, 36 fanout, 10 capacitance violations; 3,644 buffers, 1,838 resized
   setup repair: 477 buffers, 509 resized, 104 pin swaps; 301 hold endpoints, 86 hold buffers
   rebuffer runs after setup repair: 659 cells, runs of 41 (2), 49 (2) and 34, 27, 26, 20, 17, 15, 13 deep
   legalization after repair: 6,549 cells moved, furthest 561.6 um (rebuffer22526, sg13g2_buf_16)
   nets changed and routed again: 11,099

The worst path after the repair runs from ``u_merge.loop_seq[4]`` to
``u_merge.ev_header_error``. Its launch clock arrives at 4.482 ns and its
capture clock at 3.084 ns, so 1.4 ns of the period goes to the register
tree's skew, and 1.4 ns more to a run of 15 ``sg13g2_buf_1`` rebuffer cells
that this round's setup repair strung in series on the path. The next
round takes such runs out before it repairs; they cannot come out inside
the round's incremental global route (GRT-0703, run J's studies b and c).

The round's detailed route (12 threads) converged slowly again:

.. code-block:: text

   round 1 detailed route, violations after each pass
   run L  108,050  26,093  24,078  6,004  3,245  2,579   (stopped in pass 7, 14:13)
   run K  106,025  ...  1,136 after pass 9, 906 after pass 10 (stopped)
   run J   91,753  21,929  20,099  3,271  1,603  1,148  819  601  524  389  201  183  65  36  33 (80 minutes)

From the fourth pass on, each pass ran about 20 minutes, most of it on one
worker (about 110% of a core on 12 threads). The base route of run L had
converged with the same obstructions in its database (the round's global
route reads them too: 273 Metal5 obstructions in the finished database),
so the turned SRAMs' pads are not the whole cause of the round's slow
route. Where the round's markers lie was not seen: the round wrote no
report between passes. It does now (``-drc_report_iter_step 1`` in
``eco_repair.tcl``). The round was stopped with the work, 2 h 37 min in,
since it could not end within the session; it has no result, and the next
``make repair`` starts round 1 again from its repair.

Round 1 then ran again with the marker reports (14:22): its repair gave
the same view to the last digit (-1.807 ns, 11,099 nets changed) and its
route the same 108,050 and 26,093 violations after the first two passes,
so the round repeats exactly at 12 threads. The markers after the second
pass (14,504 in the report) lie in two places: the east strip beside the
FIFO's lower corner (x 3,200 to 3,400 um, y 600 to 1,000 um: 2,127) and
channel A along the banks' pin edges (y 1,400 to 1,600 um, x 800 to
2,400 um: about 4,300); 67% are on Metal2, 20% on Metal3. The base
route's last markers lay in the same two places. This run was stopped in
its third pass to end the session.

Sign-off on run L's base
------------------------

A copy of run L's finished database before repair (``build/flow_l0``)
was judged whole while the round ran (``signoff run signoff/iprx.toml -D
work=build/flow_l0 -j 6 --out build/signoff/iprx_l0``):

.. code-block:: text

   PASS  routing, grid, placement, structure, macros, size, design, lock, equiv, crossings (7 of 7),
         parasitics, corners, exceptions, constrained, sdc, bench, coverage (3 of 3), power, ir (2 of 2)
   FAIL  slack        setup func -3.561 ns at slow (956 endpoints; u_recovery.u_scheduler.visit_q[1]
                      to entry_snbase_q[3]); shift -0.367 ns (12, core_rst_n to a clock gate enable);
                      hold -0.228 ns at slow (30), -0.125 ns at fast (79)
   FAIL  electrical   slew 89 pins at slow (worst 3.384 ns), capacitance 65 pins at slow
                      (worst 415.9 fF on bank 0's dout[56] register)
   FAIL  clocks       clock-pin slew 966.79 ps at typical on 24 pins (bank 2's read_done)
   OPEN  antenna      170 nets (worst ratio 498.04)
   PASS  lvs 13 of 13, gatesim 24 of 24, rtl 6 of 6, mutants 2 of 2, drc 3 of 3 (5,480 s; the kit's deck,
         density not checked), goals; power 65.507 mW
   OPEN  record (runs/signoff.csv holds run 2's figures)
   SIGNOFF FAIL iprx (not signed off): 25 passed; failed: slack, clocks, electrical; open: antenna, record;
   not applicable: frozen, rebuilt, levels, faults

Routing passes: run L's base is the first routed database of the current
RTL without a router violation (run K's had 4 Metal5 shorts over the
FIFO). The misses are those that the repair rounds are for.

Our own checks on the same database: ``make -o repair final-check``
passes (utilization 50.3%, aspect 1.533; 8 chains hold all 10,317 scan
registers); ``make scan-shift`` passes 8 of 8 chains; ``make -o repair
clock-check-final`` fails on skew at slow, core_clk 1.614 ns (2.981 to
4.595 ns; the latest register is ``u_playout.read_line_stamp[3]`` on the
branch above) and sdi_clk 0.850 ns, against our bound of 0.5 ns (ring_clk
0.403 ns passes).

ECO patches on run K's netlists
-------------------------------

ECO 1 was first tried on a copy of run K's finished database
(``make -o eco1-synth eco1 FLOW_WORK=build/flow_k0
ECO1_WORK=build/eco1_k0 ECO_CORES=6``), because the ECO netlists had
never met this base. The patch script stopped at once:

.. code-block:: text

   eco_patch: 1 registers of the base are not in the ECO netlist, first _87816_
   eco_patch: _87068_/Q has no equal net in the start database

Synthesis merges ``u_sdi_fifo.rd_ptr[8]`` with the top bit of the Gray
pointer, and the merged register gets a number, not a name. The base
numbers it ``_87816_``, ECO 1 ``_87068_``, which in the base is a
``nand3``. In ECO 2's netlist ``rd_ptr[8]`` keeps its name and
``rd_ptr[3]`` is numbered. Both scripts now give each register the name
of the start database's register that drives the same named net (commits
4bbb63c and 0438e9d). The pre-route check had failed the same way (2 end
points missing, 9 differing) and passes now. ``make eco-check-fail`` still
fails on a patch that lacks its first connection.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ECO 1 patch on the finished database
     - 4 cells added, 1 removed, 4 new nets; check passes on 2,048 patterns
   * - ECO 1 route (4 passes after the patch)
     - 49, 27, 22, 4 violations (the base's 4 are left)
   * - ECO 1 repair round
     - the unrepaired base's hold misses (402 endpoints) took about 300 hold buffers, so the own count failed: 317 added and moved against 300
   * - ECO 2 patch on ECO 1's routed database (patch and check only)
     - 171 cells added (28 registers), 0 removed; check passes on 2,048 patterns

Run J's ECO 2 patch had 162 cells with 28 flops. These are trials on an
unrepaired base. The ECO revisions are built again on the repaired one.

Repair round 1 with the whole block routed again
------------------------------------------------

Repair studies on run L's finished database (``make repair-study
FLOW_CORES=4``, one folder each under ``build/``) show where the round's
11,099 changed nets come from. Each row is the round's view before
routing:

.. code-block:: text

   setting                                       nets changed   setup (ns)   TNS (ns)   failing
   slew bound 1.0 ns (the round as run)              11,099       -1.807      -272.0      327
   slew bound 1.5 ns                                  5,194       -2.863      -823.0      651
   no slew bound                                      1,909       -2.909      -898.3      910
   no slew bound, setup repair without buffering      2,827       -3.235      -755.4      426

The slew bound is what repairs setup, so it stays. The round's
detailed router now routes every net again from its global route guide,
as the flow's route does, instead of threading the changed nets through
the kept wires (``IPRX_REPAIR_REROUTE_ROUNDS = 1``, commit 21b439b).
Every routed net of the finished database carries a guide. The round ran
with ``make repair FLOW_CORES=12 IPRX_REPAIR_ROUNDS=1`` from 16:23. Its
repair gave the same view as before to the last digit (a study at 3
threads gave it too), and 64,013 nets lost their wires:

.. code-block:: text

   round 1 detailed route, violations after each pass
   whole block again   85,983  38,558  37,389  5,529  2,606  2,180  1,778  1,570  1,401  1,272  678
   changed nets only  108,050  26,093  24,078  6,004  3,245  2,579
   flow's route        61,730  22,189  21,001  1,115    181    119     71     71      0

The passes took 20 to 30 minutes each at first, then 10 to 20, and passes
9 and 10 took 49 and 39 minutes. Routing the whole block again does not
converge faster than the incremental route. After pass 10, 604 of the 678
markers lay in the spot below. The round was stopped in pass 11, 4 h 48
min in, to end the session; its checkpoint is written only after the
last pass, so it has no result.

From the sixth to the ninth pass, 1,143 to 1,430 markers lay in one spot, x 3,150
to 3,300 um, y 600 to 800 um. Two 50 um squares there held 735 and 406
of them after pass 6 and 740 and 404 after pass 8. This is the
FIFO's lower right corner: the FIFO (R90, x 2,988 to 3,208 um, y 696 to
1,382 um) has its pins on that edge, and the east strip lies beside it.
After pass 8 the markers in those two squares were shorts (880) and
spacing (261) on Metal2 (708), Metal3,
Metal4 and Metal5, spread over many nets (the FIFO's ``rd_data[0]`` among
them), so the corner is crowded. It is not one blocked pin.

The round raises the density there. The cell area of kept and new cells
(fill excluded) in squares around the corner, before and after the
round's repair (``build/study_s0/repaired.odb``, the round's database
before routing, written by a study with ``IPRX_REPAIR_STUDY_DB``):

.. code-block:: text

   square (um)                        finished database   after repair   with density cap 55%
   x 3,200-3,300, y 650-800               57.1%               67.7%            62.5%
   east strip x 3,210-3,395, y 600-1,000  52.1%               59.6%            59.4%
   channel A x 1,900-2,000, y 1,400-1,500 48.9%               56.5%            58.0%

Most of the new cells in the corner are buffers of long wires
(``wire*``: 38 before, 93 after). The legalizer moves the round's new
cells up to 560 um. The round now lists the free cells that stood over a
macro before legalization (a study at 3 threads, ``build/study_s0b``):
719 of the 6,549 did, mostly over the banks (bank 3: 138, bank 8: 115,
bank 5: 106; mean moves of 125 to 205 um, the longest 561.6 um from bank
8), and 33 over the FIFO (mean 81.9 um, longest 232.1 um). So the
furthest moves are buffers that the repair put over the SRAMs, but the
FIFO's own 33 explain only part of the corner's 55 extra wire buffers;
the rest come from nets that pass the corner.

The base route converged with its last markers in the same corner, and
there the round adds ten points of cell area. A density cap for the
round's legalizer is now an option (``IPRX_REPAIR_DENSITY_CAP``, percent
of a 50 um square's free area that the kept cells fill; off by default).
While it runs, hard placement blockages close such squares to new and
resized cells. Studies with the same repair:

.. code-block:: text

   cap 55%   531 squares closed; corner 67.7% -> 62.5%; setup view -1.807 ns (unchanged);
             furthest move 739 um
   cap 50%   608 squares closed; the legalizer failed (DPL-0036)
   cap 45%   683 squares closed; the legalizer failed (DPL-0036)

At 50% and 45% the legalizer left cells unplaced and stopped; which
cells and why was not analysed. The cap has not been tried with a
detailed route. The corner calls for a
lower density there in the base's placement too. That needs a new run
from placement, as the register tree's skew does.
