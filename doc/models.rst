iprx protocol models
====================

Two Murphi models check the rules of ``interface.rst`` and
``microarchitecture.rst`` that decide where a media packet lives in the
store. ``model/murphi/slot_lifecycle.m`` follows each store slot through
its life at the level of messages between the paths, the merge, recovery
and playout. ``model/murphi/merge_pipeline.m`` follows the merge loop cycle
by cycle, with its priority, waiting registers, handshakes and the landing
slot refill. Both are checked exhaustively with Rumur, a Murphi model checker
(Debian package ``rumur``).

Both models fail on the rules as first written. Each failing rule has a
switch in the model's constant section: 1 selects the rule described under
Findings below, and 0 the rule as first written. The RTL and the testbench
must follow the rules with the switch at 1.

Running the models
------------------

.. code-block:: sh

   apt-get install -y rumur
   make -C model/murphi all              # both models, fails on any error
   make -C model/murphi counterexamples  # each switch at 0, each must fail

Generated C, binaries and logs go to ``build/model/``. The verifiers are
compiled with ``cc -O2 -mcx16 ... -lpthread`` and run 4 threads.

.. list-table:: Results with the rules below (4 threads)
   :header-rows: 1

   * - model
     - size
     - states
     - run time
   * - slot_lifecycle.m
     - 4 slots
     - 306,905
     - 16 s
   * - slot_lifecycle.m
     - 5 slots
     - 807,040
     - 66 s
   * - merge_pipeline.m
     - MARK 2, LANDING_GAP 7
     - 1,641,786
     - 118 s
   * - merge_pipeline.m
     - MARK 5, LANDING_GAP 10
     - 3,547,066
     - 291 s

``make all`` runs the first and third rows in about three minutes. The other
two were run by hand with the constants changed, and with ``MARK`` 5 a
``LANDING_GAP`` of 9 fails as expected.

The slot life cycle model
-------------------------

A slot is in exactly one of these states: free, landing (owned by a path),
bound (a received copy, complete), rebuild target (claimed by recovery, not
complete), rebuilt (complete), playing (read by playout) and released
(played or abandoned, waiting until no context marks it). Each rule of the
model is one message taken by its receiver, in any order:

- A path lands a copy in its landing slot and the merge takes its record,
  with frame error, late, in window (any of the 4 offsets) or beyond the
  window as its content.
- The merge refills a path's landing slot from the free slots.
- An FEC copy is accepted into the FEC table, and retired once its last
  member is below ``base``.
- The recovery context finds a ready group, claims, is granted or refused,
  looks up and marks its member, rebuilds and sends its completion, which
  the merge takes later.
- Playout plays or gives up the packet at ``base`` and releases the slot.
- A register resync, an SDI reset and its end, and the resync to a copy
  beyond the window.

.. list-table:: Size of slot_lifecycle.m
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``SLOTS``
     - 4
     - media slots, 2 of them landing
   * - ``WINDOW``
     - 4
     - window of sequence numbers
   * - ``DELAY``
     - 2
     - ``PLAYOUT_DELAY``
   * - ``RESYNC_COUNT``
     - 2
     -

One FEC group protects 2 members, and there is one recovery context.
Sequence numbers are kept as offsets from ``base``, with everything at or
below ``base`` - 2 folded into one value, so the model needs no modulo
arithmetic. A message that its receiver does not expect (a record without
its landing slot, a completion for a slot that is no rebuild target, a
release of a slot that is not played, a context marking a free slot) is an
assertion. The invariants are:

- Every landing slot belongs to exactly one path and every path's landing
  slot is landing.
- Bound and rebuilt slots hold a sequence number in the window, so none
  leaks past ``base``.
- A rebuild target is owned by the context or by its waiting completion, and
  a playing slot by playout (or by the resync that follows an SDI reset).
- No free slot is marked in use, read by playout or named by a completion.
- ``claimed`` and ``complete`` match the slots, and no two slots hold one
  sequence number.
- After any resync only landing slots are held.

Freeing a slot that is already free, or one that a context marks, is an
assertion. A rebuild reads its member only when the member's slot still
holds that packet, and playout plays only a bound or rebuilt slot. The
liveness property says that from every reachable state playout can still
advance ``base``. Rumur's deadlock check is on as well.

The model leaves out all timing except the one bound under Findings, packet
data and the SRAM pipelines, the FEC landing slots (an FEC datagram is one
table entry with its in-use mark), more than one context and more than one
group, the sequence map except its entry for ``base`` - 1, and all
counters.

The merge pipeline model
------------------------

