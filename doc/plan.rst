Utrera-CBD plan
===============

Utrera-CBD rebuilds the BF16 weights of one matrix tile from a compressed
stream. A weight vector of eight values is the sum of two codebook vectors,
one from each codebook of a coarse page, times the BF16 scale of its
64-weight block. The layer's four resident pages sit in the page library.
The page of the current group is copied into one half of the gather buffer,
and two lanes read it with the 8-bit fine codes. The block delivers 16
weights per cycle at 1.0 GHz in ASAP7, and one copy sits in every tile of
the chip. What is seen at the ports is specified in the interface document
(*Utrera-CBD interface*), and this plan covers how the block is built.

The block is one flat level, ``utrera_cbd``. Any partition along the strip
would cut the 512-bit gather bus or the 256-bit copy bus, which are its
widest nets.

Units
-----

=====================  =========================  =============================================================
Unit                   Module                     Contents
=====================  =========================  =============================================================
Input FIFO             ``cbd_input_fifo``         four entries of 65 bits (data and last)
Code unpacker          ``cbd_unpacker``           header parse, one-beat code register, block scale, issue of one vector pair per cycle
Page sequencer         ``cbd_page_sequencer``     half tags, lookahead, copy engine, swap and miss control, fill arbitration
Page library           ``cbd_page_library``       four ``fakeram7_256x256``, fill holding register, 4:1 row select, copy register
Gather buffer          ``cbd_gather_buffer``      eight ``fakeram_256x128``, address and write select per macro, half select
Decode lane            ``cbd_lane``               eight BF16 datapaths (scale, add, normalize, round), two instances
Output buffer          ``cbd_output_buffer``      credits, result entries, output register
Register ring node     ``cbd_ring_node``          flit decode and forward, handshakes to the core, control and counters
Wrappers               ``cbd_sram_library``,      kit macros and cells behind project modules
                       ``cbd_sram_gather``,
                       ``cbd_clock_gate``,
                       ``cbd_sync``,
                       ``cbd_reset_sync``
=====================  =========================  =============================================================

``LANES`` is the sizing parameter of the top. With one lane the block gives
8 weights per cycle from four gather macros and a 128-bit weight port, and a
code beat takes four issue cycles, so its latency is exactly 12 and leaves
no stage for distance. Trial synthesis counted both values, and the
value nearer 48,000 cells was kept (see `Trial synthesis`_).

Data flow and pipeline
----------------------

A block arrives as a header and two code beats and leaves as four weight
beats, so a quarter of the input bandwidth is spare for the final
revision's outlier beats. The unpacker pops at most one beat per cycle. A
popped code beat waits in a one-beat code register while its two vector
pairs issue, and the block's scale is kept until its last pair has issued.
The next header can therefore be parsed while the current block's last pair
is still issuing, which is what lets an outlier beat per block fit in the
final revision.

Edges are counted from the edge that accepts a code beat:

=====  ==========  ====================  ============================================
Edge   Stage       Place                 Work
=====  ==========  ====================  ============================================
0      accept      west                  beat written into the input FIFO
1      issue       west                  pair's four codes, scale, half bit registered
2      address     under the gather row  addresses registered beside the gather pairs
3      read        gather SRAMs          SRAMs sample the address
4      capture     lanes                 512 read bits registered after the half select
5      scale       lanes                 both values times the scale, exponent sums
6      add         lanes                 exponent compare, swap, align, add with sticky
7      normalize   lanes                 leading-zero count and shift
8      round       lanes                 round to nearest even, special values
9      output      east edge             output register, which drives the port
=====  ==========  ====================  ============================================

The second pair of a code beat issues one edge later, so its last weights
are on the port at edge 10. ``code_tready`` follows the issue schedule: a
code beat is taken only when at most one issue is left ahead of it after
that edge and never at the edge right after another code beat, and a header
only when the FIFO holds at most one beat. A code
beat whose pairs issue at once therefore has a latency of 9 for its first
pair and 10 for its second. The second code beat of a block is held one
cycle at the port rather than in the FIFO, so it also measures 10. The
workload run reports 10 against the limit of 12.

Nothing between issue and the output buffer stalls. The issue stage holds
when it has no credit, when its page is not ready, or when no code beat is
waiting. A result reaches the output register 8 edges after its issue,
leaves one edge later at the earliest, and its credit is back at the issue
stage two edges after that through one register. The loop is 11 edges, so
11 credits sustain one beat per cycle with ``wt_ready`` high. We use exactly
that many. With more, a stall would leave results queued ahead of every new
one, and the latency would stay above 12 after the stall for as long as the
stream stays full. The output buffer has one entry per credit. The tile's
ready reaches only the output register's load enable and the credit return,
so no gather macro or lane register sees a stall. As built, the output
buffer has 10 entries ahead of the output register, 11 results in all.

Page sequencing
---------------

Each gather half has a tag. At the first header of a group the sequencer
checks the group's own page against the page that each half holds, which is
that of the last copy queued into it, or its tag when none is queued. On a
miss it copies the page into the half that the previous group did not read
and holds issue until that copy's last write. The group keeps the copy's
slot in the four-entry copy queue, so an earlier copy of the same page into
the same half does not release it. At the same header it checks the next
page, and if neither half holds it, it copies that page into the idle half
while the group runs. The idle half is always the one the current group does
not read, and its first write follows the last read of the group that last
used it. The newest group counts as a reader until the stream closes with
``code_tlast`` or the next group's header arrives, so copies queued behind
the last layer finish without another header.

A copy reads one library row per cycle, registers it after the 4:1 row
select, and writes it into the four macros of the idle half (codebook 0's
128 bits into both lanes' codebook 0 macros, codebook 1's likewise). The
library reads run two cycles ahead of the writes, so the 256 writes follow
each other from the first free cycle, and a lookahead copy can follow a
miss copy without a gap.

A group of 64 blocks issues for 4 x 64 = 256 cycles. That is exactly the
time a copy needs, so the copy hides with no cycle to spare:

========================  ========================================
Event                     Cycle (t0 = last read of the previous
                          group from the idle half)
========================  ========================================
first library read        t0 - 1
first write               t0 + 1
last write                t0 + 256
first read of next group  t0 + 257
========================  ========================================

A shorter group stalls the next one until the copy's last write. A fill row
is written into its library macro in the first cycle in which no copy is due
to read that macro, counted from the copy's trigger to its last read, so a
fill never delays a copy. It clears the valid bit of any half that holds its
page and marks a copy of that page in progress as stale.

Arithmetic
----------

Because (a + b)s equals as + bs exactly, each datapath multiplies both
codebook values by the scale first (two exact 8 x 8 significand products
with 10-bit exponents), adds the two products with guard, round and sticky
bits, and rounds once. Rounding the sum first and the product again differs
when the values are far apart, and an 8-bit intermediate exponent would
overflow where the result does not. The reference model computes the exact
value with wide integers and rounds it once, and the RTL matches it bit for
bit.

Memories
--------

============  ====================  =====  ==============  ====================================
Group         Macro                 Count  Size (um)       Use
============  ====================  =====  ==============  ====================================
Page library  ``fakeram7_256x256``  4      33.25 x 84.0    one page per macro, row r is vector r
Gather        ``fakeram_256x128``   8      16.72 x 84.0    half x codebook x lane
============  ====================  =====  ==============  ====================================

Both are single-port, registered on read, and undefined after a cycle
without ``ce_in``. Their views are typical only, so they carry a 10% derate
and their timing figures are estimates. Every input needs 50 ps of hold.
All their pins are on one long edge on M4: read data in the lower 37 um,
write data above it, and address and controls at the top.

Clocks, resets and test
-----------------------

============  ============  ======  ======  ===================================
Clock         Port          func    shift   Reaches
============  ============  ======  ======  ===================================
``clk``       ``clk``       1.0 ns  10 ns   everything but the ring node's ring side
``ring_clk``  ``ring_clk``  10 ns   10 ns   ring side of the ring node
============  ============  ======  ======  ===================================

The clocks are asynchronous. Control crosses from the ring to the core, and
status and counter snapshots cross back, each by a four-phase request and
acknowledge handshake with two-flop synchronizers. There is no other
crossing. Payload registers have no reset and are held until the far side
has cleared the old request, so a reset of one domain cannot hand a
half-cleared value to the other.

Each domain's reset is asserted asynchronously into its reset synchronizer
and released on its own clock. Every other flip-flop is reset synchronously
so that it can be a scan flop. The ready and valid outputs of each domain
are gated by its synchronizer's output, which falls at once, so no port
accepts or offers a transfer while its logic is in reset. The minimum reset
length of 50 ns covers two ``clk`` edges of release and the three
``ring_clk`` edges that the far side of a handshake needs to see the
request fall.

Mode ``func`` has ``scan_en`` and ``test_mode`` at 0. Mode ``shift`` has
both at 1 and runs both clocks at 100 MHz. Clock gates are ``ICGx1`` cells
behind ``cbd_clock_gate`` with the test enable on ``scan_en``. They gate the
lane stages by their valid bits, each output buffer entry, the copy register
and the fill holding register. Every flip-flop is a scan flop except the
four reset synchronizer flops. There are eight chains, seven on ``clk`` and
one on ``ring_clk``.

Floorplan
---------

