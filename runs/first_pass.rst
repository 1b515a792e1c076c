First full pass
===============

The first pass took the trial netlist through clock trees, routing and GDS
for the first time. Three causes stood in the way, each found on the
database of the previous stage before the next run was started.

Metal5 closed over the SRAMs
----------------------------

Global routing of the placed trial overflowed by 153,697 routing cells, most
of them on Metal3 over the banks, where the SRAMs leave no Metal3 at all. A
usage map of each layer showed every routing cell over a bank at exactly
100% on Metal5, with Metal5 at 47% over the whole core. The router had no
Metal5 over the SRAMs: it closes the top routing layer over a macro that
obstructs the layer below it, and with Metal5 as the top layer and the
SRAMs' Metal4 bars below it, every signal that had to cross a bank was forced
onto Metal3 inside the macro. Removing the Metal5 straps or the macros'
Metal2 to Metal4 obstructions did not change the map, while putting
TopMetal1 in the router's range did:

::

  Layer     Routing      Original      Derated
  Metal5    Horizontal     668366       547628    (top layer Metal5)
  Metal5    Horizontal     668366      1170103    (TopMetal1 in range, without capacity)

TopMetal1 is therefore in the global router's range with an adjustment of
1.0, so that it has no capacity and carries no signal, and detailed routing
is limited to Metal2 to Metal5 (``route_layers.tcl``, ``DETAILED_ROUTE_ARGS``).
The router's report shows no demand on TopMetal1 in every run below, and
sign-off's routing check holds signals to Metal5.

.. list-table:: Global route of the trial placement (commit 47a3ab8), by layer
   :header-rows: 1

   * - Top layer in range
     - Adjustment Metal2 / 3 / 4 / 5
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Total overflow
   * - Metal5
     - 0.65 / 0.5 / 0.15 / 0.15
     - 27,173
     - 89,617
     - 23,180
     - 13,727
     - 153,697
   * - Metal5
     - 0.5 / 0.2 / 0.1 / 0.1
     - 12,886
     - 48,836
     - 13,650
     - 5,042
     - 80,414
   * - Metal5
     - 0.4 / 0.1 / 0.05 / 0.05
     - 4,232
     - 31,792
     - 7,130
     - 3,836
     - 46,990
   * - TopMetal1
     - 0.65 / 0.5 / 0.15 / 0.15
     - 2,117
     - 824
     - 43,499
     - 2,737
     - 49,177
   * - TopMetal1
     - 0.5 / 0.3 / 0.1 / 0.1
     - 1,205
     - 239
     - 19,314
     - 855
     - 21,613
   * - TopMetal1
     - 0.35 / 0.3 / 0.1 / 0.1
     - 577
     - 228
     - 8,957
     - 770
     - 10,532

With Metal5 open, the horizontal overflow is gone and what is left is
vertical: Metal4 over the middle and east bank columns, where wiring between
channel A and channel B has only the two column gaps and the strips. With
the same placement flow and 120 um gaps the total fell to 3,451 (2,555 on
Metal4), so the gaps were widened again in the outline below.

Clock trees
-----------

The stock tree builder failed to legalize its buffers (DPL-0036 on 166
cells in the north-west corner of the west strip). It had used sg13g2_buf_16
for all of its 3,631 buffers and 441 delay buffers, 163,000 um2 in all, and
the strips were already 83% to 103% full. With ``CTS_BUF_LIST`` limited to
sg13g2_buf_4 and sg13g2_buf_8 the tree legalized, but its insertion delay
was 3.1 to 7.7 ns, with a setup skew of 4.27 ns on core_clk:

::

  Clock core_clk
     7.71 source latency u_merge.resync$_DFF_PN0_/CLK ^
    -3.71 target latency u_recovery.g_context[0].u_context.u_datapath_gate.u_cell/CLK ^
     4.27 setup skew

Each of the 134 clock gates got a tree of its own below it, and a gate whose
registers lie far apart needs a deep one. The builder then balanced every
branch to the deepest, with chains of up to 17 delay buffers at the root,
and the enable of each gate was timed against a clock 4 ns earlier than its
registers'. Neither ``-delay_buffer_derate 0`` nor ``-no_insertion_delay``
helped (setup skew 4.27 and 5.14 ns). The pre-tree hook now copies each gate
for every group of at most eight registers that lie together (1,157 copies
of the 134 gates), so that the gates are leaves of the main tree, and
repairs the enables and scan_en, which now reach every copy (510 buffers on
145 nets). With the copies the setup skew fell to 2.44 ns, and the repair
after the tree left core_clk at -0.480 ns (10 endpoints, placement
parasitics) with hold met at +0.047 ns. The registers' own spread is still
1.72 ns at the slow corner (``scripts/clock_tree.tcl``), against our bound of
0.5 ns. The builder still puts up to 15 delay buffers at the root, and the
latest register sits behind two repair buffers on its clock branch
(``wire13905``, ``max_length13904``).

