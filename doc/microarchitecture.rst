iprx microarchitecture
======================

This note fixes the units, the signals between them and their timing. Port
lists are those of ``rtl/iprx.sv``. Every unit runs on ``core_clk`` unless
stated. Signals named ``ev_*`` are one-cycle event pulses that the
``registers`` unit counts. Path index 0 is A and 1 is B.

Store slots and layout
----------------------

A copy is written into its landing slot from byte 38 of the frame (the UDP
length) on, 8 bytes a word, byte k of the word in bits 8k+7:8k. Both kinds of
datagram then have their protected data on word boundaries.

.. list-table::
   :header-rows: 1

   * - word
     - media slot
     - FEC slot
   * - 0
     - UDP length, UDP checksum, RTP bytes 0 to 3
     - the same, for the FEC datagram
   * - 1
     - RTP timestamp, SSRC
     - the same
   * - 2
     - media header
     - FEC header bytes 0 to 7 (SNBase, length recovery, PT recovery, mask)
   * - 3
     - payload bytes 0 to 7
     - FEC header bytes 8 to 15 (TS recovery, X D type index, offset, NA, extension)
   * - 4
     - payload bytes 8 to 15
     - media header recovery
   * - w
     - payload bytes 8(w - 3) on
     - payload recovery bytes 8(w - 5) on
   * - last
     - 174
     - 176

So FEC word w + 2 protects media word w for w from 2 to 174.

Media slot s (0 to 67), word w (0 to 179) lies in bank (s + w) mod 6 at row
30 s + w div 6. FEC slot f (0 to 31), word w (0 to 191) lies in FEC bank
(f + w) mod 3 at row 64 f + w div 3. The store computes bank and row from
slot and word.

rx_path
-------

``s_tready`` is a register that is 0 in reset and 1 after. The path parses the
frame as it arrives and emits each slot word one cycle after the beat that
completes it. A word leaves as a store write entry ``wr_*``: ``wr_valid``
writes ``wr_data`` to word ``wr_word`` of media slot ``wr_slot`` (or FEC slot,
with ``wr_fec``). At most one entry leaves per cycle. The landing slot is
sampled from ``land_*`` when word 0 is emitted; with ``land_*_valid`` low at
that moment the frame is discarded (``ev_no_slot``) and writes nothing. Writes
stop after the slot's last word. Frames that are ignored write nothing and
give ``ev_ignored``.

After the last beat of a frame that wrote at least one word, the path sends
one entry with ``wr_mark`` set (with or without data). When a frame longer
than 40 bytes ends with a beat of 7 or 8 bytes, bytes 6 and 7 of that beat form
a tail word that leaves one cycle after the word the beat completes, and the
tail word carries the mark.
Datagrams of the nominal lengths (1,438 and 1,454 bytes) have no tail word.

The path pulses ``rec_valid`` in the same cycle as the mark entry, with the
record: ``rec_fec``, ``rec_row`` (FEC row port), ``rec_slot``, ``rec_seq``
(RTP sequence number, or SNBase for FEC), ``rec_timestamp``, ``rec_frame_ok``
and ``rec_header_ok``. The record fields hold until the next record. The merge
must show the new landing slot of a binding record on ``land_*`` by the fourth
cycle after ``rec_valid``. The next frame samples its slot no earlier than
that, except for a frame of 39 or 40 bytes, which emits word 0 with beat 4.
Such a frame is discarded (``ev_no_slot``) when its word 0 comes fewer than 4
cycles after a record of the same kind, so that it cannot overwrite the copy
just recorded. This happens only after a frame with a tail word, and an
assertion checks that no longer frame comes that close.

The store pulses ``wr_mark_done``, registered, in the cycle after the mark
entry is granted or retires, when every entry of that path up to the mark is
in its SRAM pin register. The path registers it and pulses ``rec_landed``
one cycle later. Marks are answered in order and never in the cycle of the
mark entry, so ``rec_landed`` comes once per record, in record order, and
after its ``rec_valid``. Several records can wait for ``rec_landed`` at once,
up to the depth of the store's path FIFO. The merge marks a packet complete
only on its ``rec_landed``.