The outline follows the data flow along a strip of about 4:1, with the
twelve macros upright in one row along the north edge and a band for logic
and repeaters along the south edge. Two rows of upright macros would need
168 um of height, and twelve macros turned on their side need 1,008 um of
length, so neither fits the strip. From west to east:

1. Input region: input FIFO, unpacker, fill holding register, sequencer
   control and the ring node.
2. Library row: two facing pairs. Each pair is a mirrored macro with its pins
   east, a 14 um pin channel, and a macro with its pins west. The 4:1 row
   select sits in the channels and the band below them.
3. Gather row: four facing pairs, each the two halves of one codebook and
   lane, so that the half select of their read data sits in the channel
   between them.
4. Lanes and output: the lanes fill the east end and the band under the
   gather row, with the output buffer and register against the east edge.

Pin channels are 14 um wide so that their rows get taps, and back-to-back
macros abut. West pins are ordered north to south ring in, code stream,
clocks and test, page fill. East pins are ring out, weights, scan out. The
north and south edges carry no pins.

Macros obstruct M1 to M4. M5 and M7 run north-south, so M6 alone carries
east-west buses over the macro row, with 1,312 tracks against about 670
nets at the worst cut (the gather-to-lane boundary). Signals use M1 to M7,
and M8 and M9 carry power.

Power grid
----------

M1 and M2 rails lie under M8 and M9 straps. A gather macro is only 16.72 um
wide, so M9 straps at a 20 um pitch could miss one. M8 straps of both rails
therefore cross the macro row and stack down to the macros' M4 supply
strips every few microns, and every M8 strap is tied to every M9 strap it
crosses. The block's supply pins are its M9 straps.

The macros draw an estimated 56 mW (4 mW for each gather macro and 6 mW for
each library macro), and the logic an estimated 50 to 100 mW. The static
drop must stay within 3% of each rail.

Clock tree
----------

The core clock enters at mid-height on the west edge. A buffered trunk from
the west end would reach the east taps about 170 ps late, and since most
flops sit in the east half, the west port registers would lie far from the
mean arrival. An unloaded route therefore carries the clock to mid-strip,
where a balanced tree with equal-length branches feeds taps about 60 um
apart, each driving a local tree of equal depth, gated branches included.
Port registers are held within 30 ps of the mean. The macro clock pins hang
on the tree about 50 ps ahead of the flops, so the skew covers their 50 ps
hold requirement. ``ring_clk`` drives a small tree in the input region.

As built, the tree builder's own balanced tree stands in for the mid-strip
trunk and the hand-placed taps. A first layout with taps placed by hand
clocked the macros 14 to 98 ps ahead of the registers, too unevenly, and the
tree builder with the macros' lead given as latency held them 35 to 49 ps
ahead at SS. Its root sits about 79 um from the west edge rather than at
mid-strip, yet the port registers stay within 16 ps of the mean arrival at
SS (skew 24 ps, insertion 403 ps), so the case that the trunk was meant to
solve does not arise at this size. The designed distribution of release 1.7
is described in `Designed clock distribution`_, with the reason why every
configuration still ships the tree builder's tree.

Spare cells
-----------

Both revisions carry clusters of spare cells, so that a late logic fix can
be made in metal alone, with every cell and base layer kept. A cluster holds
one set of every type that a small fix is built from:

=====================  =====  ===============================================
Cell                   Count  Use in a fix
=====================  =====  ===============================================
``INVx2``              2      inversion, select of a 2:1 mux
``BUFx2``              2      buffering a new or longer wire
``NAND2x1``            2      any two-input function, with the inverters
``NOR2x1``             2      any two-input function, with the inverters
``AOI21x1``            1      and-or term, such as a qualified enable
``OAI21x1``            1      or-and term
``AOI22x1``            1      two and terms
``OAI22x1``            1      two or terms
``XOR2x1``             1      compare, parity, sign
``XNOR2x1``            1      equality compare
``AO22x1``             1      2:1 mux, with a spare inverter on the select
``TIEHIx1``            1      a constant 1
``SDFHx1``             2      a new pipeline or state bit
=====================  =====  ===============================================

The library has no mux cell, so the mux is an ``AO22x1`` with one spare
inverter. All are RVT, like most of the logic, and the flop is the scan flop
that the design's own registers use. Each cluster also has a ``TIELOx1`` that
holds every spare input low and serves a fix as a constant 0, so a cluster is
19 cells. Outputs are left open. The gates are dont_touch, so repair neither
sizes nor removes them. The flops are not, because a dont_touch flop stops
the tree builder. Their clocks hang on the ``clk`` root, so that the tree
gives them a balanced leaf and a fix that takes one does not disturb the
skew. Spare flops are not on the scan chains: a fix that takes one would
otherwise break a chain. The floorplan check names them among the flops off
the chains.

The clusters go in after the timing-driven global placement, and the
detailed placer legalizes them with the logic. Every logic region of the
strip, found from the macro row, gets a lattice of clusters, and the units
where a late fix is likeliest get extra clusters at the middle register of
equal shares of their registers, taken from west to east:

======================  ========================================  =========
Region or unit          Where                                     Clusters
======================  ========================================  =========
west                    core west of the library row              2
library band            under the library row                     3
library channels        the two pin channels of the library row   2
gather band             under the gather row                      4
gather channels         the four pin channels of the gather row   4
east                    core east of the gather row               4
lanes                   scale to round, both lanes                3
output buffer           the east end                              3
unpacker                header and code parsing                   2
page sequencer          copy control                              2
outlier path            final revision only                       2
======================  ========================================  =========

That makes 29 clusters (551 cells) in the base revision and 31 (589 cells) in
the final. That is 2.0% and 1.9% of the synthesized cells (27,745 and 30,529),
and 1.7% of the logic cells placed without spares in release 1.0 (31,528 and
34,524, buffers and scan flops included). With the lattice alone, any point of the standard-cell area lies
within 55 um (Manhattan) of a whole cluster. The worst points are the north
ends of the pin channels, 42 um above their cluster and 8 um to the side.
With the platform's wire values, 55 um of M4 is about 1.1 kohm and 10 fF,
or 6 ps of wire delay, plus that load on the driving cell. The floorplan check counts the spares by
cluster, type and region, checks their ties, open outputs and clocks, and
measures the reach on a 2 um grid.

Budgets
-------

======================================  ==================================================
Path                                    Budget at SS with OCV
======================================  ==================================================
``code_*`` in to FIFO                   450 ps outside, about 490 ps inside
issue register to gather address        about 250 ps of wire and select, 55 ps setup,
                                        50 ps of early macro clock
gather read to capture                  218 ps macro (240 ps derated), half select,
                                        about 200 um of wire
library read to copy register           218 ps macro (240 ps derated), 4:1 select
                                        across 160 um
``wt_ready`` to output register enable  350 ps outside, fanout of 257
lane stages                             one step each: scale, add, normalize, round
======================================  ==================================================

Trial synthesis
---------------

The plan estimated about 48,000 cells. Synthesis of the full RTL at the
slow corner against the 1,000 ps clock counted 27,815 cells with two lanes
and 16,587 with one (see the run record *Trial synthesis at one and two
lanes*). Two lanes lie nearer the estimate, so ``LANES`` is 2, and the
planned size is corrected to about 28,000 cells rather than padded. Each
lane holds about 8,200 cells, most of them in the 16 multipliers, and the
output buffer and the 512-bit capture and copy paths make up most of the
rest.

Outline
-------

The outline is derived from the first scan-inserted netlist. Its standard
cells take 4,762 um2 after the scan swap and the macros 22,408 um2, so 51%
utilization asks for a core of 53,275 um2. A 4:1 core of that area is
115.4 um high. The height is rounded to 114.48 um, a multiple of 2.16 um,
which is the common step of the rows (0.27 um) and of the macros' M4 pin
tracks (0.048 um), so that the macro row sits flush with the north edge
with its pins on track. The width follows from the area and is rounded to
0.432 um, a whole number of sites and of the M3 to M5 track pitches.

==========  =================================  =================
Box         Corners (um)                       Size (um)
==========  =================================  =================
die         (0, 0) to (469.584, 118.800)       469.584 x 118.800
core        (2.16, 2.16) to (467.424, 116.64)  465.264 x 114.480
==========  =================================  =================

The die aspect is 3.95. Under the macro row (84 um) the band along the south
edge is 30.5 um high. The final revision must fit this same outline and pin
set.

Final revision
--------------

The final revision adds outlier patching. Both revisions build from one
RTL, and the top-level parameter ``OUTLIERS`` selects the final one (see the
interface document, *Utrera-CBD interface*, section *Outliers (final
revision)*). Its default comes from the macro ``CBD_OUTLIERS``, because the
testbench and sign-off read the RTL without overriding parameters, so each
revision's design description defines the macro. With ``OUTLIERS`` at 0
every added register and gate is left out by generate conditions, and the
base revision's netlist is proved equal to the base RTL as frozen, with the
RTL patches after the freeze applied (see `RTL changes after the freeze`_).

