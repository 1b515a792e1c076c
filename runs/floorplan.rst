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

The four trial floorplans share one netlist (RTL of 19:08, 47,034 cells and
855,350 um2 without ABC buffers). The final run synthesized the RTL of 19:36.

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
     - FINAL_M2
   * - Metal3
     - 35,572
     - 60,536
     - 38,415
     - FINAL_M3
   * - Metal4
     - 53,323
     - 33,285
     - 26,507
     - FINAL_M4
   * - Metal5
     - 65,231
     - 40,585
     - 53,365
     - FINAL_M5
   * - Total
     - 185,813
     - 163,571
     - 140,335
     - FINAL_TOTAL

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
     - FINAL_BANKS_H
   * - channel A
     - 4,371 / 3,656 of 7,370
     - 3,893 / 3,396 of 7,722
     - 3,693 / 3,295 of 9,423
     - FINAL_A_H
   * - channel B
     - 1,190 / 1,257 of 6,435
     - 780 / 909 of 6,495
     - 1,417 / 1,314 of 4,697
     - FINAL_B_H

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
     - FINAL_BANKS_V
   * - west strip
     - 1,588 / 2,556 of 11,400
     - 1,475 / 2,835 of 9,690
     - 370 / 1,196 of 9,280
     - FINAL_W_V
   * - east strip
     - 862 / 2,711 of 15,390
     - 845 / 3,312 of 13,680
     - 965 / 3,472 of 13,340
     - FINAL_E_V
   * - column gaps
     - 523 / 524 of 2,758
     - 620 / 596 of 6,966
     - 733 / 564 of 6,440
     - FINAL_G_V

What the figures say:

- Wider gaps take the vertical load off the banks: Metal4 over the banks
  fell by half from 30 to 90 um, and the share of gap cells over capacity
  fell from 19% to 9%.
- Channel A is the most crowded region, with about half of its cells over
  capacity on Metal3. Another 40 um of channel A took that to 39%, and
  channel B at 80 um rose from 12% to 30%, so 180 and 90 um split the
  height between them.
- The strips lose what the gaps gain when the core width is fixed by the
  utilization. Their vertical crowding (Metal4) is the next limit.
- The total overflow is still far from zero. Most of it lies over the banks,
  where Metal2 and Metal3 are blocked and the router still crosses, because
  the logic of the store, merge and recovery is spread over all channels.
  Resizing channels moves it around; it does not remove it.

Timing of the same runs (core_clk at the slow corner after repair) was
-0.907, +0.028 and -3.023 ns; it follows where the placer puts a few long
paths more than the floorplan (``place_repair.rst``).

Not checked
-----------

No floorplan was detail-routed. The runs with 80 um strips showed that the
strips are near their limit, but a finer sweep of gap width against strip
width was not made.