.. list-table:: Record timing, last beat in cycle L
   :header-rows: 1

   * - event
     - cycle
   * - mark entry and ``rec_valid``, no tail word
     - L + 1
   * - mark entry and ``rec_valid``, with a tail word
     - L + 2
   * - ``wr_mark_done``
     - mark entry + 2 or later
   * - ``rec_landed``
     - ``wr_mark_done`` + 1
   * - new landing slot on ``land_*``
     - ``rec_valid`` + 4 at the latest
   * - word 0 of the next frame
     - L + 6 at the earliest, L + 5 for a frame of 39 or 40 bytes

store
-----

Nine bank controllers, each with one SRAM and its pin-side registers. Write
entries from each path enter an 8-entry FIFO. Each bank grants one access a
cycle in this order: the path FIFO heads (the fuller FIFO first, A on a tie),
the recovery write, then reads in round-robin order. A FIFO is never full
while each path gives at most one entry a cycle at the stated rates; an
assertion checks it.

Reads: ``rd_valid`` (with ``rd_fec``, ``rd_slot``, ``rd_word``) in cycle t
gives ``ret_valid`` in cycle t + 4, with ``ret_data`` if granted or
``ret_miss`` if refused. The bank decides at edge t + 1 (request in the pin
register), the SRAM is clocked at edge t + 2, DOUT is captured beside the
macro at edge t + 3 and the return register loads at edge t + 4. A reader may
request every cycle and gets exactly one return for each request, in order.

Recovery write: ``rw_valid`` with slot, word and data; ``rw_grant`` answers
in the same cycle, and an ungranted write is held and offered again.

merge
-----

The merge loop takes one operation a cycle, in this priority: ``advance``
from playout, the SDI-reset or register resync, the record of A, of B,
recovery's ``complete``, recovery's ``claim``, and FEC retirement. Records
wait in one register per path. Per sequence number the loop keeps two bits,
``claimed`` and ``complete``, indexed by ``seq[6:0]`` over the window
[base, base + 127].