A block with outliers is a header, an outlier beat and two code beats. The
unpacker already pops one beat per cycle into a one-beat code register, so
the header and the outlier beat of the next block are popped while the
current block's B beat issues its two pairs from the code register, and the
next A beat issues in the cycle after. Four beats then take four cycles
only if the port takes a beat at every edge, so the final revision takes a B
beat at the edge right after its A beat, in every block whatever its
outlier count. The rule becomes: a code beat is taken when at most two
pairs are left ahead of it after that edge. B then has A's second pair and
its own first wait ahead of it, and its latency is 11 instead of 10, within
the limit of 12. A block that alternates with blocks without outliers keeps
the same schedule. The outlier beat is taken at the port under the same rule
as a header. The base revision keeps its own rule, and both rules sit under
generate conditions of ``OUTLIERS``.

=====  ==============================================  ==========================
Cycle  Unpacker, outliers in every block               Port takes at the edge
                                                       ending the cycle
=====  ==============================================  ==========================
0      A of block k issues its first pair from the     B of block k
       FIFO head
1      A's second pair from the code register, B       header of block k+1
       taken into it
2      B's first pair, header of block k+1 popped      outlier beat of block k+1
3      B's second pair, outlier beat of block k+1      A of block k+1
       popped
4      A of block k+1 issues its first pair            B of block k+1
=====  ==============================================  ==========================

The values travel on a side path, not through the gather buffer or the
lanes' arithmetic:

1. At the west the unpacker keeps the header's outlier count and positions
   and the outlier beat in a block record (91 bits), and copies the record
   into the code register with the code beat, as it does with the scale.
2. At issue, the record and the pair's place in the block (A or B, first or
   second pair) give four outlier slots for that pair's 16 weights, each a
   valid bit, the weight's 4-bit index in the beat and the 16-bit value (84
   bits). They are registered in the issue register beside the codes.
3. A shift register of six stages carries the slots along the strip, in
   step with the address, read, capture, scale, add and normalize stages.
   Like the lane's valid bits it shifts at every edge, so the slots of a
   pair issued at edge e are always in the last stage from edge e + 6 to
   e + 7, however the issues are spaced. It needs no valid bit or enable,
   and since the issue register keeps its slots between issues, the stages
   stop toggling when no pair issues.
4. The slots join the lanes at the round stage. Each of the 16 datapaths
   compares the four slots with its own index, and where one matches, the
   value goes into the round register in place of the rounded result. The
   round register loads only for a valid pair, so stale slots never reach
   the port. The compare and the priority among slots run in parallel with
   the rounding, so the rounded value meets only one more 2:1 select.

A code beat still issues at the same edge after its acceptance as in the
base revision, except that B is accepted one edge earlier and waits that
edge in the FIFO, so the latency is 10 for A and 11 for B. The credit loop
stays at 11 edges, and the replacement adds no stage.

===========================  ==========  ===================================================
Part                         Registers   Other cells (estimate)
===========================  ==========  ===================================================
block record and its copy    182         parse and count check, about 100
issue slots                  84          slot selection and 2:1 record select, about 300
six-stage side path          504         none
round-stage replacement      0           64 index compares, 16 priority selects, 256 4:1
                                         and 256 2:1 bit selects, about 1,000 to 1,250
===========================  ==========  ===================================================

That is about 770 registers and 1,400 to 1,650 other cells, roughly 2,200 to
2,400 cells or 8% over the base revision. Trial synthesis of the final RTL
at the base revision's settings counted 30,541 cells with the twelve macros
and 7,898 registers, against 27,757 cells and 7,127 registers for the base
revision (see the run record *Final revision: what the drop cost*), so the
drop is 2,784 cells (10%) and 771 registers. Its cell area at synthesis grew
by 410 um2, from 4,251 to 4,662 um2, and the floorplan check measured 52.27%
for the final revision's scan-inserted netlist in the frozen outline,
against the base revision's 51.40%.

The final revision is laid out by the base revision's scripts. The placer
put the block record and the issue slots in the pin channels of the first
two gather pairs, beside the issue register, and the side path there and in
the band under the gather row on its way east, while the replacement stays
with the round registers in the lanes. The final revision's global route
has no edge over its physical capacity and five more hot spots than the
base's in the band under the gather row, and its worst setup and hold paths
do not run through the added logic, so no placement setting was changed for
it (see the run record *Final revision: what the drop cost*).

RTL freeze
----------

The RTL is frozen at the commit that records the first passing sign-off run
(see the run record *First full sign-off*). ``LANES`` is 2, the pin set is
the one in ``doc/pin_order.csv`` (398 pins on the west edge and 316 on the
east edge, generated from the final layout by ``scripts/pin_order.py``), and
the outline is the one above. The outline comes from 51% utilization of the
base scan-inserted netlist, and the floorplan check measured 51.4% on the
placed database of that run. From here on an RTL change needs a reason from
a report, a review or a failing test, and the final revision must fit the
same outline and pin set.

RTL changes after the freeze
----------------------------

Release 1.8 repairs the page sequencing in every configuration, for three
cases in which the design broke the rules of *Utrera-CBD interface*, "Page
sequencing" and "Fills" (a copy that waited for a header that never came,
a group that started on an earlier copy of its page, and a header one edge
after a fill that took a stale copy as holding its page). The change is in
``cbd_page_sequencer.sv``, ``cbd_unpacker.sv`` and ``utrera_cbd.sv`` and is
also kept as ``eco/page_sequencing.patch``. Make applies it to every copy of
a frozen or released RTL that a check compares with this one: the base
revision's proof against the freeze, the port traces against release 1.2
and release 1.4, and the ungated netlists against release 1.4. Each of those
checks therefore still shows that nothing else has changed.

Reserved header bits
--------------------

Release 1.2 reserves header bits 31:30 and 63:59 in the final revision, and
a header with one of them set is malformed (see the interface, *Malformed
headers*). The base revision does not change. The final revision of release
1.1 was already placed, routed and signed off, so the change is made as a
patch on that layout rather than by a new placement. make rebuilds the
release 1.1 layout from release 1.1's own commit, checks its DEF against a
recorded checksum, and ``flow/patch.tcl`` edits it. Release 1.5 lays the
final revision out anew (see `Power recovery of the final revision`_), and
the patch stays buildable from release 1.2's commit (``a7ba598``).

In the RTL the check sits at the input. While the accept side waits for a
header, a beat with a reserved bit set enters the FIFO and the accept side's
parse with bit 0 of its tag cleared. Both parse states then see a tag other
than 0xC5 and treat the beat as a malformed header, with the sticky format
error, the discard to the next later ``code_tlast`` and the resynchronization
that any malformed header gets. A code or outlier beat is never screened, so
its fine codes and values pass unchanged. We wrote the check this way because
it touches only two points of the release 1.1 netlist and keeps every
register of it, so the equivalence check can prove the patch register by
register against the resynthesized RTL.

The patch has three parts:

=============================  ==========================================  =============================================
Part                           Logic                                       Cells
=============================  ==========================================  =============================================
Accept side header check       ``header_good`` of the accept side ANDed    new: two ``NAND3x2``, one ``NOR3x2`` and one
                               with the NOR of the seven reserved bits     ``AND2x4``, all SLVT
FIFO tag bit 0                 bit 0 cleared when the accept side is in    spares of cluster ``gather_channels_0``:
                               its header slot and a reserved bit is set   ``NAND2x1``, ``NOR2x1``, ``INVx2``, ``AOI21x1``
ID bit 0                       ring read data bit 0 ORed with address 0    spares of ``gather_channels_0``: ``OAI22x1``
                                                                           (as a NAND2) and ``OAI21x1``
=============================  ==========================================  =============================================

The accept side needs no header-slot term, because its ``header_good`` only
counts while it waits for a header. The FIFO does, because code beats must be
stored as they come. The ID part puts an ``OAI21x1`` in place of the
inverter in front of the last OR of read data bit 0. That inverter is left in
place with its input tied low by the cluster's ``TIELOx1``, and becomes a
spare.

The script finds everything by query. The reserved bits and tag bits are
followed from their ports through the repeaters that the flow put on them.
``header_good`` is the output of the cell that reads the tag compare and the
inverted open flag of ``u_unpacker.accept_state_q[2]``. The FIFO's gates are
the drivers of the ``D`` pins of ``u_input_fifo.entry[0..3][0]``, and the
header slot comes from the ``QN`` pins of ``accept_state_q[3]``, ``[1]`` and
``[0]``. The ID part starts from the ``D`` pin of
``u_ring_node.out_flit[0]``. Spares are taken from the nearest cluster that
still has every type a part needs. The 28 nets whose connections change lose
their wires and are routed again on M2 to M7. During that route every other
net is made special, with copies of its wires, so the router cannot move
them, and afterwards the copies go and the wires return. Fill is taken out
only where the four new cells go.

The patch is not metal-only. From the input ports, the accept side's path
through the tag compare to ``code_ready_q`` had 86 ps of setup slack at SS
in release 1.1, and the reserved bits arrive at the middle of the strip as
late as the tag bits. A check built from spare cells needs four levels of
x1 gates and detours of 40 to 80 um to the clusters. Three such layouts, with
the check next to the header logic, at the bits' middle repeaters and at the
west edge with spare buffers carrying it east, missed by 302, 234 and 261 ps
(see the run record *Release 1.2 patch*). The four new cells sit halfway
along the strip, where the bits pass a repeater and the channel has free
sites, and next to the cell that makes ``header_good``. They leave 25 ps on
that path. The FIFO and ID parts have room and use spares.

