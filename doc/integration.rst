Utrera-CBD integration notes
============================

Utrera-CBD turns the compressed weight stream of one matrix tile back into
BF16 weights, 16 per cycle at 1.0 GHz, and one copy is placed in each of the
chip's 64 matrix tiles. It is a flat hard block, ``utrera_cbd``, of
469.584 x 118.800 um in ASAP7, with its twelve SRAM macros in a row along the
north edge, its signal pins on the west and east edges and its supply on M9.
The weight DMA and the page fill come in at the west edge, and the weights
leave at the east edge toward the tile. What each port does is specified in
*Utrera-CBD interface*, and these notes collect what the tile needs to place,
connect, time and test the block.

Measured figures are from the release 1.0 sign-off runs of both revisions
(run record *Release 1.0 sign-off*) and from ``make final-checks`` on the
same databases, unless another run is named.

Revisions
---------

The block comes in two revisions built from one RTL, and the final revision
also in a 1.2 GHz grade (see `Speed grade at 1.2 GHz`_) and as a one-lane
derivative in an outline of its own (see `One-lane derivative`_). The first
three have the same
outline, the same LEF footprint and the same pin set, so any one drops
into the same slot of the tile. The base revision decodes blocks of codes.
The final revision also carries up to four outliers per 64-weight block,
explicit BF16 weights that replace decoded ones (see `Final revision
stream`_).

The top-level parameter ``OUTLIERS`` selects the revision, 0 for the base
revision and 1 for the final one. Its default comes from the macro
``CBD_OUTLIERS`` and is 0 where the macro is not defined. A chip-level RTL
simulation of the final revision therefore defines ``CBD_OUTLIERS`` as 1 or
overrides the parameter. Software can tell the two apart by the ID register
(see `Register ring`_).

Release 1.2 changes only the final revision. Its headers must keep two
reserved fields at 0, and it has a new ID. The change is a patch on the
release 1.1 layout: six spare cells and four new cells placed where fill was,
with 28 nets routed again. Every other cell keeps its place and every other
net its wires, and the outline, pins and pin order do not change. It is not
a metal-only change. All base layers change at the four new cells, the metal
and via masks M1 to M7 and V1 to V6 change along the patch's nets, and V7,
M8, V8 and M9 stay as in release 1.1 (see the plan, *Reserved header bits*).
Ports, budgets, latency and throughput are those of release 1.1. The final
revision's measured figures in these notes are those of release 1.1 unless a
table names release 1.2.

Ports and budgets
-----------------

The west edge carries 398 pins and the east edge 316, all on M4. The north
and south edges carry none, because they face the tile's neighbours. From
north to south, the west edge holds ring in, the code stream, clocks, resets
and test, then page fill. The east edge holds ring out, the weights, then scan
out. ``clk`` sits at mid-height of the west edge (y = 59.388 um). The order
and position of every pin are listed in ``doc/pin_order.csv``, which is
generated from the final layout and is the file the tile integrates against.

Every output comes from a flip-flop. The three streams follow the
AXI4-Stream rules, and ``wt_valid`` does not wait for ``wt_ready``.

The budgets below are the maximum input and output delays that the
constraints give the tile, in ps. Every minimum delay is 0.