- A received media copy that claims sets both bits, binds the path's landing
  slot, writes the sequence map entry ``{1, seq[15:8], slot}`` at
  ``seq[7:0]``, the descriptor ``{13'b0, header_ok, origin[1:0], seq}``
  (origin 0 A, 1 B, 2 recovered) at the slot number, and the arrival log
  ``{path, time[30:0]}`` at ``seq[7:0]``. The path gets a new landing slot
  from the free mask within 4 cycles of the record.
- A duplicate reads the arrival log and gives a path skew sample 5 cycles
  later.
- ``claim_valid``/``claim_seq`` is held until the one-cycle ``claim_done``.
  A grant sets ``claimed`` only, pops a free slot as ``claim_slot`` and writes
  the map and descriptor. A refusal (seq outside [base + 1, base + 127],
  already claimed, no free slot, or window inactive) leaves all unchanged.
- ``complete_valid`` sets ``complete`` when the sequence number is still in
  the window and claimed. Otherwise the loop releases ``complete_slot``.
- ``advance`` clears both bits at ``base[6:0]`` and increments ``base``.
- ``release_valid`` marks a played media slot, and ``retire_valid`` a
  retired FEC slot. Such slots return to the free masks in the first cycle in
  which ``media_in_use`` or ``fec_in_use`` does not hold them.
- A resynchronization clears both bitmaps and the FEC table, returns every
  media and FEC slot except the four landing slots to the free masks, and
  pulses ``resync`` for one cycle. Recovery cancels its contexts and playout
  restarts on that pulse.

``base_claimed`` and ``base_complete`` are the bits at ``base``.
``head_offset`` is the newest claimed sequence number minus ``base``, or 0.
``fec_valid``, ``fec_row`` and ``fec_snbase`` give the FEC table in flops, one
entry per FEC slot.

Sequence map, descriptor and arrival log SRAMs sit in the merge. Their read
ports keep the store's timing: a request in cycle t returns in cycle t + 4
with a miss flag when refused; the loop's own accesses come first.
``map_ret_hit`` is high when the entry is valid and its tag matches.

recovery
--------

A scheduler visits one FEC table entry a cycle. For a valid entry it forms
the members (row: SNBase + 0 to 9; column: SNBase + 0, 10, to 40). An entry
whose last member is below ``base`` is retired (``retire_valid``). An entry is
ready when every member lies in [base + 1, base + 127], exactly one member
is not claimed and all others are complete. A free context then claims the
missing member through the merge.

A context with a granted claim marks the FEC slot in ``fec_in_use`` and the
target slot in ``media_in_use`` at once, looks up the other members' slots
through its map read port and marks them within 64 cycles of the grant. It
then rebuilds words 0 to 174 as the interface note defines, one tagged store
read a cycle, repeating refused reads. Two 64-bit accumulators take
alternate words, so the reads of one word overlap the returns of the last;
one accumulator would cost 14 cycles a word. Each word is written through
``rw_*``. After the last write is granted it pulses
``complete_valid`` with the sequence number and target slot, clears its
marks and counts ``ev_recovered``. ``resync`` cancels every context at once.
Contexts share the write port in round-robin order.

playout
-------

Playout is held in reset while the core or the SDI side is. It waits for
``window_active`` and ``head_offset >= cfg_playout_delay``. Then, for the
packet at ``base``: when ``base_complete`` is high it looks the slot up,
pulses ``advance``, reads the descriptor and words 1 and 3 to 174, feeds the
172 payload words through a 64-to-20-bit gearbox into the FIFO and pulses
``release_valid`` when the last read has returned. When ``base_complete`` is
low and ``fifo_level < cfg_low_water``, it pulses ``advance``, feeds 172 zero
words and counts ``ev_filled``. Otherwise it waits. Each ``advance`` is
followed by at least one cycle without one, so that ``base`` has moved. On
``resync`` the gearbox is emptied and the delay starts again.

sdi_fifo
--------

The RM_IHPSG13_2P_512x32_c2_bm_bist holds one 20-bit word an entry; port A is
written on core_clk and port B read on sdi_clk. Pointers cross as Gray codes
through ``sync_bit`` pairs. ``level`` is the core side's count (0 to 512) and
``wr_full`` is ``level == 512``. The SDI side starts after 256 words, reads one
word a cycle and sends fill after an underrun, as the interface note says. A
32-bit counter on sdi_clk gives ``sdi_time`` and a 32-bit underrun counter
gives ``underruns``, both through Gray-coded synchronizers into core_clk.

clock_recovery
--------------

Computes the loop of the interface note from the records of the reference
path. ``sdi_up`` low (SDI side in reset) stops updates and, when it rises,
the next copy takes a new reference; the integrator is kept.

ring_node and registers
-----------------------

``ring_node`` runs on ring_clk. For a request to node 1 it raises ``reg_req``
with ``reg_addr``, ``reg_write`` and ``reg_wdata`` held stable, waits for
``reg_ack`` through a ``sync_bit``, takes ``reg_rdata`` (stable while
``reg_ack`` is high), drops ``reg_req`` and waits for ``reg_ack`` to fall.
``core_up`` is low from the moment ``core_rst_n`` asserts until two ring
cycles after its release; it clears the handshake asynchronously, and
requests meanwhile get status 1.

``registers`` synchronizes ``reg_req`` with a ``sync_bit``, performs the
access once on its rising edge, and holds ``reg_ack`` high until ``reg_req``
falls.

Wrappers
--------

- ``sram_2048x64``, ``sram_256x32``, ``sram_256x16`` (single port) and
  ``sram_512x32_2p``: ports ``clk``, ``enable``, ``write``, ``addr``,
  ``wdata``, ``rdata``; bit masks all ones, BIST tied off, ``A_DLY`` and
  ``B_DLY`` tied to 1. ``rdata`` is valid in the cycle after a read and holds
  until the next read.
- ``clock_gate``: ``clk``, ``enable``, ``test_enable`` (``scan_en``),
  ``gclk``; one sg13g2_slgcp_1.
- ``sync_bit``: two flops, ``clk``, ``rst_n``, ``d``, ``q``.
- ``reset_sync``: asserts asynchronously, releases on the second edge,
  bypassed by ``test_mode``.
