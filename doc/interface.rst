Utrera-CBD interface
====================

Utrera-CBD takes the compressed weight stream of one matrix tile and returns
BF16 weights, 16 per ``clk`` cycle. This document gives everything that is
seen at the ports and through the register ring, fully enough to verify the
block from it. Sizes are for ``LANES`` = 2 except where they are marked for
the one-lane derivative.

The block comes in two revisions with the same ports, outline and pins. The
base revision decodes blocks of codes only. The final revision also carries
up to four explicit BF16 weights per block, the outliers, which replace
decoded weights (see `Outliers (final revision)`_). The top-level parameter
``OUTLIERS`` selects the revision: 0 gives the base revision and 1 the final
one. Its default is taken from the macro ``CBD_OUTLIERS`` where that is
defined, and is 0 otherwise. Everything in this document holds for both
revisions unless a section says otherwise.

The final revision also comes in a speed grade at 1.2 GHz, in which the core
clock period is 0.833 ns in functional mode. The grade's cycle behavior is
that of the final revision: every port shows the same values at the same
``clk`` and ``ring_clk`` edges, and every rule, register, ID and figure in
this document holds for it unchanged. The macro ``CBD_SPEED_1G2`` at 1 sets
the top-level parameter ``SPEED_1G2``, which changes only the logic inside
the stages. The grade keeps the functional port budgets in picoseconds,
because they are the tile's own paths:

===================================  ==============  ==============
Figure                               1.0 GHz         1.2 GHz grade
===================================  ==============  ==============
``clk`` period, functional mode      1.000 ns        0.833 ns
``clk`` in shift mode, ``ring_clk``  10 ns           10 ns
setup and hold uncertainty           30 and 10 ps    30 and 10 ps
``code_*`` in and out                450 ps          450 ps
``fill_*`` in and out                500 ps          500 ps
``wt_*`` in and out                  350 ps          350 ps
other ports, functional mode         500 ps          500 ps
ring ports, and every port in shift  4 ns            4 ns
===================================  ==============  ==============

The final revision also comes as a one-lane derivative, for tiles that take
8 weights per cycle. The macro ``CBD_LANES`` at 1 sets the top-level
parameter ``LANES`` to 1 (it is 2 where the macro is undefined), which gives
one decode lane and a 128-bit weight port. The derivative has the final
revision's function, stream format, fill port, register ring, modes, clocks
and budgets at 1.0 GHz, and everything in this document holds for it except
where a paragraph or a row is marked for the one-lane derivative. Its
outline and pins are its own.

Release 1.5 gives the final revision a clock gate on each of its twelve
SRAM macros to save power, and release 1.6 gives the 1.2 GHz grade and the
one-lane derivative the same gates. The gates sit under the top-level
parameter ``MACRO_GATES``, which these three configurations set through the
define ``CBD_MACRO_GATES``. The base revision has no gates. Each gated
configuration keeps the ports, pins, register map, ID and cycle behavior of
its release 1.4 version (ID 0x43424403 for the final revision and the
grade, 0x43424413 for the derivative), and the gates cannot be seen at the
ports. Inside, the only difference is that a macro's read data now holds
after a cycle in which the macro was idle, where it used to be undefined.
No port behavior depends on it.

Ports
-----

Every output comes from a flip-flop. The four handshake outputs named under
`Resets`_ are also forced low while their domain is in reset.