==========================================================  =====  =====  ========  =======  =======
Ports                                                       Dir    Edge   Clock     func     shift
==========================================================  =====  =====  ========  =======  =======
``code_tdata[63:0]``, ``code_tvalid``, ``code_tlast``       in     west   clk       450      4,000
``code_tready``                                             out    west   clk       450      4,000
``fill_data[255:0]``, ``fill_addr[9:0]``, ``fill_valid``    in     west   clk       500      4,000
``fill_ready``                                              out    west   clk       500      4,000
``wt_data[255:0]``, ``wt_valid``, ``wt_last``               out    east   clk       350      4,000
``wt_ready``                                                in     east   clk       350      4,000
``ring_in_valid``, ``ring_in_flit[47:0]``                   in     west   ring_clk  4,000    4,000
``ring_out_valid``, ``ring_out_flit[47:0]``                 out    east   ring_clk  4,000    4,000
``scan_en``, ``test_mode``, ``scan_in[6:0]``                in     west   clk       500      4,000
``scan_out[6:0]``                                           out    east   clk       500      4,000
``scan_in[7]``                                              in     west   ring_clk  500      4,000
``scan_out[7]``                                             out    east   ring_clk  500      4,000
``rst_n``                                                   in     west   async     1,000    10,000
``ring_rst_n``                                              in     west   async     5,000    5,000
==========================================================  =====  =====  ========  =======  =======

The reset rows are not port budgets. They bound the path from the reset pin
to the handshake outputs that the reset forces low, output budget included,
to one core period of the mode for ``rst_n`` and half a ``ring_clk`` period
for ``ring_rst_n``. The tile can drive both resets from any source, since the
block synchronizes their release itself.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output
with a 5 fF load, in both modes. A weaker driver or a heavier load at the
tile eats into the budget. ``scan_en`` and ``test_mode`` are static in each
mode (0 in ``func``, 1 in ``shift``), so their functional budgets matter
only to the tile's own test logic.

Note that the budgets count from the clock as it arrives at the mean of the
block's registers, not from the ``clk`` pin. The port registers lie within
16.2 ps of that mean at SS and 12.3 ps at FF in every configuration. A tile whose launching and
capturing registers are balanced to the block's mean arrival gets the budgets
in the table. For example, a code beat launched by the tile must
reach ``code_tdata`` within 450 ps at SS with OCV, counted from that edge.

Without stalls (no copy wait, and ``wt_ready`` high from two edges before
the beat is accepted) a code beat reaches the weight port within 12 cycles in
both revisions. On the workload run the base revision measured 10 and the final
revision 11, since its second code beat of a block is taken one edge
earlier to leave room for the outlier beat.

Speed grade at 1.2 GHz
----------------------

The final revision also comes as a 1.2 GHz grade, built with the macro
``CBD_SPEED_1G2`` at 1 besides ``CBD_OUTLIERS`` at 1. It has the final
revision's outline, LEF footprint, pins, pin order, register map and ID
0x43424403, and the same cycle behavior at every port, so the tile's RTL and
its weight staging need no change. A chip-level RTL simulation of the grade
defines both macros. Only the clock and the power differ:

=====================================  ======================  ======================
Figure                                 Final, 1.0 GHz          Final, 1.2 GHz grade
=====================================  ======================  ======================
``clk`` period, func                   1.000 ns                0.833 ns
``clk`` in shift, ``ring_clk``         10 ns                   10 ns
Port budgets, func (code, fill,        450, 500, 350, 500 ps   the same
weights, other)
Ring ports, every port in shift        4 ns                    4 ns
``clk`` insertion at SS / FF           414.9 / 256.3 ps        388.0 / 243.2 ps
``ring_clk`` insertion at SS / FF      212.0 / 130.2 ps        97.8 / 58.7 ps
Power at TT, workload                  82.7 mW                 99.0 mW
Static drop VDD / VSS                  0.41% / 0.53%           0.52% / 0.57%
Left of 3% for the tile, VDD / VSS     2.59% / 2.47%           2.48% / 2.43%
=====================================  ======================  ======================

The budgets stay in picoseconds because they are the tile's own paths. At
0.833 ns the tile's side of the code stream therefore has 450 ps of the
period, not 54% of a longer one, and the same holds for fill and weights.
The grade's drop was computed with the macro power scaled with the clock
(7.2 mW a library macro, 4.8 mW a gather macro), so the tile should plan for
the grade's figures where it may use either. Its hand-off views are built
like the other revisions' (``make REVISION=final_1g2 views``), and its spare
cells are listed in ``doc/spares_1g2.csv`` (SLVT at x2 and x4, see the plan,
*Spares of the grade*). The grade's figures come from its sign-off in release
1.6, with its macro clock gates (run record *Release 1.6 macro clock gates*).