One rule is one core clock cycle. Its parameters are the inputs of the
cycle: whether each path starts a frame, the content of the record the loop
takes, playout's advance or release, recovery's new claim or completion, and
a register resync. The edge then takes one loop operation by priority
(advance, resync, record of A, record of B, completion, claim) and updates
the waiting registers, the ``claimed`` and ``complete`` bitmaps at
``seq`` mod ``WINDOW``, ``base``, the claim handshake, the release mask with
the ``in_use`` marks, the landing slots and the paths.

A frame is cut down to one cycle that is both its word 0 (where the landing
slot is sampled) and its last beat, because a longer frame only puts more
time between the sample and the record. The next frame of a path comes at
least ``FRAME_GAP`` cycles later. The record reaches the waiting register so
that the loop can take it ``MARK`` cycles after the last beat. By the
microarchitecture this is 5 cycles with no bank contention and more with a
backlog in the store FIFO. ``MARK`` is a pure delay, so the model is run
with 2 and the landing result is stated as ``MARK`` + 5. The run with 5
confirms it.

.. list-table:: Size and timing of merge_pipeline.m
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``SLOTS``
     - 4
     - media slots, 2 of them landing at reset
   * - ``WINDOW``, ``SEQS``
     - 4, 8
     - window, sequence numbers modulo 8
   * - ``DELAY``
     - 2
     - ``PLAYOUT_DELAY``
   * - ``FRAME_GAP``
     - 6
     - last beat to the next word 0 of a path, at least
   * - ``MARK``
     - 2
     - last beat to the record in the waiting register
   * - ``REFILL``
     - 4
     - landing refill latency as first written
   * - ``LANDING_GAP``
     - 7
     - gap after which a frame must find a landing slot

``base`` is kept below ``WINDOW`` by moving every stored sequence number down
by ``WINDOW`` when it wraps, which changes neither offsets nor bitmap
indices. The invariants are those of the slot model for the same states.
The assertions add that no record reaches a full waiting register, that no
completion reaches a full completion register, that no frame lands in a
slot whose record is still on its way, and that a frame coming
``LANDING_GAP`` cycles or more after the previous one finds a landing slot
unless the free mask is empty in that cycle.

Copies of one sequence number from A and B in the same or consecutive cycles
need no special rule: the loop takes one record a cycle, and the bitmaps are
flops, so the second copy sees the first one's claim.

The model leaves out the FEC table and its retirement, which is the lowest
operation and waits for every other, the resync to a copy beyond the window
and the SDI reset (both covered by the slot model), the arrival log and path
skew, the read timing of the sequence map and descriptor SRAMs, and bank
contention in the store except as ``MARK``. Recovery is one claimant that
marks, at its grant, the member just below its target when that member is
complete.

Interpretations
---------------

The documents leave some points open. The models fix them as follows, and
the RTL must do the same:

- "No media slot is bound" (the single-copy resync) means that no sequence
  number in the window is claimed.
- The run of consecutive copies beyond the window counts media copies with
  ``frame_ok``. Any other media copy with ``frame_ok`` restarts it, and a copy
  without ``frame_ok`` leaves it unchanged.
- FEC copies are dropped while the window is inactive.
- A path left without a landing slot because the free mask was empty gets
  one in the cycle a slot comes free.
- The free mask serves the loop's own pop (claim grant or binding record)
  and the refills of both paths in one cycle, in that order. If that is too
  deep for timing, the refills can come from pre-picked spare slots.
- A completion for a packet that playout gave up is freed through the
  release mask, like a played slot.
- Playout handles one packet at a time and releases it before its next
  advance. An SDI reset makes playout forget the packet it reads, and the
  resync at the end of the reset frees that slot.
- A member missing from the sequence map when the context looks it up has
  no defined handling, so the model treats it as an error.
- A given-up target's rebuild ends within 4 packets of ``base``. This holds
  for the stated 2,400 cycles and only keeps the small sequence space of
  the model from wrapping.

Findings
--------

Each finding below was a counterexample against the rules as first written.
``make counterexamples`` reproduces all of them. Each one names the
testbench scenario that must be added.

Landing slot reused before its record is taken
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switches ``GUARD_LANDING`` (slot model) and ``LANDING_HANDOVER`` (pipeline
model). A path keeps its landing slot until the merge binds it, and the next
frame may start while the record waits. In the pipeline model (with
``MARK`` 5) A's frame ends in cycle 1 and its record reaches the merge in
cycle 6, where a register resync takes the loop. A's next frame samples the
landing slot in cycle 7, while that slot still holds the record that is about
to bind it. With the stated refill of 4 cycles after the record, a frame 6
cycles after the previous one also finds no landing slot although slots are
free.

