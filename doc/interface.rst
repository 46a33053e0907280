Cordelia-TCC interface
======================

This is what the block shows at its ports and registers. It is written to be
verified from: every figure that a testbench needs is given here once, and
where two requests can meet on one resource the outcome is stated, or it is
stated that the order is free.

The block has one sizing parameter, ``S``, the number of record slots of a
crossing. It is fixed at synthesis and can be read back from the ``ID``
register. Figures that depend on it are given as formulas, with the value at
``S = 40``.

Ports
-----

All clk_core inputs are sampled and all clk_core outputs are driven by
registers on the rising edge of clk_core.

=================  ===  =====  ============  ================================================
Port               Dir  Width  Clock         Use
=================  ===  =====  ============  ================================================
clk_core           in   1      clock         120.24 MHz (8.3167 ns), three cycles a crossing
rst_core_n         in   1      async         clk_core domain reset, active low
link_word          in   768    clk_core      24 link words, link k on ``[32k+31:32k]``
link_valid         in   24     clk_core      link k holds a word in this cycle
frame_data         out  192    clk_core      six output words, word i on ``[32i+31:32i]``
frame_strobe       out  1      clk_core      high for one cycle when frame_data is new
clk_ring           in   1      clock         10 MHz, asynchronous to clk_core
rst_ring_n         in   1      async         clk_ring domain reset, active low
ring_in_data       in   8      clk_ring      ring byte from the previous module
ring_in_strobe     in   1      clk_ring      ring_in_data holds a packet byte
ring_out_data      out  8      clk_ring      ring byte to the next module
ring_out_strobe    out  1      clk_ring      ring_out_data holds a packet byte
clk_scan           in   1      clock         25 MHz test clock, used only while test_mode is 1
test_mode          in   1      static        1 selects clk_scan on both clock trees
scan_en            in   1      clk_scan      1 shifts the scan chains and opens every clock gate
scan_in            in   16     clk_scan      scan chain inputs
scan_out           out  16     clk_scan      scan chain outputs
=================  ===  =====  ============  ================================================

In functional operation test_mode and scan_en are held at 0. The scan ports
are connected to the chains during layout. In the RTL scan_out is driven low
and scan_in is unused. In functional operation scan_out carries no function:
after layout each bit shows the last flip-flop of its chain, and a receiver
ignores it.

Link words
----------

A link word carries the trigger cells of one readout chip for one bunch
crossing.

=========  ========================================================
Bits       Field
=========  ========================================================
[31:28]    crossing tag, the crossing number modulo 16
[27:21]    cell 3 code
[20:14]    cell 2 code
[13:7]     cell 1 code
[6:0]      cell 0 code
=========  ========================================================

A cell code is a 7-bit floating-point energy: ``[6:3]`` exponent ``e`` and
``[2:0]`` mantissa ``m``. Its value is ``m`` for ``e = 0`` and
``(8 + m) << (e - 1)`` otherwise, at most 245,760. Codes order like their
values, so thresholds compare codes.

The cell address is ``4 * link + cell``, 0 to 95. Links ``6g`` to ``6g + 5``
form front-end group ``g`` (0 to 3), which holds cell addresses ``24g`` to
``24g + 23``.

Crossing timing and lock
------------------------

The block counts crossings with an internal timer. After a core reset, and
after a relock command, the timer is unlocked and no crossing is released.

Locking. The timer watches the reference link ``r`` (register ``REF_LINK``)
at its input register, whether or not that link is masked. It locks at the
edge that samples the fourth of four valid words from link ``r`` that come
exactly three cycles apart, each with a tag one above the one before, modulo
16. Any other pattern (a gap, a word one or two cycles after the previous,
a tag out of order) restarts the count at the word that broke it. A
``REF_LINK`` write during a search applies from the word sampled at edge
``A + 1`` (see Ring), and words already counted still count. The lock and
the missing count take the link whose word completed the lock. Words sampled
at the lock edge are discarded without error, and the windows apply from the
next edge.

Once locked, let ``R(n)`` be the edge at which link ``r``'s word with tag ``n``
is due: the lock edge for the fourth word's tag ``m``, and every third edge
after it for ``m + 1``, ``m + 2`` and so on. ``D`` is the value of
``RELEASE_DELAY`` (0 to 3) when the lock was taken; ``REF_LINK`` is also read
only at lock.

* The first crossing released after a lock is ``m + 2``. Crossing ``m + 1`` is
  never released.