One-lane derivative
-------------------

Tiles that take 8 weights per cycle get the final revision's one-lane
derivative, built with the macro ``CBD_LANES`` at 1 besides ``CBD_OUTLIERS``
at 1. A chip-level RTL simulation defines both macros. It has the final
revision's function, stream format, fill port, register ring, modes, clocks
and port budgets at 1.0 GHz, one decode lane and four gather macros. It is a
different block for the tile: its outline and LEF footprint are its own, and
its weight port is 128 bits wide.

=====================================  ======================  ======================
Figure                                 Final revision          One-lane derivative
=====================================  ======================  ======================
Die                                    469.584 x 118.800 um    399.600 x 103.680 um
Core                                   465.264 x 114.480 um    395.280 x 99.360 um
Macros                                 4 library, 8 gather     4 library, 4 gather
Weight port                            ``wt_data[255:0]``,     ``wt_data[127:0]``,
                                       16 weights a beat,      8 weights a beat,
                                       4 beats a block         8 beats a block
Throughput, workload run               16,000 per 1,000        8,000 per 1,000 cycles
                                       cycles
Latency, code beat to its weights      11 cycles (limit 12)    12 cycles (limit 12)
ID register                            0x43424403              0x43424413
Signal pins, west / east               398 / 316               398 / 188
``clk`` insertion at SS / FF           414.9 / 256.3 ps        328.7 / 200.4 ps
``ring_clk`` insertion at SS / FF      212.0 / 130.2 ps        100.5 / 59.6 ps
Power at TT, workload                  82.7 mW                 57.8 mW
Static drop VDD / VSS                  0.41% / 0.53%           0.42% / 0.36%
Left of 3% for the tile, VDD / VSS     2.59% / 2.47%           2.58% / 2.64%
=====================================  ======================  ======================

The pins keep the final revision's edges and order by interface: ring in,
code stream, clocks and test and page fill on the west edge, north to
south, and ring out, weights and scan out on the east edge, with none on
the north and south edges. The core clock still enters at mid-height of the
west edge. Since the die is lower and the weight bus narrower, every pin has
its own place, given in ``doc/pin_order_1l.csv``, which the floorplan check
holds the layout to. The budgets are the final revision's (450 ps code
stream, 500 ps fill, 350 ps weights, 500 ps other ports in func, 4 ns for
the ring ports and every port in shift), counted from the mean register
arrival as for the other revisions. The drop was computed with 6 mW a
library macro and 4 mW a gather macro, 40 mW of macros. The spare cells are
listed in ``doc/spares_1l.csv``, and the hand-off views are built with
``make REVISION=final_1l views``. The figures come from the derivative's
sign-off in release 1.6, with its macro clock gates (run record *Release 1.6
macro clock gates*).

Power recovery in release 1.5
-----------------------------

Release 1.5 lays the final revision out anew with a clock gate on each SRAM
macro and on the gather buffer's capture register. Its outline, LEF
footprint, pins, pin order, register map, ID and cycle behavior are release
1.4's, so the tile's RTL, floorplan and weight staging need no change. Only
the figures below move, both columns from sign-off at TT on the workload run
and from the mean register arrival at SS and FF (run record *Release 1.5
power recovery*):

=====================================  ======================  ======================
Figure                                 Final, release 1.4      Final, release 1.5
=====================================  ======================  ======================
Power at TT, workload                  105.1 mW                81.8 mW
``clk`` insertion at SS / FF           352.9 / 214.1 ps        360.7 / 221.0 ps
``ring_clk`` insertion at SS / FF      225.7 / 141.5 ps        126.6 / 78.3 ps
Static drop VDD / VSS                  0.52% / 0.51%           0.55% / 0.37%
Left of 3% for the tile, VDD / VSS     2.48% / 2.49%           2.45% / 2.63%
=====================================  ======================  ======================

