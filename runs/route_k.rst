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
35.5%, Metal5 19.4% of capacity).
