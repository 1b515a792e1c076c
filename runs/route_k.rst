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