The power is lower by the macros' clock pin energy in the cycles in which
they are idle, which the macro views give as 1.345 pJ an edge, an estimate.
The drop is computed with the same 6 mW and 4 mW macro estimates as before,
which do not follow the gating, so it moves only with the new placement.
The release 1.4 column is that release's sign-off of the final revision.
The final revision's columns in the tables above and the clock table below
give release 1.5's figures.

Macro clock gates in release 1.6
--------------------------------

Release 1.6 gives the 1.2 GHz grade and the one-lane derivative the same
macro clock gates and lays each out anew. Each keeps its outline, LEF
footprint, pins, pin order, register map, ID and cycle behavior of release
1.4, so the tile needs no change for either. The base revision is not gated
and keeps its release 1.4 layout and 103.6 mW, since it is defined by its
proof against the RTL of the freeze. The figures that move, from sign-off at
TT on each configuration's workload run and from the mean register arrival
(run record *Release 1.6 macro clock gates*):

=====================================  ===============  ===============  ===============  ===============
Figure                                 Grade, 1.4       Grade, 1.6       Derivative, 1.4  Derivative, 1.6
=====================================  ===============  ===============  ===============  ===============
Power at TT, workload                  126.0 mW         97.9 mW          73.4 mW          57.6 mW
``clk`` insertion at SS / FF           359.5 / 224.4    351.5 / 216.1    306.6 / 188.0    318.6 / 194.7
                                       ps               ps               ps               ps
``ring_clk`` insertion at SS / FF      121.6 / 73.8 ps  89.2 / 53.7 ps   86.1 / 52.6 ps   85.6 / 52.4 ps
Static drop VDD / VSS                  0.72% / 0.68%    0.56% / 0.54%    0.42% / 0.40%    0.47% / 0.38%
=====================================  ===============  ===============  ===============  ===============

As in the final revision, the saving rests on the macro views' clock pin
energy, an estimate, and the drop is computed with the fixed macro estimates,
so it moves only with the new placement.

Clock distribution in release 1.7
---------------------------------

Release 1.7 adds a designed clock distribution to the flow, a trunk from
the ``clk`` pin to a balanced tree of eight taps in the band. It missed its
insertion target in every configuration (run record *Release 1.7 clock
distribution*), so every configuration keeps the tree builder's tree and its
release 1.6 layout, byte for byte. The insertion that the tile balances
against is therefore unchanged, as in the table below: at SS 335.6, 360.7,
351.5 and 318.6 ps and at FF 210.5, 221.0, 216.1 and 194.7 ps for the base
revision, the final revision, the grade and the derivative. Had a designed
tree shipped, its insertion would have been 340 to 393 ps at SS on the
router's extracted wires.

Page sequencing repair in release 1.8
-------------------------------------

Release 1.8 repairs the page sequencer in every configuration and lays each
out anew in its frozen outline, LEF footprint, pins and pin order. The
ports, register map and ID are unchanged. The cycle behavior changes only
where the design broke *Utrera-CBD interface*, "Page sequencing" and
"Fills": copies and fills queued behind a layer closed by ``code_tlast`` now
finish without a further header, a group that misses behind a queued copy
of another page waits for its own copy, and a header one edge after a fill
no longer takes the fill's stale copy as holding its page. A tile that loads
the next layer's pages before it sends that layer's codes no longer stops.

The reset rows of the budget table are now timed through the reset
synchronizers to the outputs. At SS in func mode ``rst_n`` reaches the
handshake outputs with 147.8, 166.1, 77.6 and 156.2 ps to spare in the base
revision, the final revision, the grade and the derivative. The clock
insertion moved with the new layouts, and the tile balances against the
figures in the tables of this document (run record *Release 1.8 page
sequencing repair and sign-off*):

