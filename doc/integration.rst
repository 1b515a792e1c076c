iprx integration
================

iprx is the IP-to-SDI receive block of the gateway chip. It takes two copies
of one SMPTE ST 2022-6 stream from two 10GbE MACs, merges them as in SMPTE ST
2022-7, rebuilds lost datagrams from SMPTE ST 2022-5 row and column FEC and
plays the stream out as 20-bit HD-SDI words on the SDI clock. It is one flat
hard block in IHP SG13G2 with 13 SRAMs, timed at 90 MHz and built with
OpenROAD-flow-scripts and the project's Tcl hooks in ``flow/scripts``.

Port behaviour and registers are in :doc:`interface`, and the plan behind
the figures below is in :doc:`spec`.

Outline
-------

The outline was frozen with the RTL. The die adds 10 um on each side of the
core, rounded to whole sites and rows (``IPRX_DIE_MARGIN`` in
``flow/config.mk``).

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (mm2)
   * - core
     - 3,384.96
     - 2,207.52
     - 7.472
   * - die
     - 3,405.12
     - 2,230.20
     - 7.594

The core's aspect ratio is 1.533, inside the 1.35 to 1.65 that the plan
allows. The locked limits cap the die at 7,595,000 um2. The macros are nine
2048x64 single-port store banks in three tiers of three, two 256x32 (the
descriptors and the arrival log), one 256x16 (the sequence map) and one
512x32 two-port SRAM (the SDI FIFO). The store banks fill the middle of the
core, the receive paths, merge and recovery sit in the west strip, and
playout, the SDI FIFO, clock recovery, the ring node and the registers sit
in the east strip. ``doc/layout_routed.png`` shows run D on this outline.

Pins
----

Every signal pin is on the west, east or north edge. The flow keeps the
south edge free (``PLACE_PINS_ARGS = -exclude bottom:*``), and
``flow/scripts/pins.tcl`` sets the region of each group. The ``pin_sides``
item of ``scripts/check_floorplan.tcl`` fails on any pin outside its edge.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - region on the edge
     - layer
   * - MAC stream A
     - ``mac_a_*``
     - 76
     - west
     - beside channel A, reaching 200 um past it on each side
     - Metal3
   * - MAC stream B, core clock and reset
     - ``mac_b_*``, ``core_clk``, ``core_rst_n``
     - 78
     - west
     - the 500 um below stream A
     - Metal3
   * - SDI output, frequency word, SDI clock and reset
     - ``sdi_out_*``, ``freq_word``, ``freq_update``, ``sdi_clk``,
       ``sdi_rst_n``
     - 48
     - east
     - the height of the SDI FIFO macro
     - Metal3
   * - test controls, scan chains 0 to 2
     - ``test_mode``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - 8
     - north
     - over the west strip
     - Metal2
   * - register ring with its clock and reset, scan chains 3 to 7
     - ``ring_*``, ``scan_in[7:3]``, ``scan_out[7:3]``
     - 46
     - north
     - over the east strip
     - Metal2

The top tier of banks is flush with the north edge, so the north pins can
only sit over the strips. The scripts set no pin layer. The layers in the
table are the platform's defaults for horizontal and vertical pins
(``IO_PLACER_H`` and ``IO_PLACER_V``), as read from run D's final database.
The pin placer chooses the positions inside each region on every run, so
the chip must take them from the abstract LEF of the database that it
receives, not from an earlier run.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func)
     - period (shift)
     - setup uncertainty (func)
   * - ``core_clk``
     - 90 MHz core clock
     - 11.111 ns
     - 40 ns
     - 0.334 ns
   * - ``sdi_clk``
     - 74.25 MHz from the video clock synthesizer
     - 13.468 ns
     - 40 ns
     - 0.405 ns
   * - ``ring_clk``
     - 25 MHz register ring clock
     - 40 ns
     - 40 ns
     - 1.2 ns

The three clocks are asynchronous to each other. Setup uncertainty is 3% of
the period, rounded up to the next picosecond, so it is 1.2 ns for every
clock in shift mode. Hold uncertainty is 50 ps for every clock in every
mode. Cell and net delays are derated by 5% (0.95 early, 1.05 late).

Data crosses between the clocks only through the SDI FIFO's Gray-coded
pointers, the SDI time and underrun counts (two-flop synchronizers) and the
ring handshake (``reg_req`` and ``reg_ack`` through ``sync_bit``, with
address and data held stable). The constraints bound every path between two
clocks by ``set_max_delay 11.111 -ignore_clock_latency`` and drop its hold
check.

