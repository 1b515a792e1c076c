Run J: the flow rebuilt, and a repair round that bounds slew and removes rebuffer runs
====================================================================================

The machine that held run I had been replaced and ``build/`` was empty. Run
J is ``make place FLOW_CORES=10`` and ``make finish FLOW_CORES=14`` from an
empty ``build/`` (80 minutes), then the repair stage. Up to the routed
database it repeats run I exactly at the same thread counts: the same
placement and tree figures, and the same seven detailed-route passes.

.. code-block:: text

   after the clock tree and repair (placement parasitics, slow corner)
   core_clk           -1.165      -57.443       179          0.050
   detailed route, violations after each pass
   56,779  20,877  20,048  843  108  71  0
   on the routed database, before repair round 1 (extracted parasitics)
   core_clk           -3.152    -1236.130      1384         -0.063
   path delay         -0.199       -1.212         8              -

Studies of the repair round
---------------------------

``make repair-study`` (new, ``flow/flow.mk``) runs one repair round on a
copy of the routed database and stops after the repair, before routing
(``IPRX_REPAIR_STUDY=1``), in about eight minutes at 5 threads. Three ran
side by side at a time. The figures are the round's own view: extracted
parasitics, with calibrated placement estimates on the nets that it
changed.

.. list-table:: repair round 1 on run J's routed database, before routing, slow corner
   :header-rows: 1

   * - study
     - settings
     - core_clk WNS (ns)
     - TNS (ns)
     - failing
     - design repair buffers
     - setup buffers
     - nets changed
   * - a
     - as at commit 22d92af
     - -1.377
     - -34.7
     - 154
     - 344
     - 129
     - 1,929
   * - b, c
     - rebuffer runs removed inside the incremental global route
     - stopped with GRT-0703
     -
     -
     -
     -
     -
   * - d
     - slew bound 0.8 ns
     - -0.186
     - -4.5
     - 55
     - 5,137
     - 77
     - 13,670
   * - e
     - slew bound 0.5 ns
     - -0.658
     - -101.8
     - 320
     - 11,939
     - 274
     - 26,968
   * - f
     - slew bound 0.3 ns
     - legalization failed (DPL-0036), 28,058 buffers
     -
     -
     -
     -
     -
   * - g
     - slew bound 1.2 ns
     - -0.059
     - -0.09
     - 3
     - 2,115
     - 131
     - 7,434
   * - h
     - slew bound 1.6 ns
     - -0.257
     - -11.1
     - 96
     - 906
     - 282
     - 4,398
   * - i
     - 1.2 ns, rebuffer runs 3 deep or more removed first
     - -0.058
     - -0.08
     - 3
     - 2,119
     - 216
     - 7,550
   * - j
     - as i, setup repair without buffering
     - -1.140
     - -165.5
     - 314
     - 2,119
     - 0
     - 7,449
   * - k
     - 1.0 ns, rebuffer runs 3 deep or more removed first
     - +0.028
     - 0
     - 0
     - 3,224
     - 40
     - 9,761

Hold after the round was +0.050 ns at fast in every study but e (+0.025).

What study a showed. Its worst path is the merge loop (``u_merge.loop_seq[11]``
to ``u_merge.ev_fec_dropped``), and 4.2 ns of it are three single-drive gates
on long nets: an ``sg13g2_o21ai_1`` on 129 fF (1.25 ns of slew, 1.00 ns of
delay), an ``sg13g2_nor4_2`` on 86 fF (1.27 ns, 1.50 ns) and an
``sg13g2_nand3_1`` on 103 fF (1.49 ns, 1.76 ns). Liberty allows these slews,
so the repair of slew and capacitance leaves them, and setup repair, which
buffers a net to isolate some of its loads, did not buffer these one-load
nets. The round now bounds the slew of every net for its own repair
(``IPRX_REPAIR_MAX_SLEW``, ``set_max_transition`` in the round's session
only; the design's constraints and sign-off's limits are unchanged), and
the resizer's slew repair then buffers or sizes them. With the slew margin
of 20%, a bound of 1.0 ns repairs above 0.8 ns.