=====================================  =================  =================
Figure                                 Release 1.7        Release 1.8
=====================================  =================  =================
``clk`` insertion at SS, base          335.6 ps           373.3 ps
``clk`` insertion at SS, final         360.7 ps           414.9 ps
``clk`` insertion at SS, grade         351.5 ps           388.0 ps
``clk`` insertion at SS, derivative    318.6 ps           328.7 ps
``clk`` insertion at FF, base / final  210.5 / 221.0 ps   234.5 / 256.3 ps
``clk`` insertion at FF, grade /       216.1 / 194.7 ps   243.2 / 200.4 ps
derivative
=====================================  =================  =================

Clocks
------

============  ========  ========  ===========  ===================  ===================
Clock         func      shift     Uncertainty  Insertion at SS,     Insertion at FF,
                                               base / final (ps)    base / final (ps)
============  ========  ========  ===========  ===================  ===================
``clk``       1.0 ns    10 ns     30 ps setup  373.3 / 414.9        234.5 / 256.3
                                  10 ps hold
``ring_clk``  10 ns     10 ns     30 ps setup  214.7 / 212.0        136.2 / 130.2
                                  10 ps hold
============  ========  ========  ===========  ===================  ===================

The core clock runs at 1.0 GHz and the register ring clock at 100 MHz. The
two are asynchronous, and both must run while either reset is asserted.
The insertion delays are the mean arrival at the registers, from the
sign-off runs of release 1.4 (base) and release 1.5 (final). In shift mode
both clocks run at 100 MHz. The timing is signed off with 5% OCV, and
paths through the SRAMs carry 10% because the macros have typical views
only.

The only crossings between the clocks are the two four-phase handshakes of
the ring node, each into a two-flop synchronizer. The block's constraints
bound every path between the clocks to 1,000 ps with ``set_max_delay`` and
drop their hold check, rather than cutting them. A false path takes
precedence over a maximum delay, so when the tile times the block flat from
its netlist and SPEF, a tile-level clock group or false path between
``clk`` and ``ring_clk`` must not reach inside the block, or that bound is
lost.

Resets
------

Each clock domain has its own active-low reset. It is asserted
asynchronously and released inside the block on its own clock after two
edges.

==============  ==========  ===========================  =================================
Reset           Clock       Minimum low time             Outputs held low while asserted
==============  ==========  ===========================  =================================
``rst_n``       clk         50 ns (50 ``clk`` cycles)    ``code_tready``, ``fill_ready``,
                                                         ``wt_valid``
``ring_rst_n``  ring_clk    50 ns (5 ``ring_clk``        ``ring_out_valid``
                            cycles)
==============  ==========  ===========================  =================================

The 50 ns also lets each reset clear the handshakes with the other domain.
The outputs drop as soon as the reset falls. After the reset input rises,
no transfer is taken at the first two clock edges (a flit offered there is
dropped), and the ports take transfers again within 8 cycles of their
clock. With ``test_mode`` at 1 the reset synchronizers are bypassed, so each
reset port then acts directly.

A core reset clears the stream position, so the code stream must restart
at the first header of a layer. If ``rst_n`` falls in the middle of a layer,
the DMA rewinds to the start of that layer (or goes on with the next one)
and does not resume inside a group. The first group after the reset copies
its page. Library rows are kept, but a fill beat that was accepted and not
yet written may be lost, so a page whose fill was in progress must be loaded
again. The core reset also clears the format error and the counters and
sets CONTROL back to 0x00000001, which enables decoding. The ring keeps
working through a core reset. Until the first snapshot after the release,
reads return the values from before it, and a write waits and reaches the
core once the reset is over.

A ring reset alone leaves the core decoding with its current control
values. Registers other than ID may read 0 for up to 16 ``ring_clk`` cycles
after it.

Register ring
-------------