============================  =========  ========  ============================================
Port                          Direction  Clock     Function
============================  =========  ========  ============================================
``clk``                       in                   core clock, 1.0 GHz (1.2 GHz grade)
``rst_n``                     in         async     core reset, active low
``ring_clk``                  in                   register ring clock, 100 MHz, asynchronous
``ring_rst_n``                in         async     ring reset, active low
``scan_en``                   in                   scan shift enable, 0 in functional mode
``test_mode``                 in                   test mode, 0 in functional mode
``scan_in[7:0]``              in                   scan chain inputs
``scan_out[7:0]``             out                  scan chain outputs (no function in functional mode)
``code_tdata[63:0]``          in         clk       code stream data
``code_tvalid``               in         clk       code stream valid
``code_tlast``                in         clk       last beat of a layer
``code_tready``               out        clk       code stream ready
``fill_data[255:0]``          in         clk       one library row
``fill_addr[9:0]``            in         clk       page in [9:8], row in [7:0]
``fill_valid``                in         clk       fill valid
``fill_ready``                out        clk       fill ready
``wt_data[255:0]``            out        clk       16 BF16 weights
``wt_data[127:0]``            out        clk       8 BF16 weights (one-lane derivative)
``wt_valid``                  out        clk       weight beat valid
``wt_last``                   out        clk       last beat of a layer
``wt_ready``                  in         clk       tile ready
``ring_in_valid``             in         ring_clk  incoming flit valid
``ring_in_flit[47:0]``        in         ring_clk  incoming flit
``ring_out_valid``            out        ring_clk  outgoing flit valid
``ring_out_flit[47:0]``       out        ring_clk  outgoing flit
============================  =========  ========  ============================================

The three stream interfaces follow the AXI4-Stream rules: a beat is
transferred at a rising edge of ``clk`` where valid and ready are both high,
and a valid beat holds its data until it is transferred. The block never
waits for ``wt_ready`` before raising ``wt_valid``, and ``code_tready`` and
``fill_ready`` may be high while the matching valid is low.

Page library and codebooks
--------------------------

The block holds four pages, numbered 0 to 3. A page holds two codebooks of
256 vectors, and a vector holds eight BF16 values. Row ``r`` of a page holds
vector ``r`` of both codebooks:

=============  ==================================================
Row bits       Contents
=============  ==================================================
``[127:0]``    codebook 0, vector r, value i in [16i+15:16i]
``[255:128]``  codebook 1, vector r, value i in [16i+143:16i+128]
=============  ==================================================

Pages are written through the fill port, one row per beat, with the page in
``fill_addr[9:8]`` and the row in ``fill_addr[7:0]``. Library contents are
not reset and are undefined until written.

Code stream format
------------------

The stream is a sequence of 64-weight blocks. Each block is one header beat
followed by two code beats (A, then B). A group is a run of blocks that use
one page. It starts with a header whose group start bit is set and lasts up
to the next such header. A layer is a run of groups that ends with a B beat
whose ``code_tlast`` is high.

Header beat:

=============  =================  =========================================
Bits           Field              Use
=============  =================  =========================================
``[7:0]``      tag                must be 0xC5
``[23:8]``     scale              BF16 scale of the block
``[24]``       group start        this block starts a group
``[26:25]``    page               the group's page (read only with group start)
``[28:27]``    next page          the next group's page (read only with group start)
``[29]``       next valid         next page is given (read only with group start)
``[31:30]``    reserved           final revision: must be 0
``[34:32]``    outlier count      final revision: outliers in the block (0 to 4)
``[40:35]``    position 0         final revision: weight replaced by outlier 0
``[46:41]``    position 1         final revision: weight replaced by outlier 1
``[52:47]``    position 2         final revision: weight replaced by outlier 2
``[58:53]``    position 3         final revision: weight replaced by outlier 3
``[63:59]``    reserved           final revision: must be 0
=============  =================  =========================================

The base revision ignores bits [63:30], the reserved bits included. The final
revision keeps the reserved bits for a later stream format.

Code beat: byte ``k`` is ``code_tdata[8k+7:8k]``. The beat holds four
vectors. Vector ``j`` (0 to 3) uses byte ``2j`` as its codebook 0 index and
byte ``2j+1`` as its codebook 1 index. A block's vectors 0 to 3 come from
beat A and 4 to 7 from beat B.

``code_tlast`` is read only on a B beat. On a header, an outlier beat or an
A beat it has no effect, except while the block is discarding beats after a
malformed header.

Decoded weights
---------------

Value ``i`` of vector ``v`` of a block is

    w = round(s * a + s * b)