``sdi_clk`` is expected to follow ``freq_word`` at 74.25 MHz x
(1 + (``freq_word`` - 0x800000) x 2^-28), since clock recovery measures
arrival times on the clock that it steers. ``freq_word`` and ``freq_update``
are timed on ``core_clk``.

The block is signed off in two modes, each with its own constraint file in
``flow/sdc``:

- ``func`` (``func.sdc``) holds ``scan_en`` and ``test_mode`` at 0 by case
  analysis and runs the clocks at their functional periods.
- ``shift`` (``shift.sdc``) holds ``scan_en`` and ``test_mode`` at 1 and
  runs every clock at 25 MHz.

The flow itself reads ``flow.sdc``, which has the functional clocks but
leaves ``scan_en`` and ``test_mode`` free, so that the shift paths are
repaired as well. There the two test controls are bounded by the shift
period (40 ns) and have no hold check.

Resets
------

Each clock has its own reset, active low. A reset asserts asynchronously
and is released through a ``reset_sync`` on the second rising edge of its
clock, so the chip can drive the reset ports without synchronizing them.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - reset input
     - serves
   * - ``u_core_reset``
     - ``core_clk``
     - ``core_rst_n``
     - every core-domain unit
   * - ``u_fifo_core_reset``
     - ``core_clk``
     - ``core_rst_n`` and ``sdi_rst_n``
     - the SDI FIFO's core side, playout and clock recovery's SDI reference
   * - ``u_fifo_sdi_reset``
     - ``sdi_clk``
     - ``core_rst_n`` and ``sdi_rst_n``
     - the SDI FIFO's SDI side and the SDI output
   * - ``u_ring_reset``
     - ``ring_clk``
     - ``ring_rst_n``
     - the ring node
   * - ``u_ring_core_reset``
     - ``ring_clk``
     - ``core_rst_n`` and ``ring_rst_n``
     - the ring node's ``core_up`` flag

The ring node answers requests with status 1 until the core is out of
reset, and takes frames from the third rising edge of ``ring_clk`` after
``ring_rst_n`` rises. What each reset clears at the ports is listed in
:doc:`interface` (section Resets).

Each reset port has an arrival of zero on its own clock, and the bound
``set_max_delay 11.111 -ignore_clock_latency`` then covers the whole reset
wire, with no hold check. This holds in both modes. In shift mode
``test_mode`` bypasses every synchronizer, so the reset ports reach the
register resets directly and the tester controls them. They must be held
inactive while a chain shifts. The sign-off configuration
(``signoff/iprx.toml``) lists these paths as the crossings of the shift
mode. In the func mode it lists the reset ports as reaching only the
``reset_sync`` chains.

Scan
----

Every flop is a scan flop, and the 10,287 scan registers form eight chains,
balanced within each clock domain. The chains are stitched by location
after global placement (``flow/scripts/post_global_place.tcl``, with the
helpers in ``scan_util.tcl``). Each chain runs down the west half of its
band and back up the east half, so both of its ends lie near its pins on
the north edge. No chain ends on a register that captures data from another
clock. Until the chains are stitched, ``scan_out`` is driven low.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - registers
   * - 0 to 5
     - ``core_clk``
     - 1,643 each
   * - 6
     - ``sdi_clk``
     - 201
   * - 7
     - ``ring_clk``
     - 228

``scan_en`` selects the scan inputs of every register and is the test
enable of every clock gate (sg13g2_slgcp_1). ``test_mode`` bypasses the
reset synchronizers. Both must be 0 in functional use.

Supplies
--------

The block has one supply domain with the nets ``VDD`` and ``VSS``. The SRAMs'
``VDD!`` and ``VDDARRAY!`` pins are tied to ``VDD`` and their ``VSS!`` to
``VSS``. The grid is built by ``flow/scripts/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - Metal1
     - horizontal
     - 0.44
     - 7.56
     - cell rails
   * - TopMetal1
     - vertical
     - 2.2
     - 75.6
     - stripes over the core, tied to the rails and to TopMetal2
   * - TopMetal2
     - horizontal
     - 2.2
     - 75.6
     - straps drawn out to the die edge, the block's supply pins
   * - Metal5
     - across the bars
     - 2.0
     - 25.2
     - over each upright or mirrored SRAM, joining its Metal4 supply bars to
       TopMetal1