All base layers change at the four new cells and at the fill around them.
The wires of the changed nets change on M1 to M7 and their vias on V1 to V6.
V7, M8, V8 and M9, which carry the supply straps, are held, and sign-off's
frozen check compares them with release 1.1.

Speed grade at 1.2 GHz
----------------------

The final revision also comes in a 1.2 GHz grade, with the core clock at
0.833 ns in ``func``. It is the final revision of release 1.2 in function,
ports, pins, pin order, outline, register map, ID and cycle behavior: every
port sees the same values on the same edges as at 1.0 GHz, so the latency
stays 11 cycles and the rate 16 weights per cycle, and the testbench of
release 1.2 runs on it unchanged. Only the implementation changes. The port
budgets (450, 500 and 350 ps, and 4 ns on the ring) are the tile's own DMA,
fill and staging paths, which a faster block clock does not shorten, so
they stay in picoseconds. Shift mode and ``ring_clk`` stay at 100 MHz, the
uncertainty at 30 and 10 ps, and the macro power for the drop scales with
the clock to 7.2 and 4.8 mW. No stage is added, since a stage would change
the cycle behavior that the tile relies on.

Budgets by class
~~~~~~~~~~~~~~~~

A register-to-register path has 833 - 30 = 803 ps. The launching scan
flop's clock-to-output (about 55 ps at SS) and the capturing flop's setup
(about 25 ps) leave about 720 ps of logic and wire. A port path counts from
the mean register arrival, so an input has 833 - 450 - 30 = 353 ps from the
port to its register, and an output the same from its register to the pin.

=================================  ==========  =================================================
Class                              Inside      What it holds
=================================  ==========  =================================================
code stream to ``code_ready_q``    about 300   port buffer, the tag compare and reserved-bit
and the accept state                           check, ``header_good`` and the ready schedule
page fill to the holding register  about 280   port buffer and the wire to the holding register
issue register to gather address   about 720   the issue or copy select and up to 350 um of
                                               wire along the band
gather address to macro            about 650   the macro's 55 ps setup, less 50 ps of early
                                               macro clock
gather read to capture             about 530   half select and about 200 um of wire, after
                                               the 240 ps derated access and with the 50 ps lead
library read to copy register      about 530   4:1 row select across 160 um, likewise
lane scale                         about 720   two exact 8 x 8 products, exponent sums, the
                                               magnitude compare and the early sticky bit
lane add                           about 720   swap, alignment shift and the 20-bit add
lane normalize                     about 720   leading-zero count, shift and exponent subtract
lane round                         about 720   increment, range checks, packing and the
                                               outlier select
``wt_ready`` to the output         about 420   the enable tree to 257 registers
register enable
output register to ``wt_*``        about 350   clock-to-output and the wire to the east edge
=================================  ==========  =================================================

At 1.0 GHz the code stream left 21.9 ps, the lane add stage 25.2 ps after
53 ps of clock gate skew, and the lane scale stage 59.5 ps. Every class
needs about 110 to 170 ps more at 0.833 ns. The gather read, the copy and
the address keep over 150 ps of room, so the lanes stay under the gather row
and the macros keep their places.

RTL for speed
~~~~~~~~~~~~~

The changes sit under the top-level parameter ``SPEED_1G2``, whose default
comes from the macro ``CBD_SPEED_1G2``. Only the grade's design description
sets it, as ``CBD_OUTLIERS`` chooses the revision, so the testbench, coverage,
mutants and both equivalence checks of sign-off read the grade's own RTL,
and the 1.0 GHz revisions synthesize to the same netlists as in release 1.2.
Each change stays inside its stage:

- **One scale register per datapath.** The capture stage held one copy of the
  block scale for all 16 datapaths, and at 1.0 GHz its fan-out cost the
  scale stage 140 to 220 ps of buffers. The grade captures 16 copies, one
  beside each datapath's multipliers. The read stage's scale register feeds
  them over a whole cycle.
- **Sticky bit and zero operands in the scale stage.** The add stage formed
  the sticky bit as the OR of 32 shifted-out bits behind the alignment
  shifter, and masked zero products ahead of the swap. A product of two
  significands has as many trailing zeros as its factors together, so the
  aligned-out bits are nonzero exactly when those zeros number fewer than the
  shift distance minus 2, and the scale stage computes that beside the
  multipliers. A zero smaller operand gets the full shift of 31 instead of a
  mask, which leaves nothing of it in the window. A zero larger operand means
  that both are zero, and a flag carried to the normalize stage makes the sum
  read as zero there. The add stage is left with the swap, the shift and the
  adder.
- **The reserved-bit check** of release 1.2 is already written at the input,
  so the new synthesis builds it into the accept logic instead of the patch
  cells of release 1.2.

The exponent compare and swap select were already in the scale stage, so
moving them would gain nothing.

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The macro row, the lanes under the gather row and the output buffer at the
east edge are as in the 1.0 GHz revisions. The input FIFO, the unpacker and
the ring node are bound to a region west of the macro row, found by query
from the first macro's west edge, during both global placements. The region
is then removed, and an incremental placement spreads the cells that it had
packed against the first macro's corner (the router left shorts there while
the edge was hard). The unpacker's issue and outlier registers drift a few
microns east towards the lanes, and the accept side stays within 5 um of the
region, which the floorplan check holds.

The clock tree is built by the tree builder as in the other revisions, with
the macros' 50 ps lead given as latency. Its root buffer sits about 80 um
from the west pin and feeds a single buffer near mid-strip, which is the
unloaded route, and from there equal branches go west and east to the taps.
The lane stage clock gates are placed beside their registers, and the tree
builder balances the gated branches against the free ones.
``scripts/clock_tree.tcl`` reports the top levels, the leaf depths and each
gate's level and distance from its loads, and ``scripts/clock_skew.tcl`` the
skew between the launching and capturing groups of each lane stage and the
port registers against the mean arrival (within 30 ps).

Vt plan
~~~~~~~

Synthesis maps the logic from LVT, SLVT and RVT cells, with LVT for the
registers and clock gates, and picks SLVT where a cone would fail. Repair may
swap logic to SLVT on failing paths, but the grade bars SLVT registers and
clock gates from it, and the clock tree takes LVT buffers only. The lane
datapaths alone are about 45% of the placed cells, so whole stages in SLVT
would break the 35% cap. The share is reported at synthesis and checked
after layout by the floorplan check, which also fails on any SLVT register,
clock gate or clock buffer.

Spares of the grade
~~~~~~~~~~~~~~~~~~~

The grade has the same cluster sites as the 1.0 GHz revisions, plus one
cluster at the input FIFO, 32 clusters in all. In release 1.2 the accept path
could not be patched from x1 RVT spares 40 to 80 um away, which lost 234 to
302 ps. The grade's clusters are therefore SLVT at x2 and x4 drive and hold
the three-input gates and wide AND and OR that the patch needed:

=====================  =====  ===============================================
Cell (SLVT)            Count  Use in a fix
=====================  =====  ===============================================
``INVx2``              2      inversion, select of a 2:1 mux
``BUFx4``              2      driving a new or longer wire
``NAND2x2``            2      two-input functions
``NOR2x2``             2      two-input functions
``NAND3x2``            1      three-input and term, such as a qualified compare
``NOR3x2``             1      three-input or term, such as a reserved-bit check
``AND2x4``             1      a strong gated enable
``OR2x4``              1      a strong merged condition
``AOI21x1``            1      and-or term
``OAI21x1``            1      or-and term
``AOI22x1``            1      two and terms
``OAI22x1``            1      two or terms
``XOR2x2``             1      compare, parity, sign
``XNOR2x2``            1      equality compare
``AO22x2``             1      2:1 mux, with a spare inverter on the select
=====================  =====  ===============================================

Each cluster also has a ``TIEHIx1``, a ``TIELOx1`` and two ``SDFHx1`` scan
flops, which are RVT as in the other revisions' clusters. That is 736 cells,
2.3% of the synthesized cells, and ``doc/spares_1g2.csv`` lists them.

One-lane derivative
-------------------

The one-lane derivative is the final revision built with ``LANES`` at 1, for
tiles that take 8 weights per cycle. It keeps the final revision's function
(outlier patching, the reserved header bits, the stream format, the fill
port and the register ring), its modes, clocks, uncertainty and port budgets
at 1.0 GHz, and its four library macros. It has one decode lane and four
gather macros, one for each half and codebook, where the two-lane revisions
hold a copy for each lane. The weight port is 128 bits wide and carries 8
weights a beat in block order, so a block leaves as 8 beats. The ID register
reads 0x43424413, against the final revision's 0x43424403. The 1.2 GHz
grade's RTL changes are not used (``SPEED_1G2`` is 0).

The top takes ``LANES`` from the macro ``CBD_LANES``, which is 2 where it is
undefined. Only the derivative's design description defines it, beside
``CBD_OUTLIERS``, so the testbench, coverage, mutants and both equivalence
checks of sign-off read the one-lane RTL, and the other revisions synthesize
as before. In the flow the derivative is ``REVISION=final_1l`` with its own
build folder, ``build/final_1l``, and its sign-off level is
``utrera_cbd_final_1l`` with locked limits of its own:

=============================  ============================================
Figure                         Limit
=============================  ============================================
core clock                     1.0 GHz, 30 ps setup and 10 ps hold
                               uncertainty, as the final revision