where ``s`` is the block's scale, ``a`` is value ``i`` of codebook 0 vector
``c0`` and ``b`` is value ``i`` of codebook 1 vector ``c1`` of the group's
page, and ``c0`` and ``c1`` are the vector's two indexes. Both products and
their sum are exact, and they are rounded once:

1. A subnormal input (exponent 0, fraction not 0) is taken as zero of its sign.
2. If ``a``, ``b`` or ``s`` is a NaN, the result is 0x7FC0.
3. A product of zero and infinity is invalid, and so is the sum of two
   infinities of opposite sign. The result is then 0x7FC0.
4. Otherwise, if either product is infinite, the result is that infinity.
5. Otherwise the exact sum is rounded to an 8-bit significand, to nearest
   with ties to even, with an unbounded exponent. A rounded magnitude of
   2^128 or more gives infinity of the sum's sign. A rounded magnitude below
   2^-126, and an exact zero, give zero.
6. A zero result is negative only when both products are negative zeros
   or when a nonzero sum was flushed and was negative. An exact cancellation
   of nonzero products gives +0.

Examples:

========  ========  ========  ========  =====================================
a         b         s         result    note
========  ========  ========  ========  =====================================
0x3F81    0x3B7F    0x3F80    0x3F81    one rounding (two would give 0x3F82)
0x7F7F    0x7F7F    0x3F00    0x7F7F    the sum exceeds BF16 before scaling
0x3F80    0xBF80    0x3F80    0x0000    cancellation gives +0
0x8000    0x8000    0x3F80    0x8000    negative zeros
0x0001    0x3F80    0x3F80    0x3F80    subnormal input flushed
0x7F80    0x3F80    0x0000    0x7FC0    infinity times zero
0x7F80    0xFF80    0x3F80    0x7FC0    opposite infinities
0x7F80    0x3F80    0xBF80    0xFF80    infinity keeps its sign
0x7F7F    0x7F7F    0x4000    0x7F80    overflow
0x0080    0x0000    0x3F00    0x0000    result below 2^-126 flushed
========  ========  ========  ========  =====================================

Weight beats
------------

Every block gives four weight beats, in order. Beat ``k`` (0 to 3) of a
block carries vectors ``2k`` (lane 0) and ``2k+1`` (lane 1), which are the
block's weights 16k to 16k+15. Weight ``n`` of a beat is
``wt_data[16n+15:16n]``, so value ``i`` of the lane 0 vector is weight
``i`` and value ``i`` of the lane 1 vector is weight ``8+i``.

``wt_last`` is high on beat 3 of a block whose B beat had ``code_tlast``
high, and low on every other beat.

In the one-lane derivative every block gives eight weight beats, in order.
Beat ``k`` (0 to 7) carries vector ``k``, which is the block's weights 8k to
8k+7, and value ``i`` of the vector is weight ``i`` of the beat, in
``wt_data[16i+15:16i]``. ``wt_last`` is high on beat 7 of a block whose B
beat had ``code_tlast`` high, and ``wt_valid`` and ``wt_ready`` keep their
meaning.

Malformed headers
-----------------

A header beat is malformed when its tag is not 0xC5, or when it does not
start a group although no group is open. In the final revision a header is
also malformed when its outlier count is above 4 or when any of its reserved
bits ([31:30] and [63:59]) is set. No group is open after a reset, after a B
beat with ``code_tlast``, and after a malformed header. A malformed header
sets the sticky format error bit. The block then discards that beat and
every following beat up to and including the next later beat with
``code_tlast`` high (the malformed header's own ``code_tlast`` does not end
the discard), and expects a header after it. Discarded beats give no
weights. A stream that lost a beat therefore resynchronizes after the first
``code_tlast`` that the block reads once the loss has made a header
malformed. Where the loss falls in a layer's last block, that ``code_tlast``
is the next layer's, so the damaged layer ends without ``wt_last`` and the
next layer is discarded too. No field of a malformed header is used, its
outlier count included, so the discard is counted in beats up to
``code_tlast`` and an outlier beat inside it is discarded like any other beat.

