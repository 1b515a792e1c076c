Column gaps and channels
========================

The previous floorplan left 30 um between the bank columns, with no rows
there, and its trial global route overflowed most over the banks and in
those gaps. We widened the gaps, moved height from channel B to channel A,
and put soft blockages with a density limit over the gaps (30%) and over the
channel mouths (40%, 60 um into each channel), so that global placement does
not pack them. Detailed placement and repair ignore soft blockages, so
repeaters can still land there. Each floorplan was judged by a global route
of the placed and repaired database (``make place-congestion``, Metal2 to
Metal5, adjustments 0.65, 0.5, 0.15 and 0.15), without detailed routing.

The four trial floorplans share one netlist (RTL of 19:08, 42,605 cells and
794,495 um2 without ABC buffers). The final run synthesized the RTL of 19:36
(42,632 cells, 793,972 um2).

.. list-table:: Floorplans
   :header-rows: 1

   * - Run
     - Gaps (um)
     - Channel A (um)
     - Channel B (um)
     - Strip logic (um)
     - Core (um)
     - Utilization
   * - before
     - 30
     - 160
     - 110
     - 100
     - 3085.4 x 2162.2
     - 48.0%
   * - gaps 90
     - 90
     - 160
     - 110
     - 100
     - 3112.3 x 2162.2
     - 46.6%
   * - gaps 80, channel A 200
     - 80
     - 200
     - 80
     - 80
     - 3068.6 x 2173.5
     - 48.0%
   * - gaps 90, channel A 180
     - 90
     - 180
     - 90
     - 80
     - 3084.5 x 2162.2
     - 48.0%
   * - final
     - 80
     - 180
     - 90
     - 100
     - 3092.2 x 2162.2
     - 47.6%

Utilization is standard-cell area (with scan flops, without buffers) over the
core less macros. With the pipelined RTL the cells need a core of about
3085 um at 48%, while three banks, two 80 um gaps and the two strips at their
100 um of logic need 3092 um, so the final core is set by the macros and
stays 0.4 points under the target. Strips of 80 um would meet 48%, but the
run with 90 um gaps and 80 um strips failed detailed placement on 8 flops
packed into the north-west corner of the west strip (DPL-0036).

Overflow
--------

.. list-table:: Global-route overflow by layer (GRT-0096)
   :header-rows: 1

   * - Layer
     - before
     - gaps 90
     - gaps 80, channel A 200
     - final
   * - Metal2
     - 31,687
     - 29,165
     - 22,048
     - 27,173
   * - Metal3
     - 35,572
     - 60,536
     - 38,415
     - 89,617
   * - Metal4
     - 53,323
     - 33,285
     - 26,507
     - 23,180
   * - Metal5
     - 65,231
     - 40,585
     - 53,365
     - 13,727
   * - Total
     - 185,813
     - 163,571
     - 140,335
     - 153,697

The router's marker file stops at 20,000 markers, so the region figures of
the previous report counted only part of the overflow. The congestion step
now reads the router's usage map of each layer instead and counts the
routing cells (7.2 um) over capacity in each region.

.. list-table:: Routing cells over capacity, horizontal layers (Metal3 / Metal5)
   :header-rows: 1

   * - Region
     - before
     - gaps 90
     - gaps 80, channel A 200
     - final
   * - over the banks
     - 19,586 / 39,273
     - 37,690 / 22,537
     - 22,444 / 33,953
     - 52,704 / 5,260
   * - channel A
     - 4,371 / 3,656 of 7,370
     - 3,893 / 3,396 of 7,722
     - 3,693 / 3,295 of 9,423
     - 4,208 / 3,572 of 8,725
   * - channel B
     - 1,190 / 1,257 of 6,435
     - 780 / 909 of 6,495
     - 1,417 / 1,314 of 4,697
     - 592 / 816 of 5,160

.. list-table:: Routing cells over capacity, vertical layers (Metal2 / Metal4)
   :header-rows: 1

   * - Region
     - before
     - gaps 90
     - gaps 80, channel A 200
     - final
   * - over the banks
     - 23,138 / 32,594
     - 20,829 / 18,427
     - 16,815 / 16,301
     - 20,988 / 13,844
   * - west strip
     - 1,588 / 2,556 of 11,400
     - 1,475 / 2,835 of 9,690
     - 370 / 1,196 of 9,280
     - 635 / 1,582 of 9,792
   * - east strip
     - 862 / 2,711 of 15,390
     - 845 / 3,312 of 13,680
     - 965 / 3,472 of 13,340
     - 724 / 2,813 of 13,536
   * - column gaps
     - 523 / 524 of 2,758
     - 620 / 596 of 6,966
     - 733 / 564 of 6,440
     - 929 / 796 of 6,701

What the figures say:

- Wider gaps take the vertical load off the banks. Metal2 and Metal4 over
  the banks fell from 55,732 cells over capacity to 39,256 with 90 um gaps
  and to 34,832 in the final floorplan, and the share of gap cells over
  capacity on Metal2 fell from 19% to 9 to 14%, although the gaps now hold
  rows at 30% density.
- Channel A is the most crowded region, with about half of its cells over
  capacity on Metal3. Another 40 um of channel A took that to 39%, while
  channel B at 80 um rose from 12% to 30%, so 180 and 90 um split the
  height between them (48% and 11% in the final run).
- The strips lose what the gaps gain once the core width is fixed by the
  utilization. Their Metal4 is the next vertical limit (21% of the east
  strip's cells over capacity).
- The total overflow fell by 17%, from 185,813 to 153,697, but it is far
  from zero, and most of it is horizontal wiring over the banks. Metal5 can
  carry only part of what crosses the bank tiers, so the router spills the
  rest onto Metal3, which the SRAMs block: 52,704 cells over capacity there,
  89,617 of the final total. A detailed router cannot follow those routes.
  The crossing traffic comes from logic of the store, merge and recovery
  spread over all channels and strips; resizing channels moves it around
  but does not remove it.

Timing of the trial runs (core_clk at the slow corner after repair) was
-0.907, +0.028 and -3.023 ns; it follows where the placer puts a few long
paths more than the floorplan (``place_repair.rst``). The final run reached
-0.207 ns once the SRAM read registers were placed at their pins.

Not checked
-----------

No floorplan was detail-routed. The before and final columns come from
different RTL, so their difference is only indicative. The runs with 80 um strips showed that the
strips are near their limit, but a finer sweep of gap width against strip
width was not made. Keeping the logic of each bank's datapath next to that
bank (a region for each bank, or registers at the bank pins as for the read
data) was not tried and is the next step for the overflow over the banks.