* A word of link k with tag ``n`` belongs to crossing ``n`` if it is sampled at
  an edge from ``R(n) + D - 5`` to ``R(n) + D``, the link is unmasked, and it
  is the first word of that link with tag ``n`` in this window that is
  sampled while the link is unmasked.
* Any other valid word on an unmasked link is discarded, and sets the link's
  bit in ``LINK_ERR``: a tag that is too old (late) or too new (early or
  corrupted), and a second word with one tag.
* A masked link's words are discarded without error.
* Crossing ``n`` is released at edge ``R(n) + D + 2``. An unmasked link with no
  word for ``n`` is missing: its four cells count as code 0, the crossing's
  link error flag is set, and so is the link's bit in ``LINK_ERR``.
* A masked link's cells count as code 0, without error.
* Relock. The timer unlocks when ``CONTROL.relock`` is written with 1, and when
  link ``r`` is missing at four releases in a row. Crossings already released
  complete normally. While unlocked, words are discarded without error.
  ``CONTROL.relock`` unlocks the timer at edge ``A + 1``. A crossing released
  at that edge still completes, and words of link ``r`` sampled from that edge
  on count toward the new lock.

A mask written over the ring takes effect at a release that follows the
register write in clk_core. The releases within two crossings of that write
may use the old or the new mask of each link whose bit changed; from the third
release on the new mask holds. Once a release has used the new value, every
later one does. A link that becomes unmasked can be reported missing at each
release whose word it sent before the write acted, at most three, because
those words were discarded while it was masked.

A group whose six links are all masked releases nothing, and its clock stays
off. Its cells count as code 0.

Thresholds, records and module sum
----------------------------------

A cell survives when its code is strictly greater than its threshold
(``THRESH`` registers). A threshold of 127 turns the cell off; code 0 never
survives.

The module sum of a crossing is the sum of the values of all 96 cells as
counted above (masked and missing links as 0), survivors or not. It fits in
25 bits.

A record is 16 bits:

=========  ========================================================
Bits       Field
=========  ========================================================
[15:14]    0
[13:7]     cell address, 0 to 95
[6:0]      cell code
=========  ========================================================

Survivors are taken in address order, lowest first.

Truncation
----------

Let ``n`` be the number of survivors of a crossing and ``occ`` the buffer
occupancy in words seen by that crossing (see Buffer accounting). The record
cap ``c`` is:

#. ``c = S``;
#. if ``occ > OCC_T1``, ``c = min(c, OCC_LIM1)``;
#. if ``occ > OCC_T2``, ``c = min(c, OCC_LIM2)``;
#. the packet length ``2 + ceil(min(n, c) / 2)`` is compared with the free
   space ``3072 - occ``; if it is greater, ``c = 0``.

The crossing sends ``k = min(n, c)`` records, the first ``k`` survivors in
address order. Its truncation flag is set when ``k < n``, whatever the cause.
A crossing always writes at least its two header words; the buffer accounting
below leaves room for them.

Packet
------

Every released crossing writes one packet into the buffer: two header words
and ``ceil(k / 2)`` record words.

=======  =========  =================================================
Word     Bits       Field
=======  =========  =================================================
0        [31]       1, marks header word 0
0        [30:27]    crossing tag
0        [26:20]    survivor count ``n``, 0 to 96
0        [19:14]    record count ``k``, 0 to ``S``
0        [13]       truncation flag
0        [12]       link error flag
0        [11:0]     release count, crossings released since the last
                    lock, modulo 4096, starting at 0
1        [31:30]    ``01``, marks header word 1
1        [29:25]    0
1        [24:0]     module sum
2 + j    [15:0]     record ``2j``
2 + j    [31:16]    record ``2j + 1``, or 0 past the last record
=======  =========  =================================================

A record word is never 0, because a record's code is never 0. Word 0 is the
idle word, and can stand anywhere in the output stream, also inside a packet.
A receiver skips idle words.

Buffer accounting
-----------------

The packets form one stream of words in a circular buffer of 3,072 words.
Frame slots leave every three cycles (see Frames), and the packet of crossing
``n`` belongs to the slot that leaves at ``F(n) = R(n) + D + 15``. Let
``len(n)`` be the length of that packet and ``W = ceil((2 + ceil(S / 2)) / 3)``
(8 at ``S = 40``).