throughput                     8,000 weights per 1,000 cycles or more in
                               the workload run
latency                        12 cycles at most
die aspect                     3.6 to 4.4
cells after synthesis          37,000 at most (estimate 18,500)
macro power for the drop       6 mW per library macro, 4 mW per gather
                               macro
=============================  ============================================

The estimate was the one-lane trial synthesis (16,587 cells) plus the
outlier logic. The first synthesis of the derivative counted 18,816 cells,
5,100 of them registers, with 2,877.5 um2 of standard cells.

Issue and latency
~~~~~~~~~~~~~~~~~

An issue now carries one vector (8 weights) instead of two, so a code beat
issues four pairs on four edges, and a block takes 8 issue cycles. We keep
the name pair for whatever issues in one cycle, as the RTL does. The three
or four input beats of a block (header, outlier beat where there is one, A
and B) have 8 cycles to arrive, so the input side has room to spare.

The pending count is kept as in the final revision, as the pairs left in
the code register plus the pairs of every code beat in the FIFO, now four a
beat. The final revision
takes a code beat when at most two pairs are left ahead of it after the edge.
The derivative takes it only when at most one is left (``code_room`` in the
unpacker). The beat then enters the FIFO at the edge at which the last pair
ahead of it issues, goes straight on into the code register, and issues its
first pair at the next edge. The other three follow on the next three edges,
and the last pair's weights reach the port 8 edges after its issue:

=========  ====================================================
Stage      Edge, for pair k (0 to 3) of a code beat taken at 0
=========  ====================================================
accept     0
issue      1 + k
address    2 + k
read       3 + k
capture    4 + k
scale      5 + k
add        6 + k
normalize  7 + k
round      8 + k
output     9 + k
=========  ====================================================

A code beat that meets no stall therefore measures exactly 12, the limit.
The rule is the only one that gives both the latency and the rate. With two
pairs ahead, as in the final revision, a code beat would wait one edge in the
FIFO and measure 13. With none, an issue cycle would stay empty after every
code beat, and the rate would fall. Since every cycle of the 12 is used, no
register may be added between the port and the issue register, or between
the issue register and the port. A stage for distance would make the
latency 13. Headers and outlier beats are taken when the FIFO holds at most
one beat, as before.

In normal flow one pair issues at every edge. With outliers in every block,
edges counted from the edge that takes the A beat of block k:

====  ============================  ============================  ==============
Edge  Port takes                    Issue                         Pending after
====  ============================  ============================  ==============
0     A of block k                  last pair of B of block k-1   4
1                                   A, pair 0 (from the FIFO)     3
2                                   A, pair 1                     2
3                                   A, pair 2                     1
4     B of block k                  A, pair 3                     4
5     header of block k+1           B, pair 0                     3
6     outlier beat of block k+1     B, pair 1                     2
7                                   B, pair 2                     1
8     A of block k+1                B, pair 3                     4
====  ============================  ============================  ==============

The unpacker pops B at edge 5, the header at 6 and the outlier beat at 7.
A's weights are on the port after edges 9 to 12 and B's after 13 to 16, so
both measure 12, and the port gives one 8-weight beat at every edge (8,000
weights per 1,000 cycles). A block without outliers has the same schedule,
with the port idle at edge 6. The credit loop is the final revision's 11
edges, since a credit taken at edge e is back for an issue at e + 11, so the
11 credits carry one issue per cycle with none to spare.

The outlier side path is unchanged. A pair now covers 8 weights, so the
upper three bits of a position name the pair (0 to 7 over A and B) and the
lower three the weight in it, and the slots of a pair reach the round stage
with its weights as before.

After a ``wt_ready`` stall, the 11 credits bound the results queued ahead,
as in the final revision. Issue stops two edges after the last transfer,
when all 11 credits are out, and the 11 results wait in the output register
and the 10 buffer entries. When ``wt_ready`` rises they leave one per edge,
the first credit is back at the issue stage two edges after the first
transfer, and its pair reaches the output register 8 edges later, just as
the last waiting result leaves. The pairs issued after the stall find no
result ahead of them, so the rate and the latency return at once. For
example, with ``wt_ready`` low at edges 2 to 21 and edges counted from the
edge that takes A:

====  =====================================================================
Edge  Event
====  =====================================================================
1     A's pair 0 issues, last transfer before the stall
2, 3  A's pairs 1 and 2 issue, all 11 credits are out
4     B taken (one pair pending)
5     header of the next block taken, the outlier beat waits at the port
22    first transfer after the stall
24    A's pair 3 issues on the credit of that transfer
25    B's pair 0 issues, outlier beat taken
28    B's pair 3 issues, next A taken
32    A's last weights on the port, latency 32
36    B's last weights on the port, latency 32
40    next A's last weights on the port, latency 12
====  =====================================================================

A stall of n edges delays by exactly n every code beat whose last weights
were due on the port at or after the first edge with ``wt_ready`` low. That
is three or four code beats, the last of them taken at most two edges after
``wt_ready`` falls, and they measure 12 + n. Every later code beat measures
12, and the last delayed weights are on the port 14 or 15 edges after
``wt_ready`` rises, inside the interface's 16.

A page miss holds only the group's first code beat. Its header is popped
two edges before A is taken when the stream runs (behind the previous
block's B, or behind the group's outlier beat), and the copy's first library
read goes at that edge. Edges counted from the edge that takes A:

====  ====================================================================
Edge  Event
====  ====================================================================
-3    header of the group taken
-2    outlier beat taken, header popped, miss copy queued and row 0 read
0     A taken, first gather write (row 0)
1     A popped into the code register, its four pairs wait for the page
255   last gather write (row 255), and A's pair 0 issues at the same edge
258   A's pair 3 issues, B taken
266   A's last weights on the port, latency 266
270   B's last weights on the port, latency 12
====  ====================================================================

The last write reaches its macro one edge before the first read of the new
page, as in the copy table above. B is held at the port until A's last
pair is one edge from issue, so B and every later code beat measure 12. At a
cold start, where A is taken at the edge after its header and the header is
popped at that same edge, A measures 268.

===============================  ==================================================
Case                             Latency
===============================  ==================================================
normal flow, no outliers         12 for every code beat
four outliers in every block     12 for every code beat
``wt_ready`` low for n edges     12 + n for the three or four code beats in flight,
                                 then 12
page miss, stream running        266 for the group's A, then 12
page miss at a cold start        268 for the group's A, then 12
===============================  ==================================================

We counted these from the RTL and followed them edge by edge in a scratch
simulation of the RTL at one lane, which is not kept in the repository, over
91 stalls of 1 to 40 edges at every phase of a block; at two lanes the same
simulation gave the final revision's 11. The testbench's workload run
measures the 12 cycles on the derivative with outliers in every block, and
its stall run holds the return to 12 within 16 cycles of ``wt_ready`` rising.

Page copies
~~~~~~~~~~~

A copy still takes 256 cycles. A group now issues for 8 cycles a block, so a
group of 32 blocks (2,048 weights) issues for 256 cycles, exactly a copy, and
the lookahead copy hides behind any group of 2,048 weights or more. The
requirement's groups of 4,096 weights leave it 256 cycles to spare. A group
of 31 blocks delays the next group's first code beat by 8 cycles.

Derived outline
~~~~~~~~~~~~~~~

The derivative has an outline of its own, derived from its first
scan-inserted netlist by the flow's formula. Its standard cells take
3,249.0 um2 after the scan swap and its macros 16,789.9 um2 (four library
macros of 33.25 x 84 um and four gather macros of 16.72 x 84 um), so 51%
utilization asks for a core of 39,292 um2. A 4:1 core of that area is
99.1 um high, which rounds to 99.360 um on the 2.16 um step. The width
follows from the area and rounds to 395.280 um on the 0.432 um step, for a
core of 39,275 um2 at 51.0%. The 2.16 um margin gives a die of
399.600 x 103.680 um and an aspect of 3.85.

The macro row starts 30 um east of the core edge, at x = 32.184 um on the
site grid. A facing pair is two macros and a 16 um pin channel (a 14 um row
and a 1 um halo on each side):

===========================  ===========  ===========  ===========
Part                         From x (um)  To x (um)    Width (um)
===========================  ===========  ===========  ===========
input region                 2.160        32.184       30.0
library row, two pairs       32.184       197.184      165.0
gather row, two pairs        197.184      296.064      98.9
lane and output region       296.064      397.440      101.4
===========================  ===========  ===========  ===========

The macros stand flush with the core's north edge, so the band under them is
99.36 - 84 = 15.36 um high, against 30.5 um in the two-lane outline. A
taller outline would gain little, because on the 2.16 um step the highest
core that keeps the die aspect at 3.6 or more is 101.52 um, a band of
17.52 um.

Regions and congestion
~~~~~~~~~~~~~~~~~~~~~~

From west to east:

1. Input region: input FIFO, unpacker, fill holding register, sequencer
   control and the ring node, as in the final revision.
2. Library row: two facing pairs, with the 4:1 row select in the channels
   and the band below them, as before.
3. Gather row: two facing pairs, each the two halves of one codebook across
   one pin channel, so that the half select of their read data sits in the
   channel between them.
4. Lane and output region: the lane, the round-stage replacement and the
   output buffer, with the output register against the east edge.

