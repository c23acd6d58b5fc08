Release 1.7 clock distribution
==============================

Release 1.7 builds the designed clock distribution of the plan (section
*Designed clock distribution*) by ``flow/cts.tcl`` with ``"clock_tree":
"designed"``, and measures it with the clock report of ``make
final-checks``. It was tried three times on each configuration. Every
attempt missed the insertion target, so
every configuration keeps the tree builder's tree, and its layout is release
1.6's, byte for byte. This record gives the sink map and tap plan, the
attempts, both trees' figures and the causes.

Runs and what they measured
---------------------------

Each attempt ran the clock tree, global route and detailed route stages of
commit ``ed638c1``'s flow (attempts 1 and 3 with the changes named below) on
the release 1.6 placement of each configuration, which release 1.7 keeps.
The first attempt on the final revision went on through fill and ECO and
was signed off with ``signoff run --only slack,power``, and the clock report
read sign-off's SPEF at SS and FF. The other attempts were measured on the
router's own extraction after detailed routing, written as SPEF at SS and
read by the clock report: those figures are SS only, FF was not measured,
and they are the router's extraction, not sign-off's, which on the first
attempt differed by 1.2 ps of insertion (377.0 against 378.2 ps). Attempts
3 and 4 were measured only by the router's own report of the mean register
arrival, port registers and worst slack. The final revision had attempts 1
to 3, the others attempts 2 to 4.

Sink map and tap plan
---------------------

The sink map is written by the clock tree stage as ``3_cts_sink_map.rpt``.
Registers are counted where they sit, gated ones included, and a register
gate belongs to the tap of its registers' centre.

==================  ================  ======  =========  ===================================================
Configuration       Span of sinks     Taps    Pitch      Region boundaries (um); data flow ones in bold
==================  ================  ======  =========  ===================================================
base, final         2.4 to 451.0 um   8       56.1 um    **32.2, 114.7, 197.2, 246.6, 296.1, 345.5, 394.9**
1.2 GHz grade       8.5 to 452.0 um   8       55.4 um    63.9, **114.7, 197.2, 246.6, 296.1, 345.5, 394.9**
derivative          18.0 to 375.4 um  8       44.7 um    62.7, **114.7**, 152.0, **197.2, 246.6, 296.1**, 330.7
==================  ================  ======  =========  ===================================================

Attempt 1: the trial on the final revision
------------------------------------------

The first build had a trunk repeater every 150 um, the register gates and
macros fed through feeders from the distribution point, and the branches
balanced on the placement's wire estimate only. At the clock tree
stage it looked right: tap spread 0.8 ps, every branch's register mean
within 2 ps, insertion 338.5 ps against release 1.6's 403.4 ps at the same
stage. Signed off, it gave:

=====================================  ===================  ===================
Figure (final revision)                Release 1.6          Attempt 1
=====================================  ===================  ===================
setup / hold, sign-off                 +36.7 / +3.9 ps      +53.5 / +2.4 ps
power at TT, workload                  81.8 mW              81.2 mW
insertion at SS / FF                   360.7 / 221.0 ps     378.2 / 257.6 ps
register skew at SS                    21.3 ps              66.7 ps
tap arrival spread SS / FF             (no taps)            8.2 / 4.7 ps
port registers from the mean, SS       12.4 ps              32.7 ps
macro pin leads SS / FF                39.5-58.4 ps         33.3-70.0 / 17.9-41.9 ps
clock buffers and inverters            586                  283
clock network power, TT                3.14 mW              2.39 mW
deepest level below each branch        8 to 12 (from pin)   3 below the taps, all 30
=====================================  ===================  ===================

The clock report failed it on the tap spread at SS, the port registers and
the insertion, which is the one failure of the report on a bad tree that
this release shows::

    SS clk: 7759 registers, insertion 378.2 ps (344.6 to 411.4), skew 66.7 ps
    FAIL  SS clk: 8 taps, arrivals 251.1 to 259.3 ps, spread 8.2 ps, limit 5 ps
    PASS  SS clk: deepest register level below each of 30 branches 3
    PASS  SS clk: macro leads 33.3 to 70.0 ps, mean 52.4 ps, aim 50 ps, least 30 ps
    FAIL  SS clk: 809 port registers, furthest 32.7 ps from the mean (u_input_fifo.entry[2][43]$_DFFE_PP_/CLK), limit 30 ps
    PASS  SS clk: clock buffers and inverters 283 , below release 1.6's 586
    FAIL  SS clk: insertion 378.2 ps, not below release 1.6's 360.7 ps
    PASS  TT clk: clock network power 2.392 mW, below release 1.6's 3.141 mW

The cause is the gap between the placement's wire estimate and the routed
wires. On the router's extraction the distribution takes 108 ps from the
pin to the distribution point (91 ps estimated), 71 ps from there to the
next level (55 ps) and 252 to 256 ps to the taps (215 to 216 ps), and the
branches whose trees reach up the macro channels came out 30 to 52 ps later
than estimated, where the two smallest taps moved by 11 and 22 ps. The input FIFO of the final revision sits up a
gather channel at x = 266 um, y = 88 um, at the far end of tap 4's tree.

Attempt 2: no trunk repeater, balance again on the global route
----------------------------------------------------------------

The second attempt, commit ``ed638c1``, drops the trunk repeater (below
300 um a repeater costs more than the wire it shortens) and measures every
branch again on the global route's estimate, trimming its sizes towards the
median. On the router's extraction at SS:

===================================  ===========  ===========  ===========  ===========
Figure at SS (router's extraction)   base         final        grade        derivative
===================================  ===========  ===========  ===========  ===========
insertion, designed                  359.7 ps     366.7 ps     393.2 ps     340.3 ps
insertion, release 1.6 (sign-off)    335.6 ps     360.7 ps     351.5 ps     318.6 ps
tap arrival spread                   8.8 ps       7.5 ps       1.7 ps       8.6 ps
port registers from the mean         25.0 ps      34.2 ps      15.5 ps      21.2 ps
macro leads                          50.0-69.1    40.6-65.2    50.6-69.2    53.3-65.0
mean macro lead                      59.3 ps      52.0 ps      58.7 ps      60.3 ps
deepest level below every branch     3 (29)       3 (30)       4 (30)       4 (26)
clock buffers and inverters          316 (579)    282 (586)    544 (594)    364 (580)
worst setup after routing            +50.8 ps     +9.8 ps      +24.8 ps     +34.9 ps
same, release 1.6 layout             +10.9 ps     +30.4 ps     +6.6 ps      +31.5 ps
hold buffers after routing           3,346        3,708        4,219        1,851
same, release 1.6 layout             2,443        2,284        1,655        1,782
===================================  ===========  ===========  ===========  ===========

Every configuration misses the insertion, by 6 to 42 ps, and three miss the
tap spread. The grade's trees are a level deeper, and its distribution
alone reaches the taps at 244 ps. The balance on the global route could not
undo what routing did afterwards: in the final revision the branches' means
spread from 315 to 353 ps on the global route before its trim, and from 341
to 382 ps after routing.

Attempt 3: four taps, gates off the trunk
-----------------------------------------

The third attempt takes a level out of the distribution: taps at up to
120 um (four per configuration) and the gate and macro feeders on the trunk
itself. Insertion after routing came out worse, 397.9, 417.0, 410.7 and
359.0 ps (base, final, grade, derivative), and the worst setup after
routing fell to +5.3, +4.3, +27.0 and +6.1 ps. Each of the four taps' trees
spans twice the length, and the cause was not traced further.

Attempt 4: split distribution drivers
-------------------------------------

On the routed wires the distribution point's net, 224 um long with six
loads, takes 71 ps. The fourth attempt, on the base revision, the grade and
the derivative, drives each half of the first two levels from a cell of its
own beside the parent, so that each net spans half the length, and pads a
macro branch once its lead passes 55 ps instead of 60 ps. The halved nets
saved little, since the parents' nets now carry twice the input load:

==============================  ===========  ===========  ===========
Figure after routing            base         grade        derivative
==============================  ===========  ===========  ===========
insertion (mean arrival)        362.2 ps     395.5 ps     338.2 ps
release 1.6 at sign-off         335.6 ps     351.5 ps     318.6 ps
port registers from the mean    40.7 ps      27.4 ps      18.3 ps
worst setup                     +15.6 ps     +28.6 ps     +17.0 ps
==============================  ===========  ===========  ===========

The split was tried in a scratch copy of the flow and is not committed. The flow keeps the second attempt's
structure.

Hold before the hold repair
---------------------------

Hold at FF by class before the clock tree stage's hold repair, from
``3_cts_hold_classes_before_repair.rpt``, worst slack and failing
endpoints:

======================  ==================  ==================  ==================  ==================
Class                   base                final               grade               derivative
======================  ==================  ==================  ==================  ==================
page fill, builder      -36.7 (241)         +1.1 (0)            -23.2 (250)         +10.3 (0)
page fill, designed     -38.0 (262)         -40.1 (213)         -24.0 (256)         -20.5 (235)
lane scale, builder     +0.4 (0)            -0.3 (1)            -12.0 (9)           +0.9 (0)
lane scale, designed    -4.9 (6)            -9.5 (19)           -2.4 (7)            +1.2 (0)
whole block, builder    -42.5 (265)         -0.6 (6)            -23.2 (354)         -0.9 (2)
whole block, designed   -46.0 (914)         -40.1 (403)         -38.9 (738)         -23.2 (294)
======================  ==================  ==================  ==================  ==================

The designed trees clock the fill holding registers, under the fill gate,
later than the input pins' budget expects, and the scan paths between
branches need more hold buffers, as the counts above show.

Scan crossings
--------------

The chains are stitched by location. In the final revision's second attempt
the seven core chains change branch 657, 711, 672, 629, 675, 433 and 110
times, since the lanes' and the output buffer's gated registers lie among
the free ones; after the hold repair every crossing holds at least 8.4 ps
at FF. The plan's aim of one step per tap boundary would need the chains
stitched by branch as well as by location, which changes the placement
stage and was not tried.

What ships
----------

All four design descriptions set ``"clock_tree": "builder"``. Built so, the
layouts rebuild to release 1.6's DEFs (``7_eco.def`` md5 ``8bb6b408``,
``da008006``, ``d66a8f38``, ``87d8e645``), and sign-off keeps release 1.6's
clock checks. The designed tree's code stays in the flow with the clock
report, and the final revision's clock tree stage and clock report run in
CI with the builder's tree.

Open: a distribution that reaches the taps in fewer and faster stages than
the binary tree of the plan, and a balance on the extracted wires after
detailed routing, which the flow does not have. The picture shows the
second attempt's trunk, distribution, feeders and taps in the final
revision after routing (yellow wires, green cells).

.. image:: images/final_designed_clock.png
   :width: 100%