* The frame slot that leaves at edge ``F`` reads the words that are available
  to it, at most six, from the oldest unread word on. Available are all words
  of packets whose slot left before ``F``, and the first ``min(len(n), W)``
  words of the packet whose slot is ``F``, less the words read by earlier
  slots.
* The occupancy that crossing ``n`` sees is the total length of packets whose
  slots leave before ``F(n)``, less the words read by slots that leave at or
  before ``F(n) - 6``.
* Slots with no packet of their own (before lock, after a relock, with all
  groups masked) read whatever earlier packets left.

Frames
------

After a core reset frame_strobe first rises within 18 clk_core edges of the
rising edge of rst_core_n, since the frame cadence passes the reset
synchronizer and the fixed pipeline behind the crossing timer. From then on it
is high for one cycle every three cycles. frame_data changes only at the edge that raises frame_strobe and holds
the six words of one frame slot in stream order, word 0 on ``[31:0]``,
padded with idle words.

The frame slot of crossing ``n`` leaves at edge ``R(n) + D + 15``: with an
empty buffer, the packet's header word 0 is frame word 0 there. Measured from
the edge that samples the last link word of a crossing due at ``R(n) + D``,
the empty-buffer latency is 15 cycles (the requirement is at most 18).

At each lock the frame cadence is aligned to the new crossing timer. The one
interval between frames that spans the alignment is from one to five cycles;
every other interval is three cycles.

Throughput is one crossing every three cycles at any occupancy. The input
never stalls, and the output carries six words a crossing.

Ring
----

The ring is a byte-wide daisy chain on clk_ring. Every byte that enters on
ring_in leaves on ring_out exactly 8 clk_ring cycles later, with its strobe:
a byte sampled at edge ``t`` is driven from the register loaded at edge
``t + 8``. A module changes only the bytes named below.

A packet is six bytes with ring_in_strobe high. Byte counting restarts
whenever ring_in_strobe is low, and packets may follow each other with no
gap (the count then wraps after byte 5).

====  ===================================================================
Byte  Content
====  ===================================================================
0     hop count; the module that receives 0 is addressed
1     command: bit 0 is 1 for a write and 0 for a read, other bits are
      forwarded as received
2     register address
3     data ``[15:8]``
4     data ``[7:0]``
5     status, sent as 0 by the master
====  ===================================================================

Every module forwards byte 0 less one, modulo 256 (0 leaves as 255). A module
that is not addressed forwards the other bytes unchanged.

The addressed module starts the register access when byte 4 arrives. For a
read it forwards the register value in bytes 3 and 4; a write forwards them
unchanged. Byte 5 leaves with the status:

=====  ============================================================
Bit    Status
=====  ============================================================
0      done: the access was performed
1      failed: the access was dropped by a reset, or the bridge was
       still busy with the previous access
2      bad address: no register, or a write to a read-only register
[7:3]  0
=====  ============================================================

A read that fails or has a bad address forwards bytes 3 and 4 unchanged.
An access is performed at clk_core edge ``A``, the fourth clk_core edge after
the clk_ring edge that follows byte 4 (one edge later when the synchronizer
resolves late). A written register other than a threshold acts from edge
``A``.
One access is in flight at a time. The round trip from byte 4 to the reply is
at most 5 clk_ring cycles at the stated clock frequencies, so packets
addressed to this module may follow each other with no gap. A reply that has
not arrived by the sixth clk_ring edge after byte 4 is reported failed.

Bytes sampled with ring_in_strobe low are forwarded as well, with the strobe
low. Byte 5 carries the status only when it follows byte 4 with the strobe
high. A packet cut short after byte 4 still performs its access.

Registers
---------

Registers are 16 bits. Bits not listed read 0 and ignore writes.

=========  ================  ====  ========  ==========================================
Address    Name              Type  Reset     Fields
=========  ================  ====  ========  ==========================================
0x00       ID                RO    0x7C00+S  ``[15:8]`` 0x7C, ``[5:0]`` S
0x01       CONTROL           WO    0         ``[0]`` relock: 1 starts a new lock search
0x02       STATUS            RO    0         ``[0]`` locked
0x03       REF_LINK          RW    0         ``[4:0]`` reference link, 0 to 23
0x04       RELEASE_DELAY     RW    0         ``[1:0]`` D
0x05       MASK_LO           RW    0         ``[15:0]`` mask of links 0 to 15, 1 masks
0x06       MASK_HI           RW    0         ``[7:0]`` mask of links 16 to 23
0x07       OCC_T1            RW    1536      ``[11:0]`` first occupancy threshold
0x08       OCC_LIM1          RW    24        ``[5:0]`` record cap above OCC_T1
0x09       OCC_T2            RW    2560      ``[11:0]`` second occupancy threshold
0x0A       OCC_LIM2          RW    8         ``[5:0]`` record cap above OCC_T2
0x0B       LINK_ERR_LO       W1C   0         ``[15:0]`` error seen on links 0 to 15
0x0C       LINK_ERR_HI       W1C   0         ``[7:0]`` error seen on links 16 to 23
0x0D       OCCUPANCY         RO    0         ``[11:0]`` buffer occupancy in words
0x40+k     THRESH_k          RW    0         ``[6:0]`` threshold of cell 2k, ``[14:8]`` of
                                             cell 2k + 1, for k = 0 to 47