The reserved bits are checked only on a beat that the block takes as a
header. A code beat or an outlier beat can carry any value in those bit
positions. For example, in the final revision a layer whose first header
has bit 59 set and whose only ``code_tlast`` is on its last B beat gives no
weights at all, and the next layer is decoded as usual.

Outliers (final revision)
-------------------------

In the final revision a header with an outlier count ``n`` from 1 to 4 is
followed directly by one outlier beat, and then by the block's A and B
beats. A block with ``n`` = 0 has no outlier beat and is decoded exactly as
in the base revision.

Outlier beat:

=============  ==========  =======================================
Bits           Field       Use
=============  ==========  =======================================
``[15:0]``     outlier 0   BF16 value for position 0
``[31:16]``    outlier 1   BF16 value for position 1
``[47:32]``    outlier 2   BF16 value for position 2
``[63:48]``    outlier 3   BF16 value for position 3
=============  ==========  =======================================

Outliers ``0`` to ``n-1`` are used, and the values and positions of the
others are ignored. Position ``p`` (0 to 63) names weight ``p`` of the block,
which leaves on weight beat ``p / 16`` of the block as weight ``p mod 16``
(``wt_data[16m+15:16m]`` with ``m = p mod 16``), or on beat ``p / 8`` as
weight ``p mod 8`` in the one-lane derivative. That weight is output as the
outlier's value in place of the decoded value. The rules are:

1. The replacement comes after scaling and rounding. The decoded value of a
   replaced weight has no effect, and the other weights of the block are
   decoded as usual.
2. The value is output bit for bit. A NaN keeps its sign and payload, and an
   infinity, a subnormal or a negative zero is output as it is given. None
   of the arithmetic rules under `Decoded weights`_ applies to it.
3. Where two used outliers give the same position, the one with the higher
   number is output.
4. ``code_tlast`` on an outlier beat has no effect (see `Code stream
   format`_).
5. A header with ``n`` above 4 is malformed (see `Malformed headers`_).

A block with outliers is four input beats (header, outlier beat, A, B) and
still gives four weight beats in four cycles, so the block sustains 16
weights per cycle with an outlier beat in every block. The latency bound of
a code beat is the same as in the base revision.

A core reset between a header and its outlier beat ends the block like any
core reset, and the stream must restart at the first header of a layer (see
`Resets`_). Beats sent after the reset in breach of that rule, the old
outlier beat among them, are parsed from the start, so the first is taken as
a header.

The base revision has no outlier beat. A stream with outlier beats given to
the base revision has its outlier beats decoded as A beats.

Page sequencing
---------------

Decoding reads a page from one of two gather halves, each with a tag (page
and valid bit). The pages are copied into the halves by the block itself,
one row per cycle, and the user sees copies only as stalls and through the
status register.

A half holds the page of the last copy queued into it, from the edge at
which that copy is queued, unless that copy is stale. With no copy queued it
holds the page of its tag while the tag is valid. A group that finds its
page in a queued copy waits for that copy's last row. The rules are:

1. At the first header of a group with page ``p``: if a half holds ``p``,
   the group reads that half. Otherwise ``p`` is copied into the half that
   the previous group did not read, and the group's first vector waits for
   the copy's last row. After a core reset the first group's page is copied
   into half 0.
2. At the same header, if the next page ``n`` is given, differs from ``p``
   and is not held by either half, ``n`` is copied into the half that the
   group does not read, as soon as the last group that read that half has
   done so. A copy in progress finishes first.
3. A group of 64 blocks or more whose next page was given at its first
   header never delays the following group. A repeated page, or a next page
   already held by the idle half, needs no copy.
4. A group shorter than 64 blocks can stall the next group until the copy's
   last row, but the weights are the same.

