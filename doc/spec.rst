iprx specification
==================

iprx is the IP-to-SDI receive block of the gateway chip. It takes two copies
of one SMPTE ST 2022-6 stream from two 10GbE MACs, merges them by RTP
sequence number as in SMPTE ST 2022-7, rebuilds lost datagrams from SMPTE ST
2022-5 row and column FEC, and plays the stream out as 20-bit HD-SDI words on
the SDI clock. It is one flat level in IHP SG13G2, timed at 90 MHz, with 13
SRAMs.

What is seen at the ports and registers is specified in
:doc:`interface`. The units and the signals between them are in
:doc:`microarchitecture`. This note gives the plan: sizes and margins, clocks
and resets, the floorplan and the power grid.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``rx_path`` (A, B)
     - core
     - AXI4-Stream in, parse and check, write each copy into its landing slot,
       one record per copy
   * - ``merge``
     - core
     - one-cycle claim loop, window bitmaps, slot pools, FEC table, sequence
       map, descriptors and arrival log
   * - ``store``
     - core
     - nine bank controllers on nine 2048x64 SRAMs, write FIFOs, arbitration,
       read returns
   * - ``recovery``
     - core
     - scheduler over the FEC table and ``CONTEXTS`` XOR contexts
   * - ``playout``
     - core
     - sequence-order reads, 64-to-20-bit gearbox, give-up and fill
   * - ``sdi_fifo``
     - core, sdi
     - 512x32 two-port SRAM, Gray pointers, SDI time and underrun counters
   * - ``clock_recovery``
     - core
     - PI loop from RTP timestamps and SDI-clock arrival times
   * - ``ring_node``
     - ring
     - ring frames, handshake to the core
   * - ``registers``
     - core
     - configuration, counters and status

Sizes and margins
-----------------

Store. A media copy occupies 175 words from its UDP length on, so a slot is
180 words (30 rows in each of six banks). The 10x5 matrix needs 50 packets
held until its column FEC has arrived, and path skew and the playout lag add
to this. We keep 66 bindable media slots and one landing slot per path, 68 in
all, in 2,040 of the 2,048 rows. FEC copies occupy 177 words and get 192-word
slots (64 rows in each of three banks), 30 bindable for two matrices of 15 FEC
datagrams and two landing slots.

Word interleaving. Word w of media slot s lies in bank (s + w) mod 6, so a
path writing one word a cycle visits each bank every sixth cycle and two
writers collide on one bank at most once before they fall into step. Each
path has an 8-word FIFO in the store, and the fuller FIFO wins a collision.

SRAM read path. Clock to DOUT of the 2048x64 is 9.0 to 9.3 ns at the slow
corner, 9.8 ns with the 5% late derate. The period less 0.334 ns of
uncertainty leaves 0.98 ns for the capture flop's setup, wire and skew, so
DOUT is captured by a plain register beside the macro. A read is therefore
fixed at four edges from the consumer's request register to its return
register (request, pin register, SRAM, DOUT register), and a refused read
returns a miss in its own slot. Address and data inputs have about 5 ns to
spare.

Merge loop. Copies from both paths can complete in consecutive cycles, so
the compare of ``seq - base`` with the window, the bitmap lookup and the claim
are one cycle from ``base`` and the bitmap back to themselves. That is a
16-bit subtract, a 128:1 select and the set, about 14 gate levels. We keep
1.5 ns of slack on it for the ``header_ok`` term that a later revision adds.

Readers. Recovery and playout read the store. Of two reads for one bank in
one cycle the bank takes the reader that it did not serve last, recovery
after reset, and a cycle without a read grant keeps that order, so neither
reader waits more than one turn at a bank. The order shows at the ports only
in the length of a rebuild, which the 2,400-cycle budget bounds from above,
so the testbench checks it at every bank against the reference model's
``read_first`` (``make store-check``).

Recovery. A row rebuild reads nine media words and one FEC word for each of
175 words plus one more FEC word for the SSRC, 1,751 reads. At one read a
cycle, with a refusal in about one read in six, a row takes about 2,100
cycles, inside the 2,400-cycle budget. A column needs five reads a word. Each
context overlaps the reads of two consecutive words, because waiting for all
returns of one word before the next costs 14 cycles a word (2,450 in all).

Playout. The SDI FIFO drains 74.25 / 90 = 0.825 words a core cycle. A 64-bit
word gives 3.2 SDI words, so playout reads the store in 26% of cycles on
average and 31% at the peak of a packet. The FIFO's 512 words cover 6.9 us.
Playout gives up a packet that is not complete once the FIFO holds fewer than
``LOW_WATER`` (128) words, 1.7 us before it would run empty, and replaces its
payload by 1,376 zero bytes so that the 20-bit phase holds.

Clock recovery. The 27 MHz RTP clock and the 74.25 MHz SDI clock are in the
ratio 4 to 11, so the phase error per packet is 4 dT - 11 dts in units of
1/297 MHz. Arrival times come from a counter on the SDI clock, so the loop
sees the SDI clock that it steers.

