Run E3: a second repair round on sign-off's parasitics
======================================================

Run E3 is run E2's repaired database (``route_e2.rst``) with one more round
of the repair stage: ``flow/scripts/eco_repair.tcl`` of this record's
commit, run as ``make repair`` runs its second round (``IPRX_REPAIR_ROUND=2``,
then the flow's final report and GDS), at ten threads in ``build/run_e3``,
a copy of ``build/run_e2``. ``make repair`` now runs ``IPRX_REPAIR_ROUNDS``
rounds (2); run E2's first round ran with the script of commit 8d49791,
which differs from this one in the three points below, so a clean ``make
signoff`` does not give this database bit for bit.

What the round changes
----------------------

Run E2's first round missed setup by 2.760 ns at sign-off although its own
figure after repair was -0.016 ns. Three causes were found and each is
changed in the script:

- **Wire on changed nets.** The round read the extracted parasitics only,
  and the resizer timed every net it changed without any wire (EST-0027, "no
  estimated parasitics. Using wire load models"). It left single-drive
  buffers on long routed nets: run E2's worst path ended in an
  ``sg13g2_buf_1`` driving 380 fF. The script now estimates all nets from
  placement first and then reads the extracted parasitics over them, so the
  nets that the resizer changes are estimated again from placement (checked
  in a scratch session: ``repair_design`` then buffered that net).
- **Capacitance corners.** Sign-off times the slow corner with the extracted
  capacitance scaled by 1.12 and the fast corner by 0.88 (its note on
  ``corners``: the kit's extraction rules are nominal only; the ``C_UNIT``
  line of its parasitics files). The round read one unscaled file for both
  corners. Each corner now reads a copy whose ``C_UNIT`` is scaled alike
  (``IPRX_CAP_SCALE_SLOW``, ``IPRX_CAP_SCALE_FAST``). Before repair the
  round's own report then equalled sign-off's report on run E2 to the
  picosecond: -2.760 ns, 760 endpoints, -375.695 ns.
- **Buffers moved far by legalization.** Only new and resized cells may move,
  and run E2's round legalized some up to 372 um away. The script now lists
  the cells that moved furthest and runs slew and capacitance repair once
  more after legalization.

Two tool stops came up on the way and are handled in the script: the
resizer refused to start when the fill was removed and the incremental
global route started after the estimate (EST-0104, "inconsistent parasitics
state"), so those come first; and setup repair stopped in its first pass
with GRT-0703 ("No segment was found in the routing that connects to the
pin position"), so it runs with ``-skip_buffer_removal`` and keeps existing
buffers. Each stop happened once, before the round wrote a database, and the round
was started again from the same database after each change.

Repair
------

.. code-block:: text

   Setup at the slow corner on the routed database, before repair round 2, extracted parasitics
   group            WNS (ns)     TNS (ns)   failing  hold WNS (ns)
   core_clk           -2.760     -375.695       760         -0.039
   path delay         -1.685     -122.093       249              -

   [INFO RSZ-0034] Found 69 slew violations.
   [INFO RSZ-0036] Found 167 capacitance violations.
   [INFO RSZ-0038] Inserted 110 buffers in 244 nets.
   [INFO RSZ-0040] Inserted 102 buffers.
   [INFO RSZ-0051] Resized 169 instances: 169 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 23 hold buffers.
   eco repair: legalization after repair moved 401 free cells, furthest:
        236.8 um  wire18033 (sg13g2_buf_8)
        187.1 um  wire17975 (sg13g2_buf_8)
   eco repair: round 2, 859 nets changed, 71270 cells kept in place

   Setup at the slow corner after repair round 2, before routing
   core_clk           -0.627      -21.974       105          0.051
   path delay          0.089        0.000         0              -

The slew and capacitance repair after legalization found 10 slew, 1 fanout
and 119 capacitance violations and changed no cell; why it left them was
not analysed. Setup repair stopped with 121 endpoints left (RSZ-0062).

Routing and antennas
--------------------

The detailed route of the 859 changed nets took fifteen passes (14,058 ...
74 violations); 71 of the 74 lay in the band at the middle tier's pin edge
(``route_f.rst`` gives its cause). One antenna round found 38 nets, placed
diodes, and its detailed route ended at 139 violations (3,107, 437, 379,
200, 168, ... 139). Two antenna nets remained. The round took 1 h 39 min,
the final report and GDS 7 min.

Sign-off
--------

``signoff run signoff/iprx.toml -j 6 -D work=build/run_e3 --out
build/signoff/iprx_e3`` ran in full on this database (1 h 57 min, DRC the
last to end):

.. code-block:: text

   PASS  lock, design, size, placement, structure, grid, crossings 7 of 7, bench 17 of 17,
         equiv 6 of 6, parasitics, corners, coverage, macros, exceptions, constrained, sdc,
         power (66.6 mW), ir (0.28% VDD, 0.22% VSS), gatesim 24 of 24,
         mutants (28 of 30 and 19 of 20), rtl 6 of 6, goals
   FAIL  slack        setup/func/slow -0.83052 ns, u_merge.loop_seq[6] to u_merge.ev_fec_dropped,
                      172 of 23465 endpoints, 31.56 ns in all
                      setup/shift/slow -0.24695 ns, core_rst_n to
                      u_registers.g_counter[13].u_gate.u_cell_split4/GATE, 15 of 23666, 2.004 ns
                      hold met at every corner in both modes
   FAIL  electrical   capacitance/func and shift/slow: wire17754/X 301.3 fF,
                      u_store.g_bank[2].u_bank.dout[39] 301 fF (at most 300); slew and fanout met
   FAIL  drc          no marker from the main, front-end, wells and extra rule decks; the
                      failed item is the pending row, which had no miss left
   FAIL  record       runs/signoff.csv holds run 2's figures
   OPEN  routing      65 markers (Metal4 shorts 55, Metal5 shorts 10), 35 shorts, all in the band
   OPEN  antenna      2 nets: net8982 ratio 229.97, net17060 ratio 200.87 (at most 200)
   OPEN  lvs          1 short: VDD, VSS and _04438_
   OPEN  clocks       slew at typical 262.1 ps, 23 of 10287 clock pins (at most 150 ps)
   SIGNOFF FAIL iprx (not signed off): 22 passed; failed: drc, slack, electrical, record;
         open: routing, antenna, lvs, clocks

Against run E2 (``route_e2.rst``), setup improved by 1.93 ns (func) and
1.44 ns (shift), hold, slew and DRC went to none, capacitance pins from 19
to 2, antenna nets from 15 to 2. Routing went from 59 markers and 29
shorts to 65 and 35, all in the same band.

The worst func path runs through the merge loop's decision logic, and its
delay is in weak gates on long routed wires that the round's setup repair
left:

.. code-block:: text

     1  118.9287    1.1400    0.9153    8.9533 v _73041_/Y (sg13g2_o21ai_1)
     1  103.1687    1.4433    1.5758   10.5292 ^ _73116_/Y (sg13g2_nor4_2)
     1   83.1441    1.2430    1.5215   12.0506 v _73117_/Y (sg13g2_nand3_1)
     1  367.4179    0.0747    0.3635   14.2586 v wire17583/X (sg13g2_buf_16)
                                                   (run E2: sg13g2_buf_1, 1.539 ns)
                                      -0.8305   slack (VIOLATED)

The worst shift path is the scan-mode reset bypass: ``core_rst_n`` through
the core reset's fanout tree (eleven stages of ``sg13g2_buf_1`` to
``sg13g2_buf_4`` fanout buffers, 0.4 to 0.8 ns each) to the enables of
``u_registers``' clock gates, against its 11.111 ns path delay.

Own checks on the same database
-------------------------------

``final-check``, ``clock-check-final``, ``scan-shift`` and
``reset-check-netlist`` recipes, called directly on ``build/run_e3``:

.. code-block:: text

   PASS  utilization            final cells 50.3% of the core less macros (at least 48.0), 357018 um2 of them buffers
   PASS  aspect                 1.533 (core 3384.96 x 2207.52 um, limits 1.35 to 1.65)
   PASS  scan_chains            8 chains (0:1643 1:1643 2:1643 3:1643 4:1643 5:1643 6:201 7:228) hold all 10287 scan registers
   FAIL  skew_core_clk          1.461 ns among registers at slow (limit 0.5)
   scan_shift: PASS, 0 failed
   PASS  reset_check            0 failing, core 400, SDI 330 and ring 113 cycles after release

The tree is run E's, so the skew is run E2's.