What study d showed. With the bound, the worst path ran through
``rebuffer13308`` to ``rebuffer13279``, seven ``sg13g2_buf_1`` in a row,
each driving only the next (0.72 ns), which the placement repair had
strung. Such runs are now removed at the start of each round
(``flow/scripts/rebuffer_chains.tcl``, ``IPRX_REBUFFER_CHAIN_MIN``): every
cell of a tree of rebuffer cells at least three deep. Removing them under
the incremental global route stopped the router (GRT-0703, studies b and c:
the router merges the two nets' routes at the removed buffer's pin and
finds no segment there), so they come out before it starts. The nets that
the removal joins are then disconnected and connected again at one pin so
that the incremental route takes them up, their sections are dropped from
the extracted parasitics that the round reads
(``flow/scripts/spef_drop_nets.py``), so they are timed on placement
estimates, and they are routed again. In study i the script stopped on the
first try because the parasitics file escapes the dots and brackets of
names (``u_merge\.loop_seq\[1\]``) and the list did not: the drop script
fails when a listed net is not found, and it did.

Study j shows that setup repair needs its buffers (-1.140 ns without
them). Studies g and i strung new rebuffer runs 31 and 34 deep; study k,
with the lower bound, needed 40 setup buffers, and its deepest new run is
seven cells. Study k is the round as committed (commit d64c5e2), and
``make repair`` now runs with a bound of 1.0 ns and removes runs three
deep or more.

The same commit stops the clock-pin slew split from splitting a net that
an earlier round's split buffer drives (run I's round 3 did, which raised
sdi_clk's skew to 0.511 ns and left two pins at 150.54 ps).

Repair round 1
--------------

``make repair IPRX_REPAIR_ROUNDS=1 FLOW_CORES=14`` (repair script of commit
d64c5e2, the settings of study k) repeated study k's repair exactly at 14
threads:

.. code-block:: text

   rebuffer chains before repair: 250 rebuffer cells; runs of two or more by depth (depth, runs): 2 39 3 3 4 1 7 1 11 1 17 1 22 1
   rebuffer chains before repair: removed 70 cells of runs 3 or more deep; 8 nets joined
   eco repair: clock-pin slew over 0.160 ns at 40 sinks (worst 0.420 ns) on 27 nets, one buffer each
   eco repair: slew bounded at 1.0 ns for this round's repair
   repair_design: 2,800 slew, 36 fanout, 24 capacitance pins; 3,224 buffers in 2,152 nets, 1,872 resized
   setup: 644 endpoints; 40 buffers, 114 resized, 26 pin swaps
   rebuffer chains after setup repair: 220 rebuffer cells; runs of two or more by depth (depth, runs): 2 45 4 1 7 1
   hold: 176 buffers
   after repair round 1, before routing (extracted, placement estimates on changed nets)
   core_clk            0.028        0.000         0          0.050
   path delay          0.275        0.000         0              -
   9,761 nets changed; legalization moved new cells up to 523 um (wire20302)
   detailed route   91,753 21,929 20,099 3,271 1,603 1,148 819 601 524 389 201 183 65 36 33
                    (15 passes, 80 minutes at 14 threads; 33 violations left at two spots,
                    beside bank 5 at (2,182, 1,383) um and at (1,355, 1,420) um; the thirteenth
                    pass ran 25 minutes on one thread)
   antenna session  257 nets, 513 diodes, 0 cells moved; route 6,540 527 417 92 65 65 4 4 2 2 2 0
                    (24 minutes); 19 antenna nets left
   2 hours for the round, 22:25 to 00:24

The antenna session's route also cleared the 33 violations that the first
route had left. The flow's final report (extracted parasitics, unscaled)
gives setup -0.03 ns (TNS -0.03 ns) at slow, on bank 5's ``pin_row[6]``,
and hold -0.05 ns at slow on ``u_merge.u_fec_table.accepted[17]``, whose
clock comes through one of the round's clock-pin slew buffers
(``clkslew_1_10``).

Sign-off on run J after round 1, in part
----------------------------------------

Sign-off's functional checks (``signoff run signoff/iprx.toml -j 12 --only
lock,design,bench,coverage,mutants,size --out build/signoff/iprx_j_function``)
ran while the round routed: 6 of 6 pass (bench 17 of 17, coverage 3 of 3,
mutants 2 of 2 with survivors 6, 16 and 111 as before).