With ``kp_shift`` at 0 a phase error of one unit moves the frequency word by
one LSB, 2^-28 of the SDI frequency. A packet lasts 2,201.6 units, so the
proportional path alone closes the loop with a gain of 2,201.6 x 2^-28 =
8.2e-6 a packet, a time constant of 122,000 packets (0.9 s). The integrator
at the reset ``ki_shift`` of 18 damps the loop at about 0.7. The lock time
comes from the closed-loop model ``model/cr_settle.sv`` (``make cr-settle``),
which runs the reference model's loop arithmetic for 20 s of stream on
arrival counts from an SDI clock that takes every new word at once:

.. list-table::
   :header-rows: 1

   * - sender
     - SDI clock first as fast
     - within 1 ppm from
     - within 0.1 ppm from
   * - +20 ppm
     - 1.45 s
     - 5.76 s
     - 10.75 s
   * - -20 ppm
     - 1.45 s
     - 5.76 s
     - 10.77 s

The damping comes from the proportional path, which is already at its
largest with ``kp_shift`` at 0, so no gain setting locks much faster. With
``kp_shift`` at 0 the model gives 7.6 s at best over ``ki_shift`` 0 to 20
(at 1). The RTL loop is run with both shifts at 0 in ``make cr-settle-rtl``,
where the SDI clock must first reach the sender's frequency after as many
copies as the model gives for some start phase of the SDI clock (625 to 700
at +20 ppm, 397 to 472 at -20 ppm).

Context count
-------------

The first synthesis at full size, with two contexts, gave 46,629 cells
(817,456 um2) without the buffers that ABC inserts, and 93,743 with them,
of which 10,040 were flops. One context costs about 2,900 cells. Every
choice from one to four contexts lies above the planned 31,000 cells, so we
set ``CONTEXTS`` to 1, the nearest. One context keeps a row rebuild at about
2,040 cycles (workload run), and rebuilds wait for one another, so a matrix
with several losses is rebuilt in turn. The testbench's stress runs still
rebuild every packet that the model marks recoverable in time.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - period (shift)
     - setup uncertainty
   * - ``core_clk``
     - 11.111 ns
     - 40 ns
     - 0.334 ns
   * - ``sdi_clk``
     - 13.468 ns
     - 40 ns
     - 0.405 ns
   * - ``ring_clk``
     - 40 ns
     - 40 ns
     - 1.2 ns

The clocks are asynchronous. The crossings are the SDI FIFO pointers, the
SDI time and underrun counters (Gray codes through two-flop synchronizers),
and the ring handshake (``reg_req`` and ``reg_ack`` through ``sync_bit``,
address and data held stable). Each is bounded by ``set_max_delay
-ignore_clock_latency`` of at most one core period with ``set_false_path
-hold``.

Resets assert asynchronously and release through ``reset_sync`` on the second
edge. The SDI FIFO, playout and the clock recovery's SDI reference see the
AND of the core and SDI resets, synchronized into each clock. The ring node
sees the AND of the core and ring resets as its ``core_up`` flag, which clears
its handshake at once when the core reset asserts and answers requests with
an error until the core is out of reset. ``test_mode`` bypasses every
synchronizer so that scan controls the resets.

Every flop is a scan flop. Chains 0 to 5 are on ``core_clk``, chain 6 on
``sdi_clk`` and chain 7 on ``ring_clk``, balanced within each domain and
stitched by location after global placement. No chain ends on the first
stage of a synchronizer. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1
by case analysis and every clock runs at 25 MHz. Clock gates (sg13g2_slgcp_1
through ``clock_gate``) take ``scan_en`` as their test enable.

Floorplan
---------

The nine 2048x64 macros are 784.5 x 626.7 um with all signal pins along one
long edge. They stand in three tiers of three:

- top tier, media banks 0 to 2, R0, against the north edge, pins down;
- channel A, 210 um, with the six media bank controllers;
- middle tier, media banks 3 to 5, mirrored, pins up;
- bottom tier, FEC banks 0 to 2, R0, pins down, 10 um below the middle tier;
- channel B, 106 um, along the south edge, with the FEC bank controllers.

The columns are 140 um apart. Over a bank only Metal5 is open, so every
vertical wire between channel A and channel B must pass through a column gap
or a strip; with 80 um gaps the first global route overflowed on Metal4 over
the middle and east columns (``runs/first_pass.rst``). Soft blockages keep
placement density low in the gaps and at the channel mouths. The west strip
holds both receive paths, merge, recovery and the sequence map and descriptor
macros, pins east. The east strip holds playout, the SDI FIFO macro with its
read port toward the east edge, clock recovery, the arrival log, ring node
and registers.

The outline is fixed at RTL freeze for 48% utilization (standard-cell area
but fill over core area less macro area) on the routed netlist, in a
rectangle of about 3:2, which we take as an aspect ratio from 1.35 to 1.65.
The stack sets the core height at 3 x 626.7 + 210 + 10 + 106 = 2,206 um
(2,207.5 um in whole rows). The first full pass ran on a core 3,310.1 um wide
(aspect 1.50), sized for the cell area expected after the tree. Its routed
netlist has 1,329,534 um2 of cells, 51.0% of that core less the 4,702,457
um2 of macros, so 48% needs a core 3,384.96 um wide at the same height. This
is the frozen outline:

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (mm2)
   * - core
     - 3,384.96
     - 2,207.52
     - 7.472
   * - die
     - 3,405.12
     - 2,230.20
     - 7.594