The ring node sits between ``ring_in`` on the west edge and ``ring_out`` on
the east edge, and nodes are chained from the ``ring_out`` of one block to
the ``ring_in`` of the next. A flit carries a valid bit and there is no
back-pressure. A flit at ``ring_in`` at a rising edge of ``ring_clk`` leaves
on ``ring_out`` after the next rising edge, so each node adds one
``ring_clk`` cycle (10 ns), and 64 nodes add 640 ns to a pass around the
ring.

=============  ==========  ============================================
Bits           Field       Use
=============  ==========  ============================================
``[47:46]``    command     0 none, 1 read, 2 write, 3 response
``[45:40]``    hop count   nodes still to pass
``[39:32]``    address     register address
``[31:0]``     data        write data or response data
=============  ==========  ============================================

A read or write whose hop count is 0 is taken by the node and answered in
the same slot with a response. Any other read or write is passed on with
its hop count decremented, and responses and empty flits are passed on
unchanged. A request sent with hop count ``k`` is therefore taken by the
``k``-th node downstream, counting from 0, and the 6-bit field reaches 64
nodes.

The ID register at address 0x00 reads 0x43424401 in the base revision and
0x43424403 in the final revision. A final revision of release 1.1 reads
0x43424402 and does not check the reserved header bits. The other registers
(control, status and counters) are listed in *Utrera-CBD interface*, section
"Register ring".

Supply and static drop
----------------------

The supply pins are the block's M9 straps, nets ``VDD`` and ``VSS``. The
straps run north to south over the whole core height, 1.0 um wide. VDD and
VSS alternate, with a strap of each net every 5.4 um, which gives 86 straps
per net. The tile's grid connects to these straps. Signals inside the block
use M1 to M7, and M8 is taken by the block's own straps over the macro row.

Drops add across levels, so the 3% static drop allowed per rail is split
between the block and the tile's grid. Sign-off computed the block's own drop
at TT with the workload's power (103.5 mW in the base revision and
82.7 mW in the final one in the release 1.8 run), fed ideally at its M9
straps. The rest of the 3% belongs to the tile's grid
above the straps. The tile should plan for the larger of the two revisions:

======  =======  ====================  ====================  ====================
Rail    Limit    Drop, base            Drop, final           Left for the tile
======  =======  ====================  ====================  ====================
VDD     3%       0.48% (3.38 mV)       0.41% (2.90 mV)       2.52%
VSS     3%       0.68% (4.79 mV)       0.53% (3.72 mV)       2.32%
======  =======  ====================  ====================  ====================

For example, a tile grid that drops 2.0% of VSS at the straps leaves the
worst cell of the base revision at 2.68%. The block's figures are estimates, because
the SRAM power rests on estimates of 6 mW per library macro and 4 mW per
gather macro and on their typical-only views.

Scan chains
-----------

The block is full scan, with clock gating, and has eight chains. Chains 0 to
6 hold ``clk`` flip-flops and chain 7 holds ``ring_clk`` flip-flops. Each
chain runs from ``scan_in[c]`` on the west edge to ``scan_out[c]`` on the
east edge. In shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks
run at 100 MHz. Only the functional and shift modes are constrained and
signed off.

The lengths below are those of the two revisions' layouts, read from the
``scan_chains.txt`` that the flow wrote in the release runs, and the scan
shift of ``make final-checks`` shifted every chain on each run's final
netlist. The flip-flops have an inverted output only, so a chain with an odd
number of flops inverts the pattern.

=====  ==========  ==========  ===========  ==============  ==============
Chain  Clock       Input       Output       Base: flops,    Final: flops,
                                            inverts         inverts