At most four copies are queued or in progress at once (as counted for STATUS
busy). A lookahead copy that finds no room is not made. A group's own copy
that finds no room is queued at the edge after the latest of these: room in
the queue, the end of any other copy of its page into its half, and the row
write of a held fill of its page. For example, with page 2 held in half 1
and page 1 in half 0, five one-block groups of page 2 sent back to back and
naming pages 3, 0, 1, 3 and 0 give four copies, not five, and half 0 ends
with page 3.

A copy's first row reaches the copy register two edges after the copy is
queued, or at the edge after the last row of the copy ahead of it, and its
rows follow one per cycle unless its first write waits for the last reader
of its half. A group that waits for a copy issues its first pair at the
earliest at the edge at which that copy's last row reaches the copy
register. A group reads its half until its last pair has issued, and its
last code beat is known only at the beat with ``code_tlast`` or at the next
group's first header.

Fills
-----

A fill beat is taken into a holding register when ``fill_ready`` is high,
and ``fill_ready`` stays low until the row has been written. The row is
written in the first cycle in which no page copy is due to read its page,
so a fill never delays a copy. The row is written at the second edge after
the transfer at the earliest, and ``fill_ready`` is high again right after
the edge that writes it, so the port takes at most one fill every three
cycles. A fill of a row of page ``p``:

* clears the valid bit of any half tagged ``p`` at the edge after its
  transfer, so a group whose first header leaves the input FIFO at that edge
  still reads the old rows, and the next group that uses ``p`` copies it
  again and sees the new row;
* marks every copy of ``p`` that is queued or in progress as stale, so that
  copy ends with its half invalid. The copy counts as stale from the edge that
  transfers the fill beat, not from the row write, and a copy of ``p`` queued
  while that fill waits is stale from the start. A group whose first header
  leaves the input FIFO after that edge and before the row write finds no
  half holding the page, so it has the page copied again, and once the row is
  written it copies the page once more. A group whose own copy finds no room
  has it queued only after the row write (see `Page sequencing`_), so that
  copy is not stale and is not repeated. The repeat is queued at the edge
  after the later of the stale copy's end and the row write. A copy queued
  at the edge that writes the row is not stale;
* leaves a group that is already decoding from a half tagged ``p`` reading
  that half to its end.

For example, half 0 holds page 0 and half 1 holds page 1. A 10-block group
of page 1 names page 3 as its next page, so page 3 is copied into half 0. A
fill of page 3 is taken 7 cycles after that header and makes the copy stale.
The 2-block group of page 3 that follows queues a second copy into half 0,
which the waiting fill makes stale as well. The fill row is written after the
second copy's last read, so ``fill_ready`` is high again 514 cycles
(2 x 256 + 2) after the first header leaves the input FIFO, and a third copy
then gives the group
its page. COPIES rises by 3, and MISS_STALLS by the wait of the group's first
vector pair.

Fills of other pages do not interact with decoding. Note that a steady run
of fills into the page that a waiting group needs makes its copy stale again
and again, so that group waits until the fills of that page stop.

Where requests meet
-------------------

========================================  ======================================================
Requests                                  Outcome
========================================  ======================================================
fill and copy on one page                 the copy reads first, the fill row is written after
                                          the copy's last read, and the copy ends stale
fill into a page held by a half           the half's valid bit clears, a group decoding from it
                                          finishes with the old rows
fill into a page being copied             the copy ends stale, and the group that needs the page
                                          copies it again
group whose page was not looked ahead     it stalls until its page is copied (rule 1)
next page equal to the group's page       no copy, no swap
two fills                                 written in order of transfer
two used outliers on one position         the higher-numbered outlier is output
outlier on a weight whose decoded value   the outlier is output, bit for bit
is special (NaN, infinity, zero)
ring access while the core is in reset    see `Resets`_
two ring writes within one transfer       see `Register ring`_
========================================  ======================================================

Flow control, throughput and latency
------------------------------------