The gather row is only 99 um long and the lane region begins at its east
end, so the read data travel less than half as far as in the two-lane
layout. At the first placement the input FIFO, the unpacker and the ring
node were left free, and the placer put them into the first gather channel
and the second library channel. The library's write and read data then
crossed the library row on M6, and 672 of the 769 gcell edges over the
adjusted capacity at global route lay over the library row. The input units
are therefore bound to the input region west of the macro row during global
placement, as in the 1.2 GHz grade, which took the library row down to 13
such edges. With registers and clock gates then kept off SLVT, the final
layout has 400 edges over the adjusted capacity, 46 over the library row and
most of the rest thinly along the library and gather bands, all with free
tracks (run record *Release 1.4: one-lane derivative*, section *Outline and
global route*). In the final layout the lane's capture
registers and its scale and add stages sit mostly in the band and channels
of the gather row, the normalize stage straddles the row's east end, and the
round stage and the output buffer are in the lane region.

The derivative is laid out by the same scripts. The floorplan takes the
areas from the scan-inserted netlist, and the macro count, the pairs and
the row from the query and from ``LANES``. M6 still carries the east-west
buses over the macro row. The band is half as high as in the two-lane
outline, so we judge congestion on the global route of this outline (run
record *Release 1.4: one-lane derivative*, section *Outline and global
route*).

Pins
~~~~

The pins are on the west and east edges as in the final revision, in the
same order by interface, and the north and south edges carry none. The
weight group has 128 ``wt_data`` pins instead of 256.

=====  ==============================================  =====
Edge   Groups, north to south (pins)                   Pins
=====  ==============================================  =====
west   ring in (49), code stream (67), clocks and      398
       test (14), page fill (268)
east   ring out (49), weights (131), scan out (8)      188
=====  ==============================================  =====

The core clock enters at mid-height of the west edge, 51.84 um from the
south edge. The west edge keeps its 398 pins on a die 15.1 um lower, and the
page fill column is the densest, with pins 0.144 um (three M4 tracks) apart
at the closest.

Clocking
~~~~~~~~

The clock tree has the final revision's structure. The tree builder builds
a balanced tree from the core clock pin, with the macros' 50 ps lead given
as latency and the lane stage clock gates balanced against the free
branches, and ``ring_clk`` drives a small tree in the input region. Port
registers are held within 30 ps of the mean arrival. The tree is reported
for its insertion delay, its levels, the skew of each lane stage's capture
group against its launch group, and the port registers against the mean
arrival. In the derivative's final layout, at SS on sign-off's SPEF, the
insertion is 306.6 ps on average (297 to 315 ps), the registers sit 7 to 9
buffers and gates deep, the largest lane stage skew is 2.1 ps and the port
registers lie within 8.5 ps of the mean (run record *Release 1.4: one-lane
derivative*, section *Clock tree*). As in the other revisions, this is the
tree builder's tree and not the planned mid-strip trunk with hand-placed
taps.

Grid and drop
~~~~~~~~~~~~~

The grid is built by the same scripts, with M1 and M2 rails under M9 straps
every 5.4 um over the core and M8 straps over the macro row that stack down
to the macros' M4 strips. The static drop is computed with 6 mW for each
library macro and 4 mW for each gather macro, 40 mW of macros against the
final revision's 56 mW, and must stay within 3% of each rail.

Spares of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The spare lattice follows the regions found from the macro row, with as many
columns in a region as 55 um reaches go into its length, so the two-lane
layouts keep their clusters and the derivative's gather band, 99 um long,
gets two. Every point of the standard-cell area lies within 55 um of a whole
cluster. The strip is only 15% shorter than the two-lane one while the
derivative has 38% fewer cells, so the final revision's cluster of 19 cells
would give 2.7%. The derivative's cluster drops the second ``BUFx2``, the
second ``SDFHx1`` and the ``XNOR2x1`` (an ``XOR2x1`` and a spare inverter make
one) and keeps every type that the release 1.2 patch used, all RVT at x1
drive. That is 27 clusters (15 on the lattice and 12 at the units) of 16
cells, 432 cells in all with the clusters' tie cells, 2.3% of the
scan-inserted netlist's 18,808 cells. ``doc/spares_1l.csv`` lists them, and
the floorplan check counts them by cluster, type and region.

Budgets and placement slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the final revision's budgets (see `Budgets`_) at
1.0 GHz. As in the grade, SLVT goes only to logic cells that repair picks,
never to registers, clock gates or clock buffers, and the floorplan check
holds that. The ``wt_ready`` enable reaches 129 registers instead of 257. The
gather read keeps its margin, because the gather row that its data cross
is 99 um long instead of about 200 um, with the lane region beside it. At
the derivative's first placement every class had positive setup slack at SS:

=============================  ============
Class                          Slack (ps)
=============================  ============
code stream                    +87.7
page fill                      +184.2
gather address and write       +552.9
gather read                    +500.7
copy                           +375.9
lane scale                     +37.9
lane add                       +33.0
lane normalize                 +118.9
lane round                     +203.0
``wt_ready`` enable            +104.2
output                         +99.0
=============================  ============

Frozen outline and pins
~~~~~~~~~~~~~~~~~~~~~~~

The derivative's limits carry only the die aspect, which any outline of
that shape and any pin order would pass. Its outline and pins are therefore
fixed at its own RTL freeze, the commit that records its first passing
sign-off run, and from then on the floorplan check holds its die and pin
order. After the freeze an RTL change needs a reason from a report, a review
or a failing test, as for the base revision.

==========  ==================================  =================
Box         Corners (um)                        Size (um)
==========  ==================================  =================
die         (0, 0) to (399.600, 103.680)        399.600 x 103.680
core        (2.16, 2.16) to (397.440, 101.520)  395.280 x 99.360
==========  ==================================  =================

The pin order is the final revision's by interface, with ``wt_data[127:0]``
in place of ``wt_data[255:0]``. Its reference is ``doc/pin_order_1l.csv``,
which ``make pin-order`` writes from the derivative's final layout after
checking it against the base revision's order.

Power recovery of the final revision
------------------------------------

The final revision at 1.0 GHz is the block that the 64 tiles carry, so its
power is the one worth recovering. Release 1.5 gives it a new version that
keeps the function, ports, pins, pin order, outline, register map, ID and
cycle behavior of release 1.4's final revision. Every port shows the same
values on the same edges in every bench run, and the sign-off level stays
``utrera_cbd_final`` with the revision ``final``. Release 1.4's final
revision draws 105.1 mW at TT on the workload run (run record *Release 1.4
sign-off*), and release 1.5 must draw at most 86.0 mW on the same run.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off measures power at TT over the whole workload run of 6,973 cycles.
The run first fills all four pages with 1,024 writes and then decodes
twelve groups, which issue for 3,072 cycles and need nine copies of 256
rows. The power window is not changed, so the figures of the two releases
compare directly. The specification's macro estimates and the macro views
split release 1.4's 105.1 mW as follows:

=================  ==========  ===============================================  ======================
Part               Power (mW)  Basis                                            Can it move
=================  ==========  ===============================================  ======================
macro estimates    56.0        6 mW a library macro and 4 mW a gather macro,    no
                               which sign-off adds to each instance
macro clock pins   32.3        the views charge 1.345 pJ at every clock edge,   yes, in cycles when
                               rise and fall, whether the macro is enabled or   the macro is not
                               not, which is 2.69 mW a macro at 1 GHz           enabled
macro leakage      1.5         129 uW a macro                                   no
logic              about 15.3  registers, clock network, combinational cells    in part
                               and their leakage
=================  ==========  ===============================================  ======================

Release 1.4's sign-off report gives 3.26 mW for the clock network,
6.38 mW for registers and 5.47 mW for combinational cells, and 1.58 mW of
leakage, nearly all of it the macros'. Leakage is therefore no lever, and
Vt swaps would gain nothing.

Macro clock gates
~~~~~~~~~~~~~~~~~

Every macro is clocked at every edge, but few are enabled in any one cycle:

- A library macro is enabled for a fill write or a copy read, and at most
  one of each happens in a cycle.
- A gather macro of the idle half is enabled while a copy writes it.
- A gather macro of the active half is enabled while a pair issues.

Over the workload run that gives the following counts. A gated macro pays
its clock pin power only in the cycles in which it is enabled. The library
macros, for example, are idle in 24,564 of their 27,892 macro cycles, and
0.881 x 4 x 2.69 mW is about 9.5 mW.

==========  ============  ===========================================  ============
Macros      Macro cycles  Enabled                                      Saving (mW)
==========  ============  ===========================================  ============
library, 4  27,892        3,328 (1,024 fill writes, 2,304 copy reads)  about 9.5
gather, 8   55,784        21,504 (9,216 copy writes, 12,288 reads for  about 13.2
                          issue)
==========  ============  ===========================================  ============

Sign-off's activity of the run gives the same gather count and 3,331 library
enables, three more than this count. They are re-reads of row 1 by copies
whose first gather write must wait for the previous group, which the run
record *Release 1.6 macro clock gates* traces.

With both sets of gates the block should draw about 82 mW. The target of
86.0 mW leaves room for the estimate and cannot be met by either set alone:

=====================  ================
Gates                  Power at TT (mW)
=====================  ================
none (release 1.4)     105.1
library only           about 95.6
gather only            about 91.9
both                   about 82
target                 86.0 at most
=====================  ================