An SRAM turned by 90 degrees would get TopMetal1 straps across its bars
instead, through stacked vias.

The supply pins are the TopMetal2 straps themselves, which run the full
width of the die and end at the west and east edges. Run D's final database
has 29 ``VDD`` and 30 ``VSS`` straps. The chip connects its grid to these
straps, and the block has no other supply pin. Sign-off's static IR drop on
run 2 of the first pass (0.20% on ``VDD``, 0.21% on ``VSS`` against a limit
of 3% per rail) was fed with ideal supplies at these pins, so the drop from
the chip's bumps to the straps is not included.

Signals are routed on Metal2 to Metal5, and TopMetal1 and TopMetal2 carry
only the grid.

Port budgets
------------

Each budget is the part of the clock period that the logic outside the
block takes (``set_input_delay`` and ``set_output_delay`` with ``-max``).
The minimum delay is 0.0 ns on every port.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input (ns)
     - output (ns)
   * - MAC streams
     - ``mac_a_*``, ``mac_b_*`` (``tready`` out, the rest in)
     - ``core_clk``
     - 5.0
     - 5.0
   * - frequency word
     - ``freq_word``, ``freq_update``
     - ``core_clk``
     -
     - 4.4
   * - SDI output
     - ``sdi_out_data``, ``sdi_out_valid``
     - ``sdi_clk``
     -
     - 6.7
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 14.0
     - 14.0
   * - scan chains
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 4.0
     - 4.0

These are the func mode's figures, and the locked limits
(``signoff/iprx.limits.toml``) hold the same ones. In the shift mode every
port has 10.0 ns. Inputs are driven by an sg13g2_buf_4, and every output
carries 20 fF.

The budgets do not count from the clock port. Once the tree is built, every
port delay refers to the register whose clock arrival lies nearest the mean
arrival over all registers of its clock, with the SRAMs and clock gates left
out (``at_mean_arrival`` from the sign-off command's
``/opt/signoff/sdc.tcl``, through ``-reference_pin``). Before the tree they
count from the ideal clock. The flow reads the constraints again on the
built tree for this reason (``flow/scripts/post_cts.tcl``). A budget is
therefore met at the chip level only if the chip's clock reaches the block's
registers, on average, when it reaches the logic at the other end of the
port. The block's own insertion delay must be balanced in the chip's tree.
In run D's final database the ``core_clk`` registers lay 3.36 to 4.58 ns
behind the port at the slow corner. The mean for the database handed over is
not yet measured.

Abstract views
--------------

``make views`` (``flow/flow.mk``) writes the hand-off views of the base
revision into ``build/flow/views``, and ``make eco1-views`` and ``make
eco2-views`` those of the ECO revisions into ``build/eco1/views`` and
``build/eco2/views``. ``make views`` first runs ``make repair``, which
repairs the routed database on its extracted parasitics, routes again and
writes the final report and GDS. Each target then runs
``flow/scripts/abstract.tcl`` once for each corner (slow, typ and fast),
each time in an OpenROAD session of its own, and copies sign-off's timing
and IR reports of that revision (``build/signoff/iprx``, ``iprx_eco1``,
``iprx_eco2``) into ``views/signoff``. It fails if sign-off has not run on
the revision. ``make signoff`` makes all three.

Every session reads the final database (``6_final.odb``) with the
functional-mode constraints on the built tree, the final SPEF and
propagated clocks with zero source latency. The input driving cells are
replaced by a transition of 0.1 ns on every input, because
``write_timing_model`` would otherwise count the clock port's driving cell
into every arc.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
   * - ``iprx_slow.lib``, ``iprx_typ.lib``, ``iprx_fast.lib``
     - Liberty timing model of the block at each corner
     - ``write_timing_model -scene``, one session per corner
   * - ``iprx.lef``
     - abstract LEF, with each layer that the block uses as one obstruction
       over the outline
     - ``write_abstract_lef -bloat_occupied_layers``, in the typ session
   * - ``6_final.gds``
     - layout
     - copied from the flow's results
   * - ``6_final.v``
     - netlist with the scan chains
     - copied
   * - ``6_final.spef``
     - extracted parasitics
     - copied
   * - ``6_final.sdc``
     - the flow's constraints, as the flow wrote them
     - copied
   * - ``6_finish.rpt``
     - the flow's final report
     - copied
   * - ``signoff/timing``, ``signoff/ir``
     - sign-off's timing reports by mode and corner, and its IR drop report
     - copied from the revision's sign-off run