With ``wt_ready`` held high and a stream that is never starved, the block
sustains one weight beat per cycle: 16 weights per cycle, with three input
beats accepted for every four output beats, or four for four where a block
carries an outlier beat. ``code_tready`` follows the issue
schedule, so the block does not collect beats ahead of need. The input FIFO
holds four beats, and one beat leaves it per cycle. A header, an outlier beat
or a discarded beat leaves as soon as it is at the head. A code beat leaves
for a one-beat code register, from which its two vector pairs issue one per
cycle. It leaves at once if that register is empty, and then issues its first
pair at the same edge unless the pair waits for a page copy or for a credit.
Otherwise it leaves at the edge at which the last pair in the register
issues, and its own first pair can issue at the next edge. Every issued pair
holds one of 11 credits until the cycle after its weight beat is transferred,
and no pair issues while all 11 are out. The pending pairs are the two pairs
of each accepted code beat that have not issued yet. ``code_tready`` is registered,
and is high in the cycle after an edge exactly when decode enable is 1 and,
counting the beat transferred and the pair issued at that edge:

==============================  ====================================================
Next beat of the stream         ``code_tready`` high when
==============================  ====================================================
header or outlier beat          the FIFO holds at most one beat
discarded beat                  the FIFO holds at most three beats
code beat, base revision        the FIFO holds at most three beats, no code beat was
                                transferred at that edge, and at most one pair is
                                pending
code beat, final revision       the FIFO holds at most three beats and at most two
                                pairs are pending
code beat, one-lane derivative  the FIFO holds at most three beats and at most one
                                pair is pending
==============================  ====================================================

The latency of a code beat is the number of ``clk`` edges from the edge that
transfers it to the edge after which its last weights are on ``wt_data``
with ``wt_valid`` high. A code beat that meets no stall (no copy wait, and
``wt_ready`` high from two edges before it is accepted) has a latency of at
most 12 cycles.
After ``wt_ready`` has been low, the latency returns within 16 cycles of
``wt_ready`` going high for good.

In the one-lane derivative each pair is one vector, so a code beat's four
vectors issue one per cycle from the code register and each accepted code
beat adds four pending pairs. The block sustains one weight beat of 8
weights per cycle, with three input beats accepted for every eight output
beats, or four for eight where a block carries an outlier beat. A code beat
that meets no stall has a latency of exactly 12 cycles.

Latency is defined for code beats only. A header and an outlier beat give no
weights of their own, so they have no latency, and the time they spend in
the block shows in the latency of the code beats that follow them.

Register ring
-------------

The register ring carries 48-bit flits on ``ring_clk``, with a valid bit and
no back-pressure. A flit on ``ring_in`` at a rising edge leaves on
``ring_out`` after the next rising edge, so the node adds one cycle.

=============  ==========  ============================================
Bits           Field       Use
=============  ==========  ============================================
``[47:46]``    command     0 none, 1 read, 2 write, 3 response
``[45:40]``    hop count   nodes still to pass
``[39:32]``    address     register address
``[31:0]``     data        write data, or response data
=============  ==========  ============================================

A read or write whose hop count is zero is taken by this node and answered
in the same slot by a response flit with hop count 0 and the same address.
A read's response carries the register's value, and a write's response
echoes the write data. A read or write with a nonzero hop count is forwarded
with its hop count decremented. Responses and flits with command 0 are
forwarded unchanged. A cycle with ``ring_in_valid`` low gives a cycle with
``ring_out_valid`` low.

=======  ===========  ======  ===========  ==================================================
Address  Register     Access  Reset        Contents
=======  ===========  ======  ===========  ==================================================
0x00     ID           RO      see below    identification
0x01     CONTROL      RW      0x00000001   bit 0 decode enable, bit 1 error clear (reads 0),
                                           bits 31:2 read 0 and ignore writes
0x02     STATUS       RO      0x00002000   see below
0x03     OUT_BEATS    RO      0            weight beats transferred
0x04     OUT_STALLS   RO      0            cycles with ``wt_valid`` high and ``wt_ready`` low
0x05     MISS_STALLS  RO      0            cycles in which a code beat ready to issue waited
                                           for its page copy, whether or not a credit was free
