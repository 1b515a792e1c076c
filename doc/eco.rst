iprx ECO revisions
==================

iprx has two functional ECOs after netlist freeze. ECO 1 lets only copies
that pass their header check claim a sequence number. ECO 2, for the next
stepping, adds holdover to clock recovery. Each revision is a patch in
``eco/`` on the frozen sources (``eco1.patch`` on the base, ``eco2.patch`` on
base and ECO 1), which ``make eco1-src`` or ``make eco2-src`` applies to a
copy in ``build/eco1/src`` or ``build/eco2/src``. Each has its own design
file (``eco/design_eco1.json``, ``eco/design_eco2.json``) and sign-off
configuration (``signoff/iprx_eco1.toml``, ``signoff/iprx_eco2.toml``), with
the locked limits, a ``[frozen]`` table against the routed database that
its script starts from (the base for ECO 1, ECO 1's for ECO 2), and a goal
of at most 300 cells added or moved. The frozen sources and their
flow are unchanged, so ``make`` still builds the base revision.

The behaviour at the ports and registers is in ``doc/interface.rst``
(sections ECO 1 revision and ECO 2 revision), and the budgets in
``doc/spec.rst`` (ECO revisions). The review rows are E1 to E16 in
``doc/design_review.rst``.

ECO 1: header check at the claim
--------------------------------

The change is in ``rtl/merge.sv`` alone.

.. list-table::
   :header-rows: 1

   * - signal
     - base
     - ECO 1
   * - ``media_ok``
     - ``~record_fec & record_frame_ok``
     - ``~record_fec & record_frame_ok & record_header_ok``
   * - ``ev_header_error``
     - ``op_record & media_claim & ~record_header_ok``
     - ``op_record & ~record_fec & record_frame_ok & ~record_header_ok``

On the one-cycle loop, ``base`` and ``claimed`` go through the window test
(``in_window``, ``below``, ``seq_claimed``) into ``media_claim`` and
``set_claimed`` and back into ``claimed``. ``record_header_ok`` is a select
of two flops by ``record_path`` and enters at ``media_ok``, the early input
of ``media_claim``. Everything that takes ``media_ok`` follows from it:
``media_open`` (the first copy sets ``base``), ``media_duplicate``,
``media_late``, ``media_beyond`` and with it the resynchronization count,
``take_keep`` (a failing copy's slot is freed when it lands) and the
``beyond_count`` clear. No flop is added.

The reference model drops a failing media copy after counting it in
``HEADER_ERRORS``. It counts an FEC copy that fails its header check, or that
meets a closed window, as dropped. The base plans had neither, and a window
can now stay closed while copies arrive.

Cell estimate: a few gates of logic change, +26 cells when merge is
synthesized alone with and without the patch (Yosys and ABC, slow corner
Liberty), where ABC also rearranges unchanged logic. The database script
must patch at the ``media_ok`` net. Copying the fan-in cones of the
registers that read it would take in the window test.

ECO 2: clock-recovery holdover
------------------------------

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/clock_recovery.sv``
     - ``copy_seen`` (a media copy with ``frame_ok`` on either path),
       ``tick_count`` (10 bits, 999 after a copy, then 666), ``silence``
       (8 bits, saturating), ``holdover`` (flop, output); ``loop_run`` now
       ``cfg_enable & sdi_up_q & ~holdover``
   * - ``rtl/registers.sv``
     - ``HOLDOVER`` at 0x030 with ``cfg_holdover_enable`` (reset 0) and
       ``cfg_holdover_packets`` (reset 8); bit 31 reads ``holdover``
   * - ``rtl/iprx.sv``
     - wiring of the three signals between the two units

``loop_run`` is the loop's run and integrator update enable, so holdover
stops ``packet_seen``, the update steps and the integrator, and clears
``have_reference``. That is why the first reference copy after holdover
only sets a new reference.

The 19 flops in clock recovery run every cycle and join the unit's ungated
``core_clk`` leaf, with ``step`` and ``have_reference``. The 9 configuration
flops join the registers' access gate (``u_access_gate``). Cell estimate:
+97 cells in ``clock_recovery`` and +35 in ``registers`` when each is
synthesized alone, 132 in all, 28 of them flops.

Database scripts
----------------

Each ECO is applied as a script to the routed database it starts from, and
``make eco1`` or ``make eco2`` runs it whole: synthesis of the patched copy
with the base's settings into ``build/eco1`` or ``build/eco2``, the patch,
the route and the final report and GDS in that folder. ECO 1 starts from
``FLOW_WORK`` (default ``build/flow``), ECO 2 from ``build/eco1``.

.. list-table::
   :header-rows: 1

   * - script
     - does
   * - ``flow/scripts/eco_dump.tcl``
     - writes the start database's ports, cells, places and connections
   * - ``flow/scripts/eco_patch.py``
     - computes the patch from the start's synthesized netlist, the dump and
       the ECO synthesized netlist
   * - ``flow/scripts/eco_check.py``
     - applies the patch to the dump in memory and compares every end point
       with the ECO netlist on the 2,048 patterns, before any routing
   * - ``flow/scripts/eco_apply.tcl``
     - applies it to the routed database and routes the changed nets again
   * - ``flow/scripts/eco_repair.tcl``
     - the flow's repair stage, run once on the ECO database with only the
       patch's nets and the cells on them open (``IPRX_REPAIR_KEEP``); every
       other cell and net of the start database is kept. The data nets of
       the failing slow-corner setup paths that pass through the patch open
       too, at most ``IPRX_ECO_PATH_LIMIT`` paths (100), with the cells on
       them (``flow/scripts/eco_open_paths.tcl``). It sizes those cells,
       buffers those nets, routes again and repairs antennas
       (``IPRX_ECO_REPAIR_ROUNDS``, default 1); it swaps no pins and clones
       no gates, since either moves a pin of an open cell off a kept net
       (ODB-0372). The base's tree is kept: the stage's clock-pin slew split
       does not run on an ECO. Its diodes go in with every placed cell
       locked, so that only the diodes are placed
       (``flow/scripts/eco_repair_finish.tcl``)
   * - ``flow/scripts/eco_count.py``
     - counts cells added, removed and moved against the start database,
       after the repair, so that its buffers and diodes count too

The patch is found in these steps:

- Every register input, clock gate enable, macro input and output port is an
  end point. Registers, macros and ports are cut points, matched by name.
  Each net gets a signature over 2,048 patterns, and every end point of the
  start's synthesized netlist must have the same signature in the database,
  or the database is not that netlist's.
- An ECO end point whose signature differs has changed. One with an equal
  signature is proved unchanged with z3 where its cone holds a new or nearly
  constant function. A refuted proof gives a counterexample, which goes into
  the signatures.
- Rectification looks for a database net whose loads, moved to one new gate
  of the net and an existing net (or to a copy of a new ECO function),
  make every end point behind it right on all patterns. The best such net is
  taken, and the search runs again until nothing is gained. In the first
  stage only a net that mends two or more end points is taken.
- An end point that is still wrong keeps its start net behind one new gate
  (a select): where an ECO net is set, the pin reads another ECO net or a
  constant (``mux2_1``, or ``or2``, ``and2``, ``nand2b``, ``nor2b``), and
  elsewhere the start net. Each candidate is proved with z3 and is taken
  only when it costs fewer gates than a copy of the end point's cone. A
  refuted candidate's counterexample goes into the signatures. A read mux
  that gains an address takes its decode and the new register this way:
  the address 0x030 is set in about one random pattern of 4,096, so single
  net fixes that were right only on the patterns had copied up to 48
  gates of the restructured ECO mux for each read data bit.
- What is left is copied from the ECO netlist, cone by cone, with existing
  nets as cut points where z3 proves them equal. New registers take the
  scan master, join a clock leaf of registers that share their clock net in
  the ECO netlist (below the fanout limit of 8) and go into the chain
  ahead of a register on that leaf.
- Gates left without loads are removed if their names begin with an
  underscore, which the ``[frozen]`` placement check allows. Other dead
  buffers stay.

The apply script follows ``eco_repair.tcl``: incremental global route, the
edits, legalization of the new cells only, destruction of the wires of every
net whose pins changed, a detailed route of four passes, the antenna check,
fill and ``global_connect``. A detailed route that stops on a pin without
access (DRT-1231) clears the wires of the named cells' nets and runs again.
Antenna repair is off by default (``IPRX_ECO_ANTENNA_ROUNDS``), since the
routed base has antenna violations of its own and a repair round adds
diodes across the block.

The patch check stops the target before routing when an end point of the
patched dump differs from the ECO netlist, a net gets two drivers or a line
of the patch does not parse. It simulates; it does not prove.
``make eco-check-fail`` drops the first connection of ECO 1's patch and
shows the check failing (312 end points differ). On ECO 2's first patch
(run D's database) it found the 26 registers that sign-off's ``equiv``
failed: the cone copy took an inverter for a buffer, since both functions
read one name, and left it out. The copy now keeps inverters.

The count fails above 300 cells added and moved (``ECO_LIMIT``), and
``make eco-count-fail`` shows it failing against a start that is not the
ECO's. The equivalence proof of record is sign-off's ``equiv`` check against
``files.synth``, the ECO's own synthesized netlist.

Tests
-----

The bench's design file holds at most twelve runs, and every base run must
pass on each revision. An ECO plan therefore runs after a base plan in the
same simulation: with ``+then=NAME`` the bench plans the base run as usual,
then NAME from 4,000 cycles after the base run's end, starting with a
resynchronization by ``CONTROL.resync``. The base plan's frames, writes,
reads and checks are the same as in its own run. Path delays and gap rates
are cleared between the plans.

.. list-table::
   :header-rows: 1

   * - revision
     - runs in its design file
   * - ECO 1
     - the twelve base runs, with ``test=errors`` replaced by
       ``test=errors,then=header``
   * - ECO 2
     - as ECO 1, with ``test=contention`` replaced by
       ``test=contention,then=holdover``

Plan ``header`` (epoch 14, B 40 cycles behind A, ``FORMAT`` 0x0C0DE001):

.. list-table::
   :header-rows: 1

   * - packets
     - case
   * - 0
     - A fails the format check; B's copy opens the window
   * - 5, 6, 17, 23
     - one copy fails the UDP length or the media header check, on A or on B;
       the other plays
   * - 12
     - both fail; rebuilt from its row or column
   * - 36
     - both fail, row and column FEC lost on both paths; given up
   * - 40, 43
     - the failing copy (A, then B) ends one cycle before the good copy
   * - 41, 44
     - the failing copy (B, then A) ends one cycle after the good copy
   * - 42
     - A fails, both end in the same cycle
   * - 1, 20
     - an FEC copy fails its header check (column FEC on B, row FEC on A);
       dropped, not a header error

Plan ``holdover`` (epoch 15, sender 1,000 ppm fast, SDI clock following
``freq_word``, reference path A, B 30 cycles behind, ``CR_GAIN`` 0x0602,
threshold 4):

.. list-table::
   :header-rows: 1

   * - packets lost
     - case
   * - none
     - ``HOLDOVER`` reset value, write of 0x0401 and read back; holdover is
       already on when enabled, since the paths had been silent
   * - 15 to 24 on B, 28 to 35 on A
     - one path silent: no holdover, normal update after A's gap
   * - 45 to 47 on both
     - one packet time less than the threshold: no holdover
   * - 55 to 58 on both
     - the threshold: holdover, held word, new reference and updates after
   * - 78 to 87 on both
     - ring reset during holdover
   * - 92 to 101 on both
     - SDI reset during holdover
   * - 110 to 119 on both
     - core reset during holdover, then the loop enabled again

The bench checks holdover through its own model of the loop: every copy
with ``frame_ok`` on either path ends a silence, and one longer than
667 N + 337 cycles means that the next reference copy sets a new reference
and that a reference copy in the ending cycle gives no update. It then
checks every ``freq_update`` and ``freq_word`` as before. A copy within 12
cycles of the threshold is a plan error. ``HOLDOVER.active`` is checked
against the same timing on every read. In ``test=ring`` the reserved-address
writes move to 0x031, and ``HOLDOVER`` is written with all ones, a pattern and
its reset value and read back.

Results
-------

.. list-table::
   :header-rows: 1

   * - command
     - verdict
     - items
     - runs
   * - ``make eco1-bench JOBS=3``
     - SIGNOFF PARTIAL (lock, design, bench passed)
     - bench 17 of 17
     - 12 of 12, 49 s in all
   * - ``make eco2-bench JOBS=3``
     - SIGNOFF PARTIAL (lock, design, bench passed)
     - bench 17 of 17
     - 12 of 12, 54 s in all

Both give the base figures: ``bench_rebuild_cycles`` 2038,
``bench_input_stall_cycles`` 0 and ``bench_playout_underruns`` 0. Both
exceed the 40 s that the tool aims at for all runs together, and the tool
notes it.

``make eco1-mutants JOBS=3`` and ``make eco2-mutants JOBS=3`` (lock,
design, bench, mutants and coverage on the copy) passed every group they
ran:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - ECO 1
     - ECO 2
   * - mutants caught, all
     - 85%
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants caught, control
     - 70%
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - lines, branches covered
     - 90%
     - 98.8%, 97.5%
     - 98.8%, 97.5%

Both draws are the base revision's, with the same three survivors (6, 16
and 111, which the README discusses). Neither has a mutant in the changed
lines, and no line or branch of the holdover code is among the uncovered
points. The saturation of ``silence`` at 255 packet times is not reached by
any run.

Hand-made faults were therefore run on scratch copies:

.. list-table::
   :header-rows: 1

   * - fault
     - result
   * - ECO 1 bench on the base ``merge``
     - fails (``DUPLICATES``, ``HEADER_ERRORS``, ``RECOVERED``, SDI output)
   * - header error term without ``record_frame_ok``
     - fails the header plan (5 errors)
   * - header error term without ``~record_fec``
     - passed every run, which led to the two FEC copies with failing
       headers in the plan; now fails it (3 errors)
   * - ``loop_run`` without ``~holdover``
     - fails the holdover plan (31 errors, the first a ``freq_update`` with
       no reference copy after the four-packet silence)
   * - ``silence > cfg_holdover_packets`` in place of ``>=``
     - fails the holdover plan (29 errors)

Not run: gate simulation, equivalence, and every layout and timing check,
because the ECO databases do not exist yet. The Murphi models have no
header check and were not changed or run.