=========  ================  ====  ========  ==========================================

A write of CONTROL with bit 0 at 0 does nothing and reports done. A read of
CONTROL reads 0 and reports done. REF_LINK keeps all five bits written; a
value above 23 names no link, so the timer does not lock.
A read-only register ignores writes and reports bad address. Any address not
in the table reports bad address. An access with a bad address is not performed,
and its status byte is 0x04.

Where requests meet
-------------------

* A ``LINK_ERR`` bit set by the link logic in the same clk_core cycle as a
  write of 1 to clear it stays set. A discarded word sets its ``LINK_ERR``
  bit at the second clk_core edge after the edge that samples it, and a
  missing link at the edge after the release edge.
* A threshold write to a group whose clock is off turns the group's clock on
  first. The write is performed and reads back, and the group's clock goes
  off again. A threshold read turns every stopped group's clock on for one
  cycle in the same way, so a pair reads back whatever the masks are.
* A threshold write takes effect at the next release that follows it in
  clk_core; a release within two crossings of the write may use the old value.
  Once a release has used the new value, every later one does.
* ``OCC_T1``, ``OCC_LIM1``, ``OCC_T2`` and ``OCC_LIM2`` written while crossings
  are packed: a crossing packed within two crossings of the write may use the
  old values. Once a packing has used the new value, every later one does.
* ``OCCUPANCY`` is reloaded every three cycles, at edge ``R(n) + D + 9``, with
  the occupancy that crossing ``n + 1`` sees (Buffer accounting). A read
  returns the value held before edge ``A``.
* A buffer word is never read in the cycle that writes it; the buffer
  accounting above decides which slot reads each word.

Resets
------

Each reset asserts asynchronously and is released synchronously to its own
clock by two flip-flops. Each must last at least 300 ns (three clk_ring
periods) with both clocks running.

rst_core_n resets all clk_core logic: registers to the values above, the
crossing timer (unlocked), the buffer (empty), the frame output (frame_strobe
0, frame_data 0) and the core half of the ring bridge. While it is low, link
words are ignored, frame_strobe is 0, and an access addressed to this module
over the ring reports failed (0x02), whatever its address. Link words are
taken from the third clk_core edge after rst_core_n rises.

rst_ring_n resets the ring logic: the 8-byte delay line (ring_out_strobe 0,
ring_out_data 0), packet framing and the ring half of the bridge. While it is
low, ring input is ignored. Packets whose byte 0 is sampled from the third
clk_ring edge after rst_ring_n rises are handled.

Either reset also resets the other half of the ring bridge, through a
synchronizer in the other clock domain, and nothing else there. rst_ring_n
does not reset the configuration registers. rst_core_n does not stop the ring
forwarding packets.

An access in flight when either reset asserts is performed at most once and
is never performed after the reset has ended. If the ring logic is not in
reset, the access reports failed when rst_core_n asserts before its
acknowledgement has reached the ring half, whether or not it was performed. A
write reported failed under rst_core_n is lost with the other register
values. Under rst_ring_n alone an access that was performed stays performed,
and its reply is lost with the ring's delay line. An access whose byte 4 arrives within 4 clk_ring cycles after either
reset rises may report failed; later accesses are performed.

Test
----

With test_mode at 1, clk_scan clocks the clk_core and clk_ring logic, and both
reset synchronizers pass their reset ports straight through, so link words
are taken from the first clk_scan edge after rst_core_n rises. test_mode
changes only while clk_core, clk_ring and clk_scan are stopped low. scan_en selects the
scan path and opens every clock gate; it does not select clocks, so a capture
cycle (scan_en 0) runs on clk_scan like the shift.