The core's aspect ratio is 1.533 (``runs/first_pass.rst``). The die adds
10 um of margin on each side, rounded to sites and rows.

Signals are routed on Metal2 to Metal5. The global router sees TopMetal1
without capacity, since with Metal5 as its top layer it closes Metal5 over
every SRAM. Over a turned SRAM, Metal5 obstructions cover the bands of
the supply grid's via pads, which close about 44% of the macro's height
to wires that cross it.

Clock trees
-----------

Each clock has one tree from its port, built with sg13g2_buf_4 and
sg13g2_buf_8 and at most eight sinks on a net. The SRAM clock pins and the
clock gates form the tree builder's macro branch, apart from the registers.
Every clock gate is copied before the tree is built, once for each group of
at most eight registers that lie together, so that the gates are leaves of
the main tree and their enables are timed against nearly the registers'
clock. The flow reads the constraints again on the built tree, so that port
budgets count from the mean arrival at the registers.

Power
-----

Metal1 rails, TopMetal1 vertical and TopMetal2 horizontal straps, and Metal5
straps over each SRAM that join its Metal4 supply pins to TopMetal1. The
block's supply pins are on TopMetal2. Static IR drop must stay within 3% per
rail.

RTL freeze
----------

The RTL is frozen at commit f24c7fb ("Pipeline the merge's state updates"),
the RTL of the first full pass, together with the outline above. From here
on an RTL change needs a reason from a report, a review or a failing test,
and its commit message names it. The first full pass called for no RTL
change: its misses are in the layout and the flow (``runs/first_pass.rst``).

Later revisions
---------------

- The claim loop carries ``header_ok`` from the start and keeps 1.5 ns of
  slack for it.
- Clock recovery has a packet-seen strobe and an explicit integrator update
  enable, and register address 0x030 is kept free and reads 0.
- Placement density near merge and clock recovery stays below 60%, so that
  up to 300 cells fit without moving the SRAMs or the clock tree.

ECO revisions
-------------

Two functional ECOs follow the frozen RTL. Each is a patch in ``eco/`` that
``make`` applies to a copy of the frozen sources, and a script on the routed
base database. The base revision stays as this note describes it. What the
revisions change at the ports and registers is in :doc:`interface`, and
:doc:`eco` lists the changed signals, the tests and the measured results.

ECO 1 adds ``header_ok`` to the claim. In merge, ``media_ok`` gains
``record_header_ok``, which comes from the two waiting-record registers
through the 2:1 select on ``record_path``. At the slow corner that is a
flop and a mux, about 1.5 ns into the cycle by estimate, while ``in_window``
and ``seq_claimed`` take most of it, so the new term joins ``media_claim``
at an AND whose other input is the late one. The header error event no
longer depends on the window test at all. No flop is added. Note that the
1.5 ns kept for this term is a synthesis figure: after placement on the
frozen outline the loop's event path (``loop_seq`` to ``ev_fec_dropped``)
missed setup by 0.207 ns (``runs/place_repair.rst``), so the ECO must put
the term on the early side of that AND.

ECO 2 adds holdover to clock recovery. A packet time is 550.4 SDI words,
7.413 us, or 667.15 core cycles, and the tick counter counts 667. Its first
tick comes 1,000 cycles (one and a half packet times) after each media copy
on either path, and the next ones 667 cycles apart. With both paths in step,
N packets lost on both leave a silence of N + 1 packet times, and holdover
starts after N + 0.5, so N lost packets start it and N - 1 do not, with
333 cycles of margin each way. A path skew of d cycles shortens the silence
by d, so the count holds for skews below 333 cycles. Counting 667 for
667.15 cycles loses 38 cycles at the largest threshold of 255 packet times.

.. list-table:: Cell budget, Yosys and ABC on the changed modules at the slow corner
   :header-rows: 1

   * - revision
     - module
     - flops added
     - cells, base of the revision
     - cells, revision
     - difference
   * - ECO 1
     - ``merge``
     - 0
     - 13,183
     - 13,209
     - +26
   * - ECO 2
     - ``clock_recovery``
     - 19
     - 2,855
     - 2,952
     - +97
   * - ECO 2
     - ``registers``
     - 9
     - 2,925
     - 2,960
     - +35

The differences come from synthesizing each module alone from scratch, so
they include ABC's rearrangement of unchanged logic. The logic change of
ECO 1 is one more input at ``media_ok`` and a new four-input term for the
header error event. Both stay well below the 300 cells that an ECO
may add or move, provided the database script patches at ``media_ok``
rather than copying the fan-in cones of every register that reads it
(``claimed``, ``base``, ``head_offset`` and the landing queues), which
would take most of merge's window test.