0x06     COPIES       RO      0            page copies finished, stale ones included
other    none         RO      0            reads 0, writes are ignored
=======  ===========  ======  ===========  ==================================================

ID reads 0x43424401 in the base revision, 0x43424403 in the final
revision and 0x43424413 in the one-lane derivative. STATUS holds the sticky format error in bit 0, half 0's valid bit in bit 4
and page in bits [6:5], half 1's valid bit in bit 8 and page in bits [10:9],
busy in bit 12 and the core's
decode enable in bit 13. A half's valid bit reads 0 from the first row write
of a copy into it to that copy's last row, and its page field shows the
previous page until then. Busy is 1 while a page copy is in progress or
while the credit of an issued vector pair is out, which is from the pair's
issue to the cycle after its weight beat is transferred. A page copy is in
progress from the edge at which it is queued (its group's first header
leaving the input FIFO, a later edge for a group's own copy that found no
room, or a repeat copy after a stale one) to the edge at which its last row
reaches the copy register. Beats held in the block before
their pairs issue (a header, an outlier beat, or a code beat waiting for a
page or for room) do not count.
The counters are 32 bits wide and wrap. In the one-lane derivative
OUT_BEATS counts its 8-weight beats, eight for each block.

The control register and the counters live in the core domain. A write to
CONTROL is held in the node and passed to the core by a handshake, and it
takes effect within 8 ``ring_clk`` cycles. One write can wait while another
crosses: a newer decode enable replaces the waiting one, and error clear
requests are merged. A read returns the latest snapshot of the core's
registers, taken at most 8 ``ring_clk`` cycles earlier, so CONTROL reads
the value that the core uses. With decode enable at 0, ``code_tready`` stays
low and the block finishes the beats it holds. Error clear clears the format
error bit, and a format error in the same cycle as the clear leaves it set.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and
released on its own clock after two edges. A transfer offered at either of
the first two edges after the reset input rises is not taken (a flit is
dropped), and the ports accept transfers again within 8 cycles of their
clock after the reset input rises. Both clocks must run during a
reset. ``ring_clk`` may stop outside a reset. The core keeps decoding, and
the ring works again once the clock runs. Each reset must stay low for at least 50 ns, which is 50 ``clk``
cycles and 5 ``ring_clk`` cycles, so that it also clears the handshakes
with the other domain.

While ``rst_n`` is low, ``code_tready``, ``fill_ready`` and ``wt_valid`` are
low from the moment it falls, nothing is accepted at the code and fill
ports, and no weight is offered. A core reset clears the stream position,
the format error, the counters and both halves' tags, and returns CONTROL to
its reset value. Library rows are kept, but a fill beat accepted and not yet
written may be lost. After a core reset the stream must restart at the first
header of a layer, and the first group copies its page. The ring keeps
working. Until the first snapshot after the release, at most 8 ``ring_clk``
cycles later, a read returns the values from before the reset, and a write
that reached the node during the reset takes effect within 8 ``ring_clk``
cycles of the release. Whether a write that was crossing when
the reset came takes effect is free.

While ``ring_rst_n`` is low, ``ring_out_valid`` is low from the moment it
falls and every incoming flit is dropped. A ring reset clears a waiting
write and the ring's copy of the snapshot. Registers other than ID may read
0 for up to 16 ``ring_clk`` cycles after the ring reset ends, or after a
core reset that overlaps it ends, and ID always reads its value. The core keeps decoding
with its current control values.

Test mode
---------

In functional mode ``scan_en`` and ``test_mode`` are 0, and ``scan_out``
shows the last flip-flop of each chain, so it toggles and carries no
function. In scan shift both
are 1, both clocks run at 100 MHz, and the eight chains shift from
``scan_in[c]`` to ``scan_out[c]``. Chains 0 to 6 hold ``clk`` flip-flops and
chain 7 holds ``ring_clk`` flip-flops. With ``test_mode`` at 1 the reset
synchronizers are bypassed, so each reset port acts directly.