The run record checks each macro's clock power in sign-off's per-instance
report against its enable count in the run. The saving rests on the clock
pin energy of the macro views, which is an estimate like their other
figures, so the power of release 1.5 is an estimate too.

Gate and enable
~~~~~~~~~~~~~~~

Each macro has a clock gate of its own inside its wrapper
(``cbd_sram_library`` or ``cbd_sram_gather``), placed beside the macro's
clock pin. The gate is a new wrapper, ``cbd_macro_clock_gate``, around one
``ICGx4_ASAP7_75t_L``. Its enable is the macro's chip enable. For a library
macro that is the combinational chip enable, a fill write or a copy read of
its page, which the gate latches before the edge. For a gather macro it is
the registered ``enable_q``. Each gate thus opens on exactly the edges at
which its macro samples its inputs. The test enable is ``scan_en``, so the
macros are clocked at every edge in shift mode, as in release 1.4.

An idle macro now sees no edge, so its read data holds after an idle cycle
where the ungated macro's became undefined (see `Memories`_). No logic may
rely on either, and none does.

Gate size and macro lead
~~~~~~~~~~~~~~~~~~~~~~~~

Each gate drives one macro clock pin of 25 fF. The views allow an edge of
227 ps at that pin. The ``ICGx1`` of the register gates would drive it too
slowly, so the macro gate is an ``ICGx4``:

=========  ============  ============  ===============
Cell       Delay at SS   Delay at FF   Edge at the pin
=========  ============  ============  ===============
``ICGx1``  about 135 ps                about 280 ps
``ICGx4``  about 82 ps   about 42 ps   about 138 ps
=========  ============  ============  ===============

The macro clock pins lead the registers by 50 ps, which covers the macros'
50 ps input hold without hold cells (see `Clock tree`_). That lead is held
at the macro clock pin, not at the gate, so the gate's clock input sits
earlier on the tree by the gate's own delay. The clock tree stage asks for
the lead at the macro pin as before, and the tree builder, which balances
gated branches against the rest, places the gate's input earlier by itself.
It also sizes every clock gate by its load, and in the release 1.5 layout
it took the macro gates from ``ICGx4`` to ``ICGx8DC``, with edges of about
33 ps at SS at the macro pins. The run record gives each macro pin's lead
at SS and FF beside release 1.4's (39.5 to 58.4 ps at SS against 28.6 to
51.0 ps), and the hold cells on macro inputs, which were expected to stay at
none and are four, two on each write enable of two gather macros.

Parameter
~~~~~~~~~

The gates sit under the top-level parameter ``MACRO_GATES``. Its default
comes from the define ``CBD_MACRO_GATES``, which is 0 where it is
undefined, and only the final revision's design description sets it to 1.
The testbench, coverage, mutants and both equivalence checks of sign-off
thus read the gated RTL, as they read the grade's and the derivative's own.
With ``MACRO_GATES`` at 0 each wrapper takes the clock straight to its
macro, and the base revision, the grade and the derivative keep the netlists
of release 1.4's RTL byte for byte. ``make ungated-netlist`` synthesizes
release 1.4's RTL with the RTL patches after the freeze and compares its md5
with that of the grade's and the derivative's netlists built without gates.
Before the page sequencing repair the netlists were release 1.4's own:

==============  ============
Netlist         md5
==============  ============
base            ``3c4e8b94``
1.2 GHz grade   ``f78b7d92``
derivative      ``95f44324``
==============  ============

Logic
~~~~~

The logic's share is found by reading sign-off's per-instance power report
of the release 1.4 layout, for registers that load at every cycle without
need, wide buses that toggle while idle, and the buffers and wire of the
clock network. Each change must keep the cycle behavior. A register whose
data does not change still costs about 1.2 uW at its clock pin, and the
lanes and the output buffer already gate every stage and entry. The one
change is the gather buffer's capture register, 528 flops that took every
edge while reads return on 3,072 of the run's 6,973 cycles. Under
``MACRO_GATES`` it has a clock gate enabled by the read stage's valid, and
the lanes use its data only when that valid has passed to them. The input
FIFO's entries keep their enable muxes, because a gate's enable would come
from the code stream port, whose path has the least slack of the inputs,
and the outlier path keeps its ungated stages, which would need a valid bit
a stage. The run record *Release 1.5 power recovery* gives the reading and
the figures.

Layout
~~~~~~

The final revision is laid out anew on all layers, in the base revision's
outline, pins and pin order. Sign-off's frozen table holds those three, as
it does for the 1.2 GHz grade. The layout keeps the final revision's
floorplan, grid and scan chains. Its spares are placed again, about 2% of
the cells with the final revision's cluster mix. The layout of release 1.1
and its release 1.2 patch leave the final revision's build, and both stay
buildable from their release commits.