Flow constraints
----------------

The flow's constraints bounded the test controls like the resets, at one core
period. The tree's mean insertion delay is the input delay of every port, so
the reset and test-mode trees, which reach all 10,287 registers, missed that
bound by up to 8.5 ns and held 20,000 endpoints for repair. The test
controls switch only at the 25 MHz shift clock and are constants in both
sign-off modes, so the flow now bounds them by the shift period. The same
bound on the resets in shift mode broke the locked limit of 11.111 ns on any
``set_max_delay`` (early sign-off, ``sdc``), so the resets keep one core
period in every mode. The tree and the repairs of this pass still ran with
the resets bounded by the shift period in the flow, so their bypass paths in
shift mode were not repaired; sign-off has not measured them yet.

Global route of the first pass
------------------------------

With thirty congestion passes the router spent five minutes on each pass, and
after an hour it was still working through the 7,144 clock nets. It was
giving up the tree builder's wider spacing rule on 2,687 clock nets one net
at a time (GRT-0273), each time followed by a new round of passes. The hook
before global routing now puts every clock net on the default rule, and the
flow runs five congestion passes and hands what is left to the detailed
router. The flow's incremental routes after repair stopped on that overflow
(GRT-0116), so they get the same allowance.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          443037        262821           59.32%             1 /  3 / 54
  Metal3          573148        313547           54.71%             4 /  0 / 256
  Metal4          632537        249749           39.48%             1 /  6 / 1919
  Metal5         1428925        331324           23.19%             4 /  1 / 647
  TopMetal1              0             0            0.00%             0 /  0 /  0
  Total          3077647       1157441           37.61%            10 / 10 / 2876

Outline
-------

The trial core (3092.2 x 2162.2 um) was 54.7% full after placement repair
and 59.6% after a tree of sg13g2_buf_4 and buf_8, and the strips were full
locally. The first pass therefore ran on an outline set for 48% of the cell area expected after the
tree and repair (1.25 mm2): core 3310.1 x 2207.5 um (aspect 1.50), with
channel A at 210 um, channel B at 106 um and 140 um column gaps.

.. list-table:: Cell area and utilization of the first pass (core less macros 2,604,611 um2)
   :header-rows: 1

   * - Database
     - Cells but fill (um2)
     - Utilization
   * - placed, after repair (``3_place.odb``)
     - 1,078,523
     - 41.4%
   * - after the tree, before its repair (flow log)
     - 1,264,306
     - 48.5%
   * - after the tree and repair (``4_1_cts.odb``), and globally routed
     - 1,329,224
     - 51.0%

The clock gate copies, the tree and 1,565 hold buffers took the cells past
the estimate. For 48% on the routed netlist the core must be 3,384.5 um wide
at the same height (aspect 1.53, 7.47 mm2 of core), and the die 3,404.6 x
2,230.2 um (7.59 mm2). That outline goes into the floorplan at RTL freeze,
once this pass has had its whole sign-off run.

Detailed routing
----------------

The detailed router ran four passes (``-droute_end_iter 3``) at eight
threads in 51 minutes, on 8.43 m of wire and 585,086 vias. No signal wire is
on TopMetal1 or TopMetal2.

::

  [INFO DRT-0199]   Number of violations = 6445.
  Viol/Layer      Metal2   Via2 Metal3 Metal4 Metal5
  Metal Spacing      288      0     20    543    346
  Short              291      1    106   2522   2328

.. list-table:: Violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
   * - Violations
     - 56,400
     - 21,437
     - 20,270
     - 6,445

Most of what is left are shorts on Metal4 and Metal5, where the global
route's overflow lay: vertical wiring between the channels through the
column gaps, and Metal5 over the banks between the SRAM straps.

The flow then began the first round of antenna repair after detailed
routing, which runs the router again; this setting was not meant for the
pass and is now off. Its check found 594 antenna violations on the routed
wires (GRT-0012), and it inserted 1,006 diodes before the router started. The run was stopped in that round to land
this commit, so no routed database (``5_2_route.odb``), final database or
GDS was written. The next run repeats detailed routing with the setting off.

Not run
-------

- The whole sign-off run on the routed database, so no figure of ``slack``
  with extracted parasitics, ``drc``, ``lvs``, ``power``, ``ir``, ``equiv``,
  ``gatesim`` or ``crossings`` exists yet for this layout.
- Antenna repair, after global and after detailed routing.
- The scan shift, clock tree and utilization checks on a final database;
  they ran on the placed and the tree databases (README).