The layout and timing checks on the round's database (``signoff run
signoff/iprx.toml -j 10 --only gatesim,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals,record
--out build/signoff/iprx_j``, pending rows of commit 22d92af) and DRC on
its own (``--only drc --out build/signoff/iprx_j_drc``):

.. code-block:: text

   fail setup/func/slow: -0.82069 ns, u_store.g_path[1].u_fifo.head_valid to u_store.g_bank[5].u_bank.pin_row[6]; 19 of 23,465 endpoints, 3.804 ns
   fail hold/func/slow: -0.095036 ns, u_merge.u_fec_table.g_entry[12].snbase[4] to u_merge.u_fec_table.accepted[17]/SCD; 3 endpoints
   fail hold/func/fast: -0.017263 ns, u_store.u_write_fifo.g_entry[2].value[50] to u_playout.read_line_stamp[4]/SCD; 2 endpoints
   (shift mode: the same hold misses; its setup is met, so its pending row failed as stale)
   fail pending slew/*: nothing fails under the clock-pin slew row (clock-pin slew met)
   open antenna: 19 nets (worst u_merge.skew_stage_valid[1], ratio 543.08)
   PASS electrical 19 of 19, routing 6 of 6, gatesim 24 of 24, equiv 6 of 6, power 5 of 5, ir 2 of 2,
        crossings 7 of 7, grid, placement, macros, parasitics, corners, sdc, constrained, exceptions, structure
   PASS lvs 13 of 13, rtl 6 of 6; power 67.157 mW at typical on the workload
   error goals: the three bench figures were not measured in this run (bench ran in the functional run)
   open record: run 2's figures, as before
   SIGNOFF FAIL iprx (not signed off): 18 passed; failed: slack, clocks, goals; open: antenna, record
   PASS drc 3 of 3 (run on its own, 2,737 s; the kit's deck; density not checked)

The worst setup path runs through twelve fanout buffers of one and two
drives (``fanout10179`` to ``fanout4404``) on 64 to 214 fF, 0.5 to 0.86 ns
each, to a bank 5 pin register beside the spot where the round's first
route had left violations. The round's own view had it within +0.028 ns,
and the flow's final report, on the same extraction without sign-off's
1.12 capacitance factor at slow, -0.03 ns. Why the path is 0.8 ns slower
at sign-off than in the round's view has not been analysed in full; the
nets of the path carry 5 to 11% more extracted capacitance after the round
than before it (for example ``net7254`` of ``fanout7256``, 0.154 to
0.168 pF unscaled), and one of them gained a long-wire buffer
(``wire19562``).

The hold misses are new: run I after three rounds met hold. The slow one
is captured behind ``clkslew_1_10``, a clock-pin slew buffer of this round,
which delays the capture clock by 0.24 ns.

With the pending rows of this record's commit (the shift setup and
clock-pin slew rows removed, a hold row added, the antenna and func setup
rows updated), ``--only slack,clocks,antenna --out
build/signoff/iprx_j_pending`` gives slack and antenna open, not failed.

Own checks on the same database: ``make -o repair final-check`` passes
(utilization 52.3% of the core less macros, aspect 1.533, 8 chains hold
all 10,287 scan registers); ``make scan-shift`` passes 8 of 8; ``make -o
repair clock-check-final`` fails on core_clk skew only, 1.318 ns (sdi_clk
0.258 ns, ring_clk 0.192 ns).

What a second round would do
----------------------------

``make repair-study STUDY_ROUND=2`` on run J after round 1 (repair script
of this record's commit, 5 threads). Its view before repair equals
sign-off's setup figure to the picosecond (-0.821 ns, -3.804 ns, 19
endpoints), so the round starts from what sign-off sees:

.. code-block:: text

   rebuffer chains before repair: 220 rebuffer cells; runs of two or more by depth (depth, runs): 2 45 4 1 7 1
   rebuffer chains before repair: removed 11 cells of runs 3 or more deep; 2 nets joined
   eco repair: clock-pin slew over 0.160 ns at 0 sinks
   repair_design: 122 buffers in 99 nets; setup: 12 buffers; hold: 33 buffers
   after repair round 2, before routing   core_clk -0.232 ns, -0.431 ns, 5 endpoints; hold +0.051 ns
   792 nets changed

The five endpoints left in that view are ``u_clock_recovery.delta_stamp``
bits 27 to 31 (worst -0.232 ns), from the configuration register
``u_registers.cfg_cr_path`` through the subtraction's ripple carry, about
forty nand2 and nand3 cells (about 5 ns at slow; the same chain was second
worst in study a, -1.204 ns). Setup repair sizes and buffers; it does not
restructure a carry chain.

Round 2 ran later on the same database; it is recorded below.

Repair rounds 2 and 3
---------------------

``make repair IPRX_REPAIR_ROUNDS=2 FLOW_CORES=14`` and then ``make repair
IPRX_REPAIR_ROUNDS=3 FLOW_CORES=9``, both with the repair script of commit
d64c5e2 (the base's round has not changed since). Round 2 repeated the
study above exactly.

.. code-block:: text

   round 2  rebuffer runs removed: 11 cells, 2 nets joined; clock-pin slew split: 0 sinks
            repair_design: 188 slew and 30 fanout pins; 122 buffers in 99 nets, 139 resized
            setup: 11 buffers removed, 12 inserted, 43 resized, 6 pin swaps; hold: 33 buffers
            after repair, before routing   core_clk -0.219 ns (8 endpoints); hold +0.051 ns
            792 nets changed
            detailed route 12,359 2,222 1,939 590 409 248 202 158 127 124 57 34 34 1 1
            antenna session 26 violations, 40 diodes; route 675 49 34 1 1 0
            73 minutes, 01:53 to 03:06 (5 of them the finish stage's GDS merge, run again)
   round 3  view of round 2's database (sign-off's parasitics)   core_clk -0.229 ns (2 endpoints); hold -0.037 ns
            rebuffer runs removed: 4 cells, 1 net joined
            repair_design: 13 slew, 2 fanout, 1 capacitance pins; 9 buffers, 9 resized
            setup: 4 buffers removed, 60 inserted, 14 resized, 4 pin swaps; hold: 4 buffers
            rebuffer chains after setup repair: runs of 31 and 19 cells
            after repair, before routing   core_clk -0.011 ns (1 endpoint); hold +0.050 ns
            153 nets changed
            detailed route 1,399 200 183 11 11 0
            antenna session 6 violations, 9 diodes; route 220 22 15 0
            28 minutes, 03:22 to 03:50

Round 2's worst path in its view is the clock recovery subtraction
(``cfg_cr_path`` to ``delta_stamp[31]``, -0.219 ns). Once routed, bank 5's
``pin_row[6]`` path from ``u_store.g_path[1].u_fifo.head_valid`` is the
worst again (-0.229 ns), through single-drive fanout buffers
(``fanout6429``, ``fanout4407``) on 64 to 168 fF. Round 3's setup repair
mended it in the view, but its buffering of the subtraction's long select
net left two runs of 31 and 19 rebuffer cells in series.

Sign-off on run J after round 3
-------------------------------

One whole run, ``signoff run signoff/iprx.toml -j 12 --out
build/signoff/iprx`` (54 minutes, pending rows of commit 5bc39fc, whose
text is still round 1's):

.. code-block:: text

   OPEN  slack     setup/func/slow -0.10411 ns, u_registers.cfg_cr_path to u_clock_recovery.delta_stamp[10], 1 of 23,465 endpoints
                   hold/func/fast and hold/shift/fast -0.0347 ns, u_merge.u_tables.map_ret_hit[0] to
                   u_recovery.g_context[0].u_context.aborted_q, 1 endpoint; 36 of 39 items pass (shift setup met)
   OPEN  antenna   1 net: net3926 on Metal2 at u_store.g_bank[8].u_bank.pin_data[54] (ratio 289.58, at most 200)
   OPEN  record    runs/signoff.csv holds run 2's figures
   PASS  drc 3 of 3 (3,249 s; density not checked), lvs 13 of 13, routing 6 of 6, electrical 19 of 19,
         clocks 22 of 22, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, power 5 of 5 (67.207 mW),
         ir 2 of 2 (VDD worst 3.49 mV, 0.29%), mutants 2 of 2, bench 17 of 17, coverage 3 of 3,
         crossings, macros, grid, placement, structure, parasitics, corners, sdc, constrained,
         exceptions, goals, lock, design, size
   SIGNOFF OPEN iprx (not signed off): 27 passed; open: antenna, slack, record; not applicable: frozen, rebuilt, levels, faults

Nothing failed outside the pending rows. Own checks on the same database:
``make -o repair final-check`` passes (utilization 52.5%, aspect 1.533,
8 chains hold all 10,287 scan registers), ``make scan-shift`` passes 8 of
8, and ``make -o repair clock-check-final`` fails on core_clk skew only,
1.285 ns at slow (sdi_clk and ring_clk pass, ring_clk 0.189 ns).

The setup miss is the subtraction again. ``make repair-study
STUDY_ROUND=4`` on this database shows why it is worse than the round's
view: the study's view, once the two rebuffer runs of round 3 (50 cells)
are taken out and their two nets are timed on estimates, has setup
+0.005 ns, and after its own repair +0.063 ns with hold +0.050 ns, having
changed 15 nets.

Repair round 4
--------------

``make repair IPRX_REPAIR_ROUNDS=4 FLOW_CORES=4`` repeated study 4 exactly:

.. code-block:: text

   rebuffer runs removed: 50 cells (runs of 31 and 19 built by round 3), 2 nets joined
   repair_design: 2 slew and 1 fanout pins; 3 buffers, 2 resized
   setup: 1 resized; hold: 0 cells (from -0.035 ns, reported +0.050 ns)
   after repair, before routing   core_clk +0.063 ns; hold +0.050 ns
   15 nets changed
   detailed route 346 28 24 0
   antenna session 1 diode; route 12 0
   39 minutes at 4 threads, 04:27 to 05:06

Sign-off on run J after round 4
-------------------------------

One whole run, ``signoff run signoff/iprx.toml -j 10 --out
build/signoff/iprx_j4`` (pending rows of commit 5bc39fc):

.. code-block:: text

   FAIL  slack     only the pending row iprx:slack:setup/func/slow_1p08V_125C, under which nothing fails
                   (worst setup +0.059 ns); hold/func/fast and hold/shift/fast -0.0354 ns, 1 endpoint,
                   u_merge.u_tables.map_ret_hit[0] to u_recovery.g_context[0].u_context.aborted_q
   OPEN  antenna   1 net: net3926 on Metal2 at u_store.g_bank[8].u_bank.pin_data[54] (ratio 289.59)
   OPEN  record    runs/signoff.csv holds run 2's figures
   PASS  drc 3 of 3 (3,709 s; density not checked), lvs 13 of 13, routing 6 of 6, electrical 19 of 19,
         clocks 22 of 22, gatesim 24 of 24, equiv 6 of 6, rtl 6 of 6, power 5 of 5 (67.214 mW),
         ir 2 of 2, mutants 2 of 2, bench 17 of 17, coverage 3 of 3, and the rest
   SIGNOFF FAIL iprx (not signed off): 27 passed; failed: slack; open: antenna, record; not applicable: frozen, rebuilt, levels, faults

Setup is met in both modes at every corner; the pending setup row is
stale and is removed. The hold miss is one endpoint at fast, in both
modes:

.. code-block:: text

   u_merge.u_tables.map_ret_hit[0] to u_recovery.g_context[0].u_context.aborted_q/D (fast, func)
   data: Q 0.211, nand2b_1 0.168, a21oi_1 0.074 ns; arrival 1.941 ns
   capture clock 2.105 ns, through max_length14179 (0.100 ns) and wire14178 (0.270 ns)
   slack -0.0354 ns

Round 4's hold repair started from this endpoint at -0.035 ns and ended
at +0.050 ns without a cell, so the repair's own timing of this path
differs from sign-off's after its setup repair; round 3 had put 4 hold
buffers on it and its route undid the gain. Not analysed further.

With the pending rows of this record's commit, ``--only
slack,antenna,record --out build/signoff/iprx_j4_pending`` gives
`SIGNOFF PARTIAL iprx (not signed off): 0 passed;
open: antenna, slack, record`, so every miss of the whole run is a listed
one.

Own checks: ``make -o repair final-check`` passes (52.5%, 1.533), ``make
-o repair scan-shift`` passes 8 of 8, ``make -o repair clock-check-final``
fails on core_clk skew only (1.286 ns; sdi_clk 0.256 ns, ring_clk
0.189 ns).

Views of run J after round 4
----------------------------

``make -o repair views SIGNOFF_OUT=build/signoff/iprx_j4 FLOW_CORES=4``
wrote the hand-off views into ``build/flow/views`` in 11 minutes, each
Liberty corner in a session of its own. Excerpts:

.. code-block:: text

   iprx.lef      SIZE 3405.12 BY 2230.2, 258 pins
   iprx_slow.lib 258 pins, 10 buses, 435 timing arcs; core_clk tree path 3.280 to 4.506 ns
   iprx_typ.lib  the same pins and arcs; core_clk tree path 2.223 to 3.013 ns
   iprx_fast.lib the same pins and arcs; core_clk tree path 1.564 to 2.164 ns
   6_final.gds, 6_final.v, 6_final.spef, 6_final.sdc, 6_finish.rpt, signoff/timing, signoff/ir

ECOs on run J after rounds 3 and 4
----------------------------------

ECO 2 first ran on ECO 1 of run J after round 1, with the patch script of
commit 5bc39fc (``make eco2 ECO_CORES=6``). Its own count
failed: 386 added and moved against the limit of 300.

.. code-block:: text

   patch    266 gates, 28 flops, 5 more; 80 cells removed
   repair   30 fanout, 20 long-wire, 4 rebuffer and 1 hold buffers; 25 diodes; 7 resized
   FAIL  eco_cells: 386 added and moved, limit 300

About 150 of the patch's gates fed only the register read data
(``u_registers.reg_rdata`` bits 8, 11, 12, 13 and 31 among them): the
read address 0x030 is set in about one random pattern of 4,096, so the
patch's single-net fixes were right only on the patterns, z3 refuted them,
and the bits were copied whole from the ECO netlist's restructured read
mux. Commit 95d119b mends such an end point with one proved select gate
(``doc/eco.rst``). On the same start the patch is 162 cells with 28 flops
(ten ``mux2_1`` on the read data bits, on the one 0x030 decode), and the
patch check passes on ECO 1's and ECO 2's patches; ECO 1's patch is
unchanged (4 cells).

ECO 1 on run J after round 3 (``make eco1 ECO_CORES=8``, 44 minutes):
13 of 300 cells (the patch's 4, ``fanout21346``, ``wire21345`` and one
diode added; one gate removed; 6 resized). Its sign-off was stopped once
round 4 met setup; the checks that had run (``equiv``, ``bench``,
``crossings``, ``coverage``, ``electrical``, ``structure``, ``grid``,
``placement``, ``parasitics``, ``corners``) passed, and ``slack`` and
``antenna`` failed on the base's misses.

ECO 2 on that ECO 1 (``make eco2 ECO_CORES=6``, patch script of commit
95d119b, 62 minutes):

.. code-block:: text

   patch    162 cells (28 flops, 10 mux2_1); 0 removed; patch check PASS on 24,237 end points
   route    1,818 917 962 208; 231 nets changed
   before repair  core_clk -4.304 ns (92 endpoints; u_rx_b.wr_mark to u_clock_recovery.silence[0])
   repair   28 buffers in 15 nets, 4 setup buffers, 1 hold buffer, 2 resized; 55 nets changed
   after repair, before routing  core_clk -0.139 ns (1 endpoint)
   route    903 316 298 130 0; antenna session 7 diodes, route 102 9 3 0
   PASS  eco_cells: 203 added and moved, limit 300 (202 added, 1 resized)

Its sign-off in part (``signoff run signoff/iprx_eco2.toml -j 5 -D
base=build/eco1_r3 --only frozen,equiv,rtl,structure,crossings,slack,antenna,electrical,clocks,routing,lvs,parasitics,corners
--out build/signoff/iprx_eco2_j3``, where ``build/eco1_r3`` holds a copy
of ECO 1's database of round 3):

.. code-block:: text

   FAIL  slack     setup/func/slow -0.152 ns, the base's cfg_cr_path to delta_stamp[10] (1 endpoint);
                   hold -0.034 ns at fast, the base's endpoint; shift setup met
   FAIL  antenna   net3926 (ratio 297.77), the base's net
   FAIL  frozen    two except names matched no change (_* and fanout*): the patch now removes and moves no cell
   PASS  equiv 6 of 6, rtl 6 of 6, lvs 13 of 13, routing 6 of 6, clocks 22 of 22, electrical 19 of 19,
         crossings 7 of 7, structure, parasitics, corners
   SIGNOFF FAIL iprx_eco2 (not signed off): 10 passed; failed: frozen, antenna, slack

With the except list of this record's commit (the holdover flops only),
``--only frozen --out build/signoff/iprx_eco2_j3_frozen`` passes 7 of 7. ``scripts/scan_shift.sh`` on its database: 8 of 8 chains pass.

ECO 1 on run J after round 4 (``make eco1 ECO_CORES=6``, 60 minutes,
beside sign-off): 13 of 300 cells again (the patch's 4, ``fanout21351``,
``wire21350`` and one diode; one gate removed; 6 resized). Its sign-off in
part (``signoff run signoff/iprx_eco1.toml -j 6 --only frozen,equiv,rtl,structure,crossings,slack,antenna,electrical,clocks,routing,lvs,gatesim,bench,parasitics,corners
--out build/signoff/iprx_eco1_j4``):

.. code-block:: text

   SIGNOFF FAIL iprx_eco1 (not signed off): 13 passed; failed: antenna, slack
   fail hold/func/fast and hold/shift/fast -0.035 ns, the base's endpoint (aborted_q); setup met
   fail antenna: net3926 (ratio 297.77), the base's net
   PASS frozen 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, lvs 13 of 13, routing 6 of 6,
        clocks 22 of 22, electrical 19 of 19, bench 17 of 17, crossings 7 of 7, structure, parasitics, corners

``scripts/scan_shift.sh`` on its database passes 8 of 8. ECO 2 on it
(``make -o eco2-src eco2 ECO2_WORK=build/eco2_j4 ECO_CORES=8``, 49 minutes):
the same 162-cell patch, repair round view +0.054 ns before routing, and
``PASS  eco_cells: 202 added and moved, limit 300`` (201 added, 5 of
them diodes; one gate resized in place). Its sign-off did not run.

ECO 1 on run J after round 1
----------------------------

``make eco1 ECO_CORES=8`` (repair stage of commit 5bc39fc, whose ECO round
keeps Liberty's slew limits and removes no rebuffer runs) took 37 minutes,
synthesis included. Its route passes 133, 20, 25, 0; its repair round
changed 17 nets (route 256, 36, 26, 0); its antenna session placed 29
diodes (route 551, 32, 14, 0). Own count: 35 added (the patch's 4 cells,
``fanout20990`` and ``wire20989``, 29 diodes), 1 removed, 7 resized: 42 of
300.

``signoff run signoff/iprx_eco1.toml -j 10 --only frozen,equiv,rtl,structure,crossings,slack,antenna,electrical,clocks,routing,lvs,gatesim,bench,parasitics,corners
--out build/signoff/iprx_j_eco1``:

.. code-block:: text

   SIGNOFF FAIL iprx_eco1 (not signed off): 13 passed; failed: antenna, slack
   fail setup/func/slow: -0.84861 ns, the base's path (18 endpoints, 3.89 ns)
   fail hold: -0.097 ns at slow (3), -0.017 ns at fast (2), the base's paths, both modes
   fail antenna: 3 nets (net3926 289.58 and net20596 260.70 on Metal2 at bank 8's pin registers, net20761 319.15 at fanout10622/A)
   PASS frozen 7 of 7, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, lvs 13 of 13, routing 6 of 6,
        clocks 22 of 22, electrical 19 of 19, bench 17 of 17, crossings 7 of 7, structure, parasitics, corners

``scripts/scan_shift.sh`` on its final database passes 8 of 8 (10,287
registers). DRC, power, IR and mutants did not run on it.

``make eco2 ECO_CORES=4`` on ECO 1's database was started after it and
stopped by hand in its first route (6,358 and 2,258 violations after two
passes), since it could not finish within the session.