=====  ==========  ==========  ===========  ==============  ==============
0      clk         scan_in[0]  scan_out[0]  989, yes        1,099, yes
1      clk         scan_in[1]  scan_out[1]  989, yes        1,100, no
2      clk         scan_in[2]  scan_out[2]  989, yes        1,099, yes
3      clk         scan_in[3]  scan_out[3]  990, no         1,099, yes
4      clk         scan_in[4]  scan_out[4]  989, yes        1,099, yes
5      clk         scan_in[5]  scan_out[5]  989, yes        1,100, no
6      clk         scan_in[6]  scan_out[6]  989, yes        1,099, yes
7      ring_clk    scan_in[7]  scan_out[7]  199, yes        199, yes
=====  ==========  ==========  ===========  ==============  ==============

That is 7,123 of the base revision's 7,185 flip-flops and 7,894 of the
final revision's 7,960. Left off are the four reset synchronizer flops and
the spare flops (58 in the base revision, 62 in the final one).
The longest chain takes 990 shifts in the base revision and 1,100 in the
final one, 11.0 us at 100 MHz. The chains are stitched by location after
placement, so the lengths belong to one layout, and a test program must use
the chain list of the revision that is placed
(``build/REVISION/flow/scan_chains.txt``).

In functional mode ``scan_out`` shows the last flip-flop of each chain. It
toggles and carries no function, so the tile must not use it there.

Spare cells and metal-only fixes
--------------------------------

Both layouts carry clusters of spare cells, 29 in the base revision and 31
in the final one, 19 cells each. The plan gives their types, regions and
reach. ``doc/spares.csv`` lists every spare cell of both final layouts with
its revision, cluster, region, cell type, instance name, lower-left corner
in um and whether a change has used it, and ``doc/spares_left.csv`` counts
the free and used spares by region and type. ``make spare-list`` writes both
with ``scripts/spare_list.py`` from each revision's final layout. Release
1.2 used six spares of ``gather_channels_0`` in the final revision, and
``flow/patch.tcl`` at release 1.2's commit (``a7ba598``) is a worked example
of the steps below, with every other net held while the changed nets are
routed. Release 1.5 lays the final revision out anew, so its spares are
placed again and none is used.

A fix takes its cells from the cluster nearest to the logic that it changes,
which is never more than 55 um away. For each spare used:

1. Disconnect its inputs from the cluster's tie net (``spare_CLUSTER_zero``)
   and connect them to the nets of the fix. An input that the fix holds at 0
   stays on the tie net, and one held at 1 goes to the cluster's ``TIEHIx1``.
2. Connect its output to the loads of the fix.
3. A spare flop already has ``clk``. Its ``SE`` and ``SI`` stay tied low, so
   it is not scanned, and the scan chains do not change.
4. Destroy the wires of every net whose pins changed, route them again on
   the routed database, and run sign-off with the fix's own configuration
   and a ``[frozen]`` table that keeps ``base_layers``.

The cells keep their places, so the base layers do not change. A fix that
needs more than one cluster holds, or a cell type that no cluster has, needs
a new placement.

Hand-off views
--------------

``make views REVISION=base`` writes the base revision's views to
``build/base/views``, and ``make views REVISION=final`` writes the final
revision's to ``build/final/views``, building the layout first where it is
missing.

========  ==============================================  ==============================================
View      File                                            Notes
========  ==============================================  ==============================================
GDS       ``utrera_cbd.gds``                              standard cells merged in, SRAM cells empty
LEF       ``utrera_cbd.lef``                              abstract, signal pins on M4, supply pins on M9
Liberty   ``utrera_cbd_SS.lib``, ``utrera_cbd_TT.lib``,   functional mode timing model, one per corner
          ``utrera_cbd_FF.lib``
Netlist   ``utrera_cbd.v``                                without taps and fillers
SPEF      ``utrera_cbd.spef``                             one extraction corner, used with all three
SDC       ``utrera_cbd_func.sdc``,                        both modes, without port drivers
          ``utrera_cbd_shift.sdc``
========  ==============================================  ==============================================

The LEF, the outline and the pin order are the same for both revisions.
``make compare-lef`` checks the two abstracts for equal size and pins, and
``make pin-order`` writes ``doc/pin_order.csv`` only when both layouts give
the same pins. The tile can therefore be floorplanned and routed with either
LEF. Every other view belongs to one revision and must come from the
revision that is placed. Both revisions use the cell name ``utrera_cbd``,
so a chip library holds one of them at a time.

