Timing repair after detailed placement
======================================

The stock placement stage of the flow only runs ``repair_design`` after
global placement, so the placed database had never seen setup repair and its
core_clk slack (-14.75 ns) said little about the logic. We added the repair
to our own hook after detailed placement (``flow/scripts/place_repair.tcl``,
sourced by ``post_detail_place.tcl``):

.. code-block:: tcl

   repair_design -max_utilization $max_utilization -slew_margin 20 -cap_margin 20
   repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_utilization $max_utilization
   # rebuffer runs of 8 and more removed, then a sizing-only second pass
   repair_timing -setup -sequence unbuffer,sizeup,swap ...
   detailed_placement

The resizer counts the macros in its utilization, so the limit is given as a
share of the core less macros (65%) and converted to 89.5% of the whole core.
The clock gates stay untouched: their cell is on the platform's don't-use
list, and the hook checks their number against synthesis as before.

Trial on the previous placement
-------------------------------

The first trial ran the hook on the placed database of the previous run
(RTL of 18:21 to 18:23). ``repair_timing`` stopped on the worst path after
128 inserted buffers and 397 resized cells, the same with ``-repair_tns`` of
10 and 100. It left one run of 31 rebuffer cells, which we removed.

.. code-block:: text

   [INFO RSZ-0094] Found 4254 endpoints with setup violations.
   final | 4 | 397 | 128 | 0 | 79 | +0.1% | -5.007 | -672.5 | -5918.5 | 3958
   place repair: 128 rebuffer cells, 1 chains of 8 or more with 31 cells removed

Taking the chain out alone cost 0.8 ns on its path (-5.01 to -5.78 ns after
legalization), so a second pass that only sizes and swaps pins follows the
removal. It cannot build a new chain.

.. list-table:: core_clk setup at the slow corner, placement parasitics
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
     - Repair time
   * - previous run, no setup repair
     - -14.753
     - -16,579.9
     - 2,930
     - none
   * - one pass, chain removed
     - -5.782
     - -5,784.0
     - 2,624
     - 167 s
   * - with the sizing pass
     - -4.641
     - -1,790.4
     - 1,333
     - 478 s

On the pipelined RTL of 19:08 the same hook closed core_clk at placement in
the run with 90 um gaps (+0.028 ns, 990 endpoints repaired, no chain), but
left -0.907 ns and -3.023 ns in two other floorplans of the same netlist
(``floorplan.rst``). The failing paths there are long wires behind weak
gates (a ``nor3_2`` driving 0.19 pF at 1.9 ns slew in ``u_merge``) and a
32-bit ripple chain in ``u_clock_recovery`` of about 8 ns, fed from a
configuration register across the die. They vary with placement and belong
to the RTL more than to the flow.

SRAM read registers
-------------------

On the RTL of 19:36 the final floorplan left core_clk at -0.410 ns
(TNS -3.375 ns, 13 endpoints), and 10 of the 13 endpoints were read
registers of one FEC bank (``u_store.g_bank[6].u_bank.dout``). The SRAM
gives its data 9.5 ns after the clock at the slow corner, and global
placement had pulled the registers toward their own loads, 8 repeaters
away from the pins:

.. code-block:: text

   9.506  ^ u_store.g_bank[6].u_bank.u_sram.u_macro/A_DOUT[46]
   10.861 ^ u_store.g_bank[6].u_bank.dout[46]$_DFF_PN0_/D
   -0.410   slack (VIOLATED)

``post_global_place.tcl`` now moves every register that takes an SRAM output
directly to the outside of the halo next to that pin (642 registers), before
the scan chains are ordered and before repair. The register's own loads then
have the whole cycle.

.. list-table:: core_clk at the slow corner, RTL of 19:36, final floorplan
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - registers left where placed
     - -0.410
     - -3.375
     - 13
   * - read registers at their pins
     - -0.207
     - -0.473
     - 3

The endpoints left are ``u_merge.ev_fec_dropped``, at -0.207 ns from
``u_merge.loop_seq``, and two bits of the 32-bit ripple chain of
``u_clock_recovery.delta_stamp`` at -0.134 ns, both inside the RTL.

Not checked
-----------

Hold is not repaired here: the flow repairs it after the clock tree. The
hold column of the timing report is with ideal clocks and only indicates
the size of the later repair (about -0.29 ns on core_clk). The setup margin
of 0.1 ns has not been compared with slack after the tree.