The clock tree is rebuilt for the new layout. Its insertion (352.9 ps at SS
in release 1.4's sign-off) and its power are reported beside the old ones,
and a root near mid-strip was tried, as `Clock tree`_ first planned it. With
the tree built below a root buffer at mid-strip, the tree builder leaves the
nets behind the clock gates either without a tree or unbalanced against the
rest (332 ps between registers), so the tree builder's own tree from the
west pin stays, with 360.7 ps of insertion at SS. SLVT stays at
35% of the cells at most, with none on registers, clock gates or clock
buffers, which the floorplan check holds.

Verification
~~~~~~~~~~~~

The testbench of release 1.4 is held unchanged and must pass on the new
final revision. ``make port-trace`` compares the new final revision's ports
with those of release 1.4's final RTL at every rising edge of ``clk`` and
``ring_clk`` in all twelve bench runs, as it compares the grade with
release 1.2. On the development tree, before layout, it found every port the
same in 12 of 12 runs over 183,524 edges.

Macro clock gates across the family
-----------------------------------

Release 1.5 gates each macro's clock in the final revision, which takes it
from 105.1 to 81.8 mW at TT on the workload run. The 1.2 GHz grade and the
one-lane derivative are built from the same RTL but still clock every macro
at every edge. Release 1.6 carries the gates into both and lays each out
anew in its own frozen outline, pins and pin order. Function, ports,
register map, ID and cycle behavior stay those of release 1.4, and the
final revision of release 1.5 is not touched.

The base revision stays ungated. It is the fallback if the compressed-weight
format is refused, and it is defined by its proof against the RTL of the
freeze. A gated base netlist cannot pass that proof, because its macro clock
pins and the 528 capture flops would hold on cycles where the frozen RTL
clocks them. Its 103.6 mW therefore stays as recorded. Gating it is a change
after the freeze, to be made on the day that the base revision is chosen to
ship.

Power of release 1.4
~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance report of each release 1.4 layout, read by
``scripts/power_report.py``, splits the power at TT over the workload run
as follows. The grade's run is 7,058 cycles (5,886 ns) and the derivative's
9,973 cycles.

=================  ===============  ===============
Part (mW)          1.2 GHz grade    Derivative
=================  ===============  ===============
macro estimates    67.20            40.00
macro clock pins   38.71            21.53
macro switching    0.18             0.08
macro leakage      1.55             1.03
clock network      3.87             2.25
registers          8.02             4.72
combinational      6.41             3.72
cell leakage       0.06             0.02
total              126.0            73.4
=================  ===============  ===============

Each macro clock pin costs 2.69 pJ a cycle in both, so a gate saves that in
every cycle in which its macro is not enabled.

Enables and estimate
~~~~~~~~~~~~~~~~~~~~

Sign-off's activity of the same runs gives the enabled cycles of each macro.
The library pages are enabled for the fill of 256 rows each and for the
copies, three of page 0 and two of each other page. A gather macro is
enabled for the copy writes into its half and for the reads of the pairs
issued from it. The derivative has one lane, so four gather macros, which
each take every read of their half.

=================================  ===========================  ===========================
Figure                             1.2 GHz grade                Derivative
=================================  ===========================  ===========================
library enables, pages 0 to 3      1,026, 768, 769, 768         1,028, 770, 770, 770
library enables of all cycles      3,331 of 28,232              3,338 of 39,892
gather enables per macro           2,560 (half 0), 2,816        3,840 (half 0), 4,608
                                   (half 1)                     (half 1)
gather enables of all cycles       21,504 of 56,464             16,896 of 39,892
macro clock pins, gated            about 11.4 mW                about 5.5 mW
saving of the capture gate         about 0.7 mW                 about 0.3 mW
estimate                           about 98.0 mW                about 57.1 mW
target                             at most 102.3 mW             at most 59.6 mW
=================================  ===========================  ===========================

The plan's library count is 3,328 in each run: 1,024 fill writes and nine
copies of 256 rows. Sign-off counts a few more, and the run record of
release 1.6 traces each to its cycle and cause.

Each target keeps the final revision's margin of target over estimate
(86.0 mW against 82.4 mW, 4.4%), applied to the configuration's own run and
enable counts. With one half's gather gates stuck open a layout would draw
about 8 mW more in the grade and 3 mW more in the derivative, and fail
either target. The saving rests on the views' clock pin energy, which is an
estimate like the rest of the macro views, so these figures are estimates
too.

RTL and layout
~~~~~~~~~~~~~~

The RTL is release 1.5's. Each macro has a gate in its wrapper, enabled with
its chip enable, with ``scan_en`` as test enable, and the gather capture
register has its gate. The define ``CBD_MACRO_GATES`` is now set to 1 in
the grade's and the derivative's design descriptions as well. Built with the
define at 0, the two netlists equal release 1.4's byte for byte, which shows
that the change sits only behind the parameter (``make ungated-netlist``).
The base revision's netlist is not touched.

At 0.833 ns each gate's enable has the cycle less the gate's early clock,
that is the macros' 50 ps lead and the gate's own delay. Each enable is
therefore a register or a short cone from registers, as in the final
revision, and none comes from a port. The grade's clock gates are kept to
the cells without the DC suffix, whose setup at SS is 45 to 65 ps against
75 to 117 ps. The tree builder places the page library's fill gate about
150 ps ahead of the registers, and that gate's enable comes from
``fill_valid`` with its 500 ps budget.

Each layout is built by the final revision's flow: its own floorplan, grid,
scan chains and spares, the macros' 50 ps lead held at the macro clock pin,
and SLVT at most 35% with none on registers, clock gates or clock buffers.
Sign-off's frozen table holds the outline, pins and pin order. The grade is
held against the base revision's layout, as before. The derivative is held
against its own floorplan built from the ungated netlist, which is release
1.4's floorplan, since its outline is frozen in the flow and its pins follow
from the outline and the port list.

Verification
~~~~~~~~~~~~

The testbench of release 1.4 is held unchanged and must pass on both. The
placed netlists are proved equal to their own RTL. ``make port-trace``
compares every port at every rising edge of ``clk`` and ``ring_clk`` in the
twelve bench runs: the grade against release 1.2's final RTL, as before,
and the derivative against release 1.4's derivative RTL. For the derivative
this is stronger than the weight comparison with the two-lane revision,
which covers only the paced runs and only the weights.

Designed clock distribution
---------------------------

Every layout up to release 1.6 clocks its registers through the tree
builder's own tree: a root buffer about 67 um from the west pin, a buffered
run to mid-strip and a balanced tree below it, 8 to 12 levels deep at 318 to
361 ps of insertion at SS. Release 1.7 adds the structure that the floorplan
section asks for, built by ``flow/cts.tcl`` with ``flow/clock_plan.tcl`` and
``flow/clock_distribution.tcl``, which find the clock pin, the outline, the
macros, the gates and the sinks by query in every configuration. The key
``clock_tree`` of a design description's ``flow`` entry chooses
``designed`` or ``builder``, and the clock report of ``make final-checks``
holds a designed tree to the targets below.

Sinks along x
~~~~~~~~~~~~~

Every load of ``clk`` is a register, a register gate or a macro gate (a
macro clock pin in the ungated base revision). The sink map bins the
registers where they sit, gated ones included, with the gates and macro
pins, in 20 um bins. In the final revision the registers crowd the east
end: 6,366 of the 7,759 registers sit east of x = 240 um, and the library
row holds almost none outside the ring node and the copy register
(x = 140 to 180 um).

============  =========  ======  ==========  ===
x (um)        registers  gates   macro pins  tap
============  =========  ======  ==========  ===
0 to 40       264        0       0           0
40 to 120     14         1       2           1
120 to 200    538        1       2           2
200 to 240    577        2       2           3
240 to 300    2,013      1       2           4
300 to 340    1,164      17      2           5
340 to 400    1,513      0       2           6
400 to 460    1,676      0       0           7
============  =========  ======  ==========  ===

A register gate's clock is wanted where its registers sit, so it belongs
to the tap of its registers' centre. The ten output buffer gates sit at
x = 316 um but clock registers centred at x = 390 um.

Taps and their regions
~~~~~~~~~~~~~~~~~~~~~~

The taps are one per 60 um or less of the span that holds registers and
gates, rounded up to a power of two so that the distribution is a balanced
binary tree: eight in every configuration, 56 um apart in the two-lane
outline and 45 um in the derivative's. Each boundary between two taps'
regions moves to the nearest boundary of the data flow within half a tap
pitch: the first macro's west edge, the meeting of two facing macro pairs,
and the east edge of the macro row. In the final revision all seven
boundaries fall on the data flow (x = 32.2, 114.7, 197.2, 246.6, 296.1,
345.5 and 394.9 um), so the input region, each library pair, each gather
pair and the lanes and output each have a tap. The grade's first boundary
stays at the midpoint, 63.9 um, since the first macro's edge lies more than
half a pitch from it, and the derivative keeps three midpoints.

Trunk and distribution
~~~~~~~~~~~~~~~~~~~~~~

A ``BUFx24`` root beside the ``clk`` pin drives the trunk down to the
middle of the band and east to the distribution point, the midpoint of the
taps' span (x = 227 um in the two-lane outline). Below 300 um the trunk has
no repeater, since a repeater costs more than the wire that it shortens.
From the distribution point a binary tree of ``BUFx24`` and ``BUFx16f``
cells reaches the taps, each level's cells at the centre of the taps that
they serve, so that every tap sees the same cells and the same wire. The
trunk and the distribution have double width and spacing and run on M6 and
M5. Each tap is a buffer in the band, ``BUFx8`` to ``BUFx16f`` by the count
of its registers.

Register gates and macros
~~~~~~~~~~~~~~~~~~~~~~~~~

A register gate's tree is a gate and two buffers below it, slower than a
tap's tree, and a macro must lead the registers by its gate's delay and the
50 ps lead. Both therefore leave the distribution early, through feeders
beside the first level of the distribution, fed by the distribution point:
a gate feeder and a macro feeder for each half. Every cell of a level then
drives the same loads. Each macro gets its own ``BUFx8`` in the band under
its gate, driving the gate beside the macro's clock pin at the north end of
its channel, and pad buffers after it until its pin leads the register mean
by about 50 ps.

Local trees and their balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One run of the tree builder builds the trees below every tap and every
register gate, and ``ring_clk``'s tree in the input region, with leaf
clusters of at most 64 registers within 100 um. The hand-placed cells are
dont_touch. Each tree comes out balanced in itself, but no tree against
another, so each branch (a tap with its tree, or a gate with its tree) is
then balanced by pads. Every branch first gets as many pads as its deepest
register lacks of the deepest branch, behind a tap or in front of a gate,
so that every branch's deepest register sits the same count of levels
below the tap level, gates counted like buffers. The pads start fast, the branch whose registers
are clocked last sets the target, and the sizes of each branch's pads, gate
and first tree buffers, and its pads' places along the band, are trimmed one
change at a time until its register mean meets the target. The global route
stage measures each branch again on routed estimates and trims its sizes
towards the median.

Scan chains
~~~~~~~~~~~

The seven core chains are stitched by location from west to east. Every
step of a chain from a register of one branch to a register of another is a
crossing, reported with its hold slack at FF before the hold repair
(``3_cts_scan_crossings.rpt``). Because the gated registers of the lanes
and output buffer lie among the free ones, a chain of the final revision
changes branch 110 to 711 times, not once per tap boundary.

Targets and the ship rule
~~~~~~~~~~~~~~~~~~~~~~~~~

==========================================  ======================================================
Figure of a designed tree                   Target, against the same configuration's release 1.6
==========================================  ======================================================
register leaf levels                        the same deepest level below every branch
tap arrival spread                          at most 5 ps at SS and at FF
port registers from the mean at SS          within 30 ps
macro pin leads at SS                       mean within 10 ps of 50 ps, none under 30 ps
insertion at SS, register mean              below release 1.6's
clock buffers and inverters                 fewer than release 1.6's
clock network power at TT                   below release 1.6's
hold at FF                                  by class before the repair, and hold cells after it
sign-off                                    SIGNOFF PASS with every goal, setup at SS within 5 ps of
                                            release 1.6's or better
==========================================  ======================================================

The release 1.6 figures stand in ``scripts/clock_release_1_6.csv``:
insertion 335.6, 360.7, 351.5 and 318.6 ps, clock buffers 579, 586, 594
and 580, clock network power 3.22, 3.14, 3.72 and 2.66 mW for the base
revision, the final revision, the grade and the derivative. A designed
tree ships where it passes sign-off and every target. A layout that misses
one is an attempt, and a configuration whose designed tree misses after
three different attempts keeps the tree builder's tree, which keeps
release 1.6's clock checks.

Outcome in release 1.7
~~~~~~~~~~~~~~~~~~~~~~

The distribution was tried three times on each configuration, and every
attempt missed the insertion target (run record *Release 1.7 clock
distribution*). The distribution alone takes
about 245 ps at SS to reach the taps on extracted wires, about 35 ps more
than the placement's wire estimate that the balance works on, and the local
trees add about 120 ps, where the builder's tree reaches the registers in
318 to 361 ps. The designed trees use about half the clock buffers, and
the final revision's first attempt, the one signed off, beat release 1.6
with 283 clock buffers against 586, 2.39 against 3.14 mW of clock network
power and +53.5 against +36.7 ps of setup at SS. They also missed the tap
spread at SS in three configurations and the port registers in the final
revision, where the input FIFO sits up a gather channel. Every configuration therefore
keeps the tree builder's tree in release 1.7, through ``"clock_tree":
"builder"`` in its design description, and its layout equals release
1.6's. Closing the insertion needs a distribution that reaches the taps in
fewer, faster stages, and a balance done on extracted wires after detailed
routing; both stay open.