The kit has no layout for the SRAM macros, so the twelve cells
``fakeram7_256x256`` and ``fakeram_256x128`` in the GDS are empty and must
be filled by the chip's GDS merge. The Liberty models and the view SDC are
timed without a driving cell on the ports, so the tile's own drivers count.
Shift mode has no Liberty model and is timed at the tile from the netlist,
the SPEF and ``utrera_cbd_shift.sdc``.

Final revision stream
---------------------

In the final revision a header can announce up to four outliers. The count
and the positions sit in header bits that the base revision ignores:

=============  ===========  ===========================================
Bits           Field        Use
=============  ===========  ===========================================
``[31:30]``    reserved     must be 0
``[34:32]``    count        outliers in the block, 0 to 4
``[40:35]``    position 0   weight replaced by outlier 0
``[46:41]``    position 1   weight replaced by outlier 1
``[52:47]``    position 2   weight replaced by outlier 2
``[58:53]``    position 3   weight replaced by outlier 3
``[63:59]``    reserved     must be 0
=============  ===========  ===========================================

A header with a count ``n`` from 1 to 4 is followed by one outlier beat and
then by the A and B code beats. Outlier ``i`` sits in bits
``[16i+15:16i]`` of that beat, and outliers 0 to ``n-1`` are used. A block
with count 0 has no outlier beat and is decoded as in the base revision. A
count above 4 or a reserved bit set makes the header malformed, which sets
the format error and discards beats up to and including the next one with
``code_tlast`` high. The reserved bits are kept for a later stream format,
so a stream in that format is dropped and flagged rather than decoded
wrongly. Only headers are checked, and code and outlier beats can use all
64 bits.

Position ``p`` names weight ``p`` of the block, which leaves on weight beat
``p / 16`` as ``wt_data[16m+15:16m]`` with ``m = p mod 16``. Position 37,
for example, is ``wt_data[95:80]`` of the block's third weight beat. The
outlier replaces the decoded weight after scaling and rounding, bit for bit,
so a NaN, an infinity, a subnormal or a negative zero is output as given.
Where two used outliers name one position, the higher-numbered one wins.

A block with outliers is four input beats for four weight beats, so the DMA
must deliver one beat per cycle to keep 16 weights per cycle. Without
outliers it is three input beats for four.

A final-format stream must not be fed to the base revision. The base
revision decodes an outlier beat as an A beat, so that block's weights are
wrong and the following beats are read in the wrong roles. A code beat read
as a header is caught only when its low byte is not the tag 0xC5, so wrong
weights can come out without a format error. A base-format stream runs on
the final revision when its headers carry 0 in bits ``[34:32]`` and in the
reserved bits. Software should read the ID register before it picks the
stream format.

What the final revision costs
-----------------------------

In release 1.0, before the spares, the final revision fitted the base
revision's outline and pins with 2,784
more cells (10%) and 771 more registers, at 52.27% utilization of the same
core against 51.40%. It routed with 7.5% more wire and no global route edge
over its physical capacity, and its worst setup slack at SS was +59.5 ps
against the base revision's +30.3 ps. Neither revision's worst path runs
through the added logic. Hold at FF moved from +3.6 to +3.2 ps, power
at TT from 103.6 to 105.1 mW and the VSS drop from 0.62% to 0.72%. The code
stream's second code beat of a block now takes 11 cycles to the port
instead of 10, inside the bound of 12. The run record *Final revision: what
the drop cost* has the full comparison and both layout pictures. With the
spares of release 1.1, the final revision's worst setup slack at SS is
+25.2 ps against the base revision's +29.3 ps, and hold at FF is +3.7 ps
against +4.3 ps (run record *Spare cells: what they cost*).
