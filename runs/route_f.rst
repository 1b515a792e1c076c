Run F: Metal2 tracks across that reach the flipped tier's pins
==============================================================

Cause of the band
-----------------

Every router violation of runs E and E2 but two lay in one band, the top
5.5 um of the middle tier's banks at channel A (``route_e2.rst``). The pin
access step of every run since run D warned, for those three banks only:

.. code-block:: text

   [WARNING DRT-0418] Term u_store.g_bank\[3\].u_bank.u_sram.u_macro/A_DIN[33] has no pins on routing grid
   ...
   160 warnings for each of u_store.g_bank[3], [4] and [5]; none for any other macro

The detailed router takes a Metal2 pin as on the grid when a Metal2 track
crosses it, upright (x, every 0.48 um) or across (y, every 0.42 um from 0,
the row grid of ``make_tracks.tcl``). The SRAM pins are 0.26 um squares at
the macro edge. The top and bottom tiers (orientation N) have their pins at
1,592.16 to 1,592.42 um and 118.76 to 119.02 um, which tracks across at
1,592.22 and 118.86 cross. The middle tier is flipped (FS), so its pins lie
at 1,381.90 to 1,382.16 um, between the tracks at 1,381.80 and 1,382.22.
The 160 pins of each flipped bank that no upright track crosses met no
track at all. The router then reached them from above, dropping from Metal5
over the bank through Metal4 between the banks' Metal4 supply bars, and
that is where its shorts lay (Metal4 against VDD and VSS, y = 1,377.0 to
1,382.2 um).

A count over all 4,022 macro pin shapes of run E2's tree (a short OpenROAD
Python script on ``4_cts.odb``, not committed) gave, for the origin of the
Metal2 tracks across:

.. list-table::
   :header-rows: 1

   * - Origin (um)
     - Pins on no Metal2 track
   * - 0.00 (runs D to E2), 0.06
     - 480 (banks 3, 4, 5)
   * - 0.10 to 0.16
     - 0
   * - 0.20
     - 480 (banks 6, 7, 8)
   * - 0.30
     - 960 (banks 0, 1, 2, 6, 7, 8)

The flow now starts Metal2's tracks across at 0.13 um (``IPRX_METAL2_Y_OFFSET``
in ``flow/config.mk``; ``make_tracks.tcl`` at the floorplan, and
``metal2_tracks.tcl`` from ``route_layers.tcl`` for a database made before,
unless it is routed). The other layers keep the row grid. A first trial
moved Metal3's tracks instead: the warnings stayed (the check counts the
pin's own layer only), and 202 I/O pins on Metal3 lost their centre track
(DRT-0422), so that trial was stopped after pin access.

Global route
------------

Run F starts from run E2's tree (``4_cts.odb`` of run E's placement) with
the flow of this record's commit and the tracks above, at four threads. Pin
access reported no DRT-0418 and no DRT-0419 to DRT-0422 warning. The global
route equals run E2's: no overflow after the flow's 30 congestion passes,
10.05 m of wire, and the antenna repair took the same 698 violations to
none. Repair on global-route parasitics left setup at -0.05 ns.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          471589        281744           59.74%             0 /  0 /  0
   Metal3          765319        369150           48.23%             0 /  0 /  0
   Metal4          673050        225769           33.54%             0 /  0 /  0
   Metal5         1706855        283315           16.60%             0 /  0 /  0
   Total          3616813       1159978           32.07%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:09:13

Detailed route
--------------

Fifteen passes at five threads took 2 h 8 min, pin access included
(run E2's took 2 h 10 min at ten threads, with the Metal4 obstruction).

.. list-table:: Router violations after each pass
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - 11
     - 14
   * - run E2
     - 57,681
     - 20,928
     - 20,581
     - 1,531
     - 444
     - 289
     - 256
     - 176
     - 113
   * - run F (Metal2 tracks across from 0.13 um)
     - 57,266
     - 20,745
     - 20,484
     - 1,241
     - 291
     - 211
     - 186
     - 123
     - 95

The band stayed: 94 of the 95 violations lie at y = 1,375 to 1,382 um
(Metal4 shorts 61, Metal5 shorts 16, Metal5 spacing 10, Metal4 spacing 8),
and one at y = 1,720 um. So the pins without a track were not its cause.
Reading the wires of a band net in run E2's DEF (``net8224``) shows what
is: a net that runs along channel A takes a Metal5 track at y = 1,375.08 um,
7 um inside the middle tier's banks, with short upright Metal5 jogs, and
drops to the channel on Metal4 through the banks' supply pins at the edge.
The global router's cells in that row straddle the bank edge, so it counts
their Metal5 as free, and the detailed router follows its guides there.
The Metal2 tracks stay in the flow, since they give the router a grid point
on every SRAM pin.

Run G: Metal5 kept off the pin edges
------------------------------------

Run G starts from the same tree with the flow's route hooks of this
record's commit: the Metal2 tracks above, and a Metal5 obstruction 10 um
deep along the pin edge of each 2048x64 bank (``pin_edge_keepout.tcl``,
``IPRX_PIN_EDGE_KEEPOUT``), added before global routing and never to a
routed database. Global route at six threads, detailed route at nine.

.. code-block:: text

   pin edge keepout: Metal5 obstruction 10 um deep along the pin edge of 9 banks
   Metal5         1691028        285337           16.87%             0 /  0 /  0
   Total          3600986       1163597           32.31%             0 /  0 /  0

The obstruction took 15,827 of Metal5's resources, and the global route
still ended without overflow. Its antenna repair took 686 violations to
none (533 jumpers, 749 diodes), and repair on global-route
parasitics left setup at 0.00 ns (run F: -0.05 ns).

The detailed route's first passes left 56,779 (pass 0) and 20,877 (pass
1) violations (run F: 57,266 after pass 0). The machine that held run G was
then replaced, and its database, logs and later passes were lost with it,
so whether the band is gone is not known from run G. The flow of this
commit holds both hooks, and a full rebuild with it (run H) answers that.