Rule change: the path treats its media landing slot as spent from the last
beat of a frame that wrote words until it has sent the record, and the merge
holds ``land_valid`` low from the record's arrival until the loop has taken
it. A binding record takes the new landing slot in the same cycle. A frame
whose word 0 comes earlier is discarded and counted in ``NO_SLOT_DISCARDS``.
The landing slot is then back within ``MARK`` + 5 cycles of the last beat
(10 cycles without store contention), unless the free mask is empty. The
worst case has B's record waiting behind a resync or an advance and A's
record. The FEC landing slot needs the same rule, which the model does not
cover. At the stated rates the media frames of one path are hundreds of
cycles apart, so no frame is lost.

Testbench: send two media frames on A with 6 idle cycles between them while
B's record and an advance are due, and check that the second frame is
discarded and counted and the first is played intact. Then check that a frame
whose word 0 comes 10 cycles after the previous last beat, with no store
backlog, is received.

A member released before the context marks it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``MEMBER_MARK_BOUND`` (slot model). Members are marked after the
grant. Without timing, the context is granted, looks up its member, and
before it marks the slot, playout plays ``base`` and then the member and
releases it. The context then marks and reads a free slot (or one that a
path is refilling).

The rule is safe only because of timing, and the timing is now a rule:
the merge answers a claim within 6 cycles (only one advance, one resync,
two records and a completion can go first), the context marks its FEC slot
and members within 32 cycles of the grant, and playout takes at least 172
cycles for one packet, so ``base`` moves at most once between the context's
ready check and its last mark. The model allows one advance in that time
and passes. Both bounds should be SVA assertions in the merge and recovery.
If they cannot be kept, the context must mark its members and FEC slot
before it claims and check afterwards that they are still complete.

Testbench: rebuild a row whose first member is at ``base`` + 1 when the claim
is granted, with the SDI FIFO below ``LOW_WATER`` so that playout advances
over that member at once. The rebuilt packet must be correct, and
``SLOT_ERRORS`` must stay 0.

Completion pulse lost to a busier operation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switch ``COMPLETE_HELD`` (pipeline model). ``complete_valid`` is a pulse, but
the loop takes it only in a cycle with no advance, resync or record. In the
counterexample the completion comes in the cycle of an advance, so it is
lost. The rebuild target is then never freed, and its sequence number stays
claimed until playout gives it up.

Rule change: the merge loads ``complete_valid`` with its sequence number and
slot into a waiting register, like a record, and the completion operation
takes it from there. With several contexts, either the register holds one
entry per context or recovery waits until the previous completion is taken.

Testbench: finish a rebuild in the cycle playout advances and both paths'
records wait. ``RECOVERED`` must count it and the packet must be played, not
filled.

Completion or release after a resync
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Switches ``RESYNC_DROPS_COMPLETE`` (slot model) and ``RESYNC_FENCE``
(pipeline model). A resync frees every held slot at once, but recovery and
playout only act on the resync pulse in the next cycle. A completion that
waits in the merge, or a ``complete_valid`` or ``release_valid`` in the
resync cycle or in the pulse cycle, then names a slot that is already free
and may already be a landing slot again. In the pipeline counterexample
playout releases its packet in the cycle the loop takes a register resync.

Rule change: the resync clears the completion register, and the merge
ignores ``complete_valid`` and ``release_valid`` in the resync cycle and in
the cycle of the resync pulse. Recovery and playout drop them on the pulse.

Testbench: write ``CONTROL.resync`` so that the resync is taken in the cycle
playout releases a packet, and again while a rebuild completes. End an SDI
reset the same way. After each resync the merge's free mask must hold all 66
storage slots, and no later copy may be lost to ``NO_SLOT_DISCARDS``.

Claim answered twice
~~~~~~~~~~~~~~~~~~~~

Switch ``CLAIM_ONCE`` (pipeline model). ``claim_done`` is a register, so
``claim_valid`` is still high in the cycle after the loop answered it. In
the counterexample the loop refuses a claim because no slot is free, a
release frees a slot in the same cycle, and the loop takes the held claim
again in the next cycle and grants it. Recovery has seen the refusal, so
nobody owns the target slot, and the sequence number stays claimed.

Rule change: the loop takes no claim in the cycle its ``claim_done`` is out.

Testbench: fill the store so that a claim is refused in the cycle playout
releases a slot. The claim must be answered once, and the free mask must
hold all 66 storage slots after the next resync.

Cases reached
-------------

Each case below was checked to occur in the models by a temporary
assertion that fails when the case is reached. All of them were found in
20 steps or fewer:

- A resync (register, SDI reset end, and beyond the window) with packets
  held.
- A late copy meeting a rebuild's claim, and a claim refused after a copy
  won.
- Playout giving up a rebuild target, whose slot is then freed at
  completion.
- A release deferred because a context marks the slot, and an FEC slot
  retired while in use.
- A second copy of a bound sequence number, a claim refused for want of a
  free slot, and a frame discarded with the free mask empty.