The corners are those of the kit's Liberty files: slow at 1.08 V and 125 C,
typ at 1.20 V and 25 C, fast at 1.32 V and -55 C. Each corner has its own
session because with several corners loaded every Liberty view got the slow
corner's clock-to-output. Note that ``6_final.sdc`` holds the flow's
constraints, not a sign-off mode. The sign-off constraints are
``flow/sdc/func.sdc`` and ``flow/sdc/shift.sdc`` with the shared
``iprx.sdc``.

The views are made from committed files and are never committed
themselves, like everything else under ``build/``.

Context count
-------------

The top-level parameter ``CONTEXTS`` sets the number of XOR rebuild
contexts (1 to 4 are supported), and the block is built with 1. The first
synthesis at full size with two contexts gave 46,629 cells without ABC's
buffers, and one context costs about 2,900 cells. Every choice from one to
four lies above the planned 31,000 cells, so the count was set to 1, the
nearest. One context rebuilds a lost row in about 2,040 cycles (2,038 in
the workload run, against a budget of 2,400). Rebuilds wait for one another,
so a matrix with several losses is rebuilt in turn. The bench's stress runs
still rebuild every packet that the model marks recoverable in time.

ECO revisions
-------------

Two functional ECOs follow the frozen RTL. The ports are the same in all
three revisions, and :doc:`eco` gives the changed signals and tests.

.. list-table::
   :header-rows: 1

   * - revision
     - change
     - registers
   * - base
     - as frozen
     - 0x030 reserved, reads 0
   * - ECO 1
     - a media copy needs ``header_ok`` as well as ``frame_ok`` to claim
       its sequence number in the merge
     - ``HEADER_ERRORS`` (0x016) counts the copies that fail it
   * - ECO 2
     - ECO 1 plus clock-recovery holdover, which holds ``freq_word`` after
       N and a half packet times without a good media copy on either path
       (N is ``HOLDOVER.packets``)
     - ``HOLDOVER`` at 0x030 (reset 0x00000800, bit 0 enable, bits 15:8
       packets, bit 31 active)

Each revision is a patch in ``eco/`` on the frozen sources, to be carried
into the routed database of the revision before it by a database script. Its
database lives in its own work folder (``build/eco1`` or ``build/eco2``, as
named in ``signoff/iprx_eco1.toml`` and ``signoff/iprx_eco2.toml``), and its
views must be made from that folder, never from the base revision's
``build/flow``. The database scripts are ``make eco1`` and ``make eco2``
(:doc:`eco`).

State of the block
------------------

The block is not signed off. The newest database is run J after four
rounds of the repair stage (``runs/route_j.rst``), and sign-off ran on it
in full:

- Passed: bench (17 of 17 items), coverage, mutants (28 of 30, 19 of 20
  in control logic), gate simulation (24 of 24), equivalence to the
  synthesized netlist and to the RTL, structure, crossings (7 of 7),
  placement, macros, grid, parasitics, corners, constraints, exceptions,
  routing (no marker, no short), slew, capacitance and fanout, clock-pin
  slew, power (67.2 mW on the workload at typical), IR drop (fed at the
  TopMetal2 pins), LVS, and the kit's DRC deck (no marker; density not
  checked). Setup is met in both modes at every corner (+0.059 ns).
- Open, each listed in ``signoff/pending``: hold at fast on one endpoint
  (-0.035 ns), one antenna net (ratio 289.59 against 200), and the record
  of run 2's figures.
- Our own checks on the same database: utilization 52.5% and aspect 1.533
  pass, the scan shift passes through all 8 chains, and core_clk's
  register skew is 1.286 ns at slow against our bound of 0.5 ns. The
  four-state reset check last ran on the RTL and the synthesized netlist,
  which have not changed since.
- ECO 1 was carried into this database (13 of 300 cells). Equivalence,
  frozen, gate simulation, LVS, routing, clocks and electrical pass on it,
  and its misses are the base's. ECO 2 was carried into ECO 1 of the
  database after three rounds (203 of 300 cells), with equivalence,
  frozen, LVS, routing, clocks and electrical passing. Carried into ECO 1
  of round 4's database it is 202 of 300 cells; sign-off has not run on
  that one.

What has not run:

- IR drop from the chip's bumps.
- DRC, power, IR drop and mutants on either ECO revision of run J, and
  their views.
