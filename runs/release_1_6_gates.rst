Release 1.6 macro clock gates
=============================

Release 1.6 carries the final revision's macro clock gates into the 1.2 GHz
grade and the one-lane derivative and lays each out anew in its own frozen
outline, pins and pin order (plan, *Macro clock gates across the family*).
Power is sign-off's, at TT over the whole workload run: 7,058 cycles
(5,886 ns) for the grade and 9,973 cycles for the derivative. The breakdown
by part comes from ``scripts/power_report.py`` on sign-off's per-instance
report, its activity file and the routed DEF, with the grade's bench period
of 0.834 ns. "1.4" names the release 1.4 layouts, which release 1.5 rebuilt
byte for byte, read from the release 1.5 build of ``10a3679``. "1.6" names
the working sign-off run with ``--record`` on commit ``f172069``. Every
layout ran with ``THREADS=8``. All power figures rest on the macro views'
energies and the specification's macro estimates, so they are estimates, and
the saving rests on the views' clock pin energy of 1.345 pJ an edge.

Power by part
-------------

=====================  ========  ========  ========  ========
Part (mW)              Grade     Grade     Deriv.    Deriv.
                       1.4       1.6       1.4       1.6
=====================  ========  ========  ========  ========
macro estimates        67.200    67.200    40.000    40.000
macro clock pins       38.714    11.359    21.525    5.463
macro switching        0.180     0.138     0.084     0.081
macro leakage          1.547     1.547     1.031     1.031
clock network          3.868     3.722     2.249     2.658
registers              8.019     7.408     4.719     4.568
combinational          6.409     6.412     3.723     3.774
cell leakage           0.063     0.067     0.021     0.023
total                  126.000   97.852    73.353    57.598
target                           102.3               59.6
=====================  ========  ========  ========  ========

The estimates before layout, from the release 1.4 reports and the enable
counts alone, were 11.35 and 5.46 mW for the gated macro clock pins and
about 98.0 and 57.1 mW in all. Sign-off read 11.36 and 5.46 mW, and
97.85 and 57.60 mW. The derivative came out 0.5 mW above the estimate,
mostly because its clock network grew (below).

Macro enables and clock power
-----------------------------

Enabled cycles are the duty of each macro's ``ce_in`` over the run, clock
edges the rising edges at its ``clk`` pin, both from sign-off's activity
file, and clock pin power the macro's internal power in the per-instance
report. In release 1.4 every macro took all 7,058 or 9,973 edges, at 3.225
and 2.690 mW a macro.

==================================  ========  ==========  ========  ==========
Macro                               Grade     Grade 1.6   Deriv.    Deriv. 1.6
                                    enabled   clock pin   enabled   clock pin
                                    = edges   (mW)        = edges   (mW)
==================================  ========  ==========  ========  ==========
gather half 0, codebook 0, lane 0   2,560     1.170       3,840     1.036
gather half 0, codebook 0, lane 1   2,560     1.170
gather half 0, codebook 1, lane 0   2,560     1.170       3,840     1.036
gather half 0, codebook 1, lane 1   2,560     1.170
gather half 1, codebook 0, lane 0   2,816     1.287       4,608     1.243
gather half 1, codebook 0, lane 1   2,816     1.287
gather half 1, codebook 1, lane 0   2,816     1.287       4,608     1.243
gather half 1, codebook 1, lane 1   2,816     1.287
library page 0                      1,026     0.471       1,028     0.279
library page 1                      768       0.353       770       0.209
library page 2                      769       0.354       770       0.209
library page 3                      768       0.353       770       0.209
gather, all                         21,504    9.827       16,896    4.557
library, all                        3,331     1.531       3,338     0.906
==================================  ========  ==========  ========  ==========

Each gated macro takes exactly one rising edge per enabled cycle, 2.690 pJ
a cycle for a gather macro and 2.70 to 2.71 pJ for a library macro. The
gather counts equal the plan's. A gate stuck open would show as a macro with
more edges than enabled cycles, and none does.

Library enables beyond the plan
-------------------------------

The plan counts 3,328 library enables in each run, 1,024 fill writes and
nine copies of 256 reads. Sign-off counts 3,331 in the final revision and
the grade and 3,338 in the derivative. Each one was traced by a bench run of
the RTL with a monitor on every macro's ``ce_in`` and the sequencer's state
(outside the repository). Its high time equalled sign-off's duty over the
same window to 0.001 ns, none fell in reset or in the idle tail, and every
enable was a fill write or a copy read.

All the extra enables have one cause. A lookahead copy into the half that
the previous group has just used starts reading at the group's header, but
its first gather write must wait until that group's last pair has issued
from the half. While the write is held, the sequencer keeps
``library_read_q`` high on row 1 (``rtl/cbd_page_sequencer.sv``, the held
write and the re-read), and only the read in the cycle of release is
written. At two lanes the last pair issues two cycles after the header and
the write waits one cycle, and at one lane it waits two:

==============  ===========================================  =====================
Configuration   Copies held (header cycle, page to half)     Extra reads of row 1
==============  ===========================================  =====================
final, grade    4172 (0 to 1), 4940 (2 to 0), 5964 (0 to 1)  3, one each
                (13 cycles later in the grade)
derivative      4939 (0 to 1), 5451 (3 to 0), 6475 (2 to 0), 10, two each
                6987 (1 to 1), 8523 (0 to 1)
==============  ===========================================  =====================

The other copies either go into an idle half or start a cycle later, behind
a copy stretched by its own re-read. The re-read is the RTL's intended
behavior, and the bench and the port traces pass with it. It is right in
function but wastes one or two reads of row 1 per held copy, about 1.2 uW
in the final revision and 2.7 uW in the derivative at 2.69 pJ a cycle. It
could be avoided by starting such a copy's first read only when its first
write can follow, which costs no time, but that is an RTL change that the
port traces would have to show harmless, and it is not made here. The
plan's count leaves the re-reads out.

Logic
-----

The RTL is release 1.5's. The only logic change against release 1.4 is
again the gather capture register's gate. In the grade, registers of
``u_gather_buffer`` fell from 1.705 to 1.125 mW. In the derivative they fell
from 0.652 to 0.547 mW, less than the 0.3 mW of the plan, and the
derivative's clock network rose by 0.41 mW: the tree builder's tree there
has 597 buffers against 278 in release 1.4, the register leaves sit at
levels 9 and 10 against 8, and the clock tree behind the lane's and the
output buffer's gates grew from 32 and 40 to 85 and 232 cells. The
derivative's hold buffers rose from 885 to 1,782, most of them on the output
buffer (644 loads against 100) and the lane (232 against 26). The clock tree
stage's hold repair made two passes there, the second adding 963 buffers
for 361 endpoints that were within 1 ps of its 5 ps margin. The tree
builder's log shows the difference: it created 580 buffers with 5 to 20
loads each (419 leaf buffers, depth 8 to 11), where release 1.4's derivative
had 258 with mostly 17 to 45 loads (208 leaf buffers, depth 6 to 9). The new
tree is of the size that the tree builder gives the base and final
revisions (579 and 586 buffers) for about 1.6 times the sinks, so release
1.4's derivative tree was the lean one. Why the tree builder clusters the
same 4,934 sinks so differently once the macro pins sit behind gates was not
traced, and the result passes every target with 2.0 mW to spare.

Layout
------

Each configuration was laid out anew from its gated netlist (grade 31,787
cells after synthesis, derivative 18,787) by the flow of the final
revision, with its own spare mix and count. The derivative's floorplan
equals release 1.4's (``1_floorplan.def`` of the ungated netlist, md5
``f431eb31``, the same as release 1.4's), since its core is frozen in the
flow and its pins follow from the outline and the port list.

The first layout of the grade failed one endpoint: the page library's fill
gate, whose enable comes from ``fill_valid``, missed setup by 14.4 ps after
the ECO stage (``u_page_library.u_fill_gate.u_icg/ENA``):

.. code-block:: text

   401.41  401.41   clock network delay (propagated)
   500.00  901.41 ^ input external delay
    29.91  946.66 ^ remap8652/Y (AND2x4_ASAP7_75t_SL)
     1.46  948.11 ^ u_page_library.u_fill_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_R)
   247.22 1080.22   clock network delay (propagated)
  -116.55  933.67   library setup time
           -14.44   slack (VIOLATED)

The tree builder had sized that gate from the RTL's ``ICGx1`` to
``ICGx8DC_ASAP7_75t_R`` and placed it about 150 ps ahead of the registers.
The DC cells' setup at SS is 75 to 117 ps, against 40 to 66 ps for the
others. In release 1.4 the same gate was an ``ICGx5_ASAP7_75t_L``, and the
page fill class had +42.8 ps at sign-off. The grade's
clock gates are now kept to the cells without the DC suffix (commit
``f172069``), and the fill gate came out an ``ICGx4_ASAP7_75t_L`` with +28.7 ps at
sign-off. The final revision and the base revision rebuilt to the same DEF
after the change, and the derivative, which met with its DC gates, was left
as it was.

Worst setup slack by class, in ps, at SS. Placement, global route and ECO are
the flow's own, and the last two columns are on sign-off's SPEF
(``scripts/class_slack.tcl``):

=============================  =========  =========  =========  =========  =========
Grade                          placement  global     ECO        sign-off   1.4
                                          route                 SPEF       sign-off
=============================  =========  =========  =========  =========  =========
code stream                    +15.6      +32.5      +34.1      +36.9      +21.2
page fill                      +92.5      +8.2       +31.1      +28.7      +42.8
gather address and write       +235.0     +239.0     +250.9     +251.5     +230.3
gather read                    +395.8     +421.2     +428.2     +429.8     +429.2
macro gate enable              +208.9     +125.6     +139.0     +147.5
copy                           +194.5     +203.7     +163.9     +173.2     +239.3
lane scale                     -2.2       +6.8       +6.6       +11.9      +20.5
lane add                       -2.0       +6.8       +9.8       +11.4      +26.1
lane normalize                 +32.6      +78.0      +79.0      +83.7      +34.6
lane round                     +7.7       +65.5      +72.1      +82.2      +45.7
``wt_ready`` enable            +31.3      +28.0      +40.7      +44.4      +36.4
output                         +46.0      +47.2      +86.7      +75.4      +89.1
whole block                    -15.0      +6.8       +6.6       +11.4      +20.5
=============================  =========  =========  =========  =========  =========

=============================  =========  =========  =========  =========  =========
Derivative                     placement  global     ECO        sign-off   1.4
                                          route                 SPEF       sign-off
=============================  =========  =========  =========  =========  =========
code stream                    +95.4      +49.7      +69.5      +70.9      +41.3
page fill                      +247.7     +58.8      +90.0      +91.6      +135.7
gather address and write       +570.4     +496.9     +512.9     +508.0     +508.1
gather read                    +445.5     +502.8     +491.7     +503.8     +561.4
macro gate enable              +463.9     +229.7     +229.4     +240.3
copy                           +337.0     +295.0     +308.0     +318.5     +319.3
lane scale                     +57.8      +34.0      +31.5      +38.4      +34.5
lane add                       +41.9      +28.2      +52.6      +60.7      +36.8
lane normalize                 +96.6      +75.2      +81.1      +90.6      +86.9
lane round                     +123.3     +118.6     +120.0     +126.1     +127.3
``wt_ready`` enable            +75.0      +79.4      +92.7      +99.5      +95.0
output                         +144.9     +148.4     +180.7     +182.1     +232.2
whole block                    +41.9      +28.2      +31.5      +38.4      +34.5
=============================  =========  =========  =========  =========  =========

The grade's whole block at placement is the reset path from ``rst_n`` to
``fill_ready`` under its maximum delay, which the clock tree stage's repair
closed (+98 ps at sign-off). The lane scale and add stages left placement
2 ps short, were 21 and 27 ps short after the clock tree, and closed in the
global route stage's repair. The macro gate enables have
+147.5 ps in the grade at sign-off, each from a register or a short cone from
registers. No fix beyond the flow's own repair and its scripted ECO stage was
needed in either layout.

Hold at FF by class on sign-off's SPEF, in ps:

=============================  =========  =========  =========  =========
Class                          Grade 1.6  Grade 1.4  Deriv.     Deriv.
                                                     1.6        1.4
=============================  =========  =========  =========  =========
code stream                    +3.1       +8.4       +4.6       +3.8
page fill                      +2.0       +1.7       +6.1       +1.8
gather address and write       +10.2      +12.2      +15.2      +13.2
gather read                    +140.9     +139.2     +149.6     +154.8
macro gate enable              +116.6                +118.0
copy                           +157.0     +158.5     +177.8     +169.6
lane scale                     +4.4       +7.0       +11.2      +3.8
lane add                       +8.2       +3.7       +9.1       +7.6
lane normalize                 +6.4       +5.2       +8.2       +9.3
lane round                     +4.6       +10.3      +14.2      +9.2
``wt_ready`` enable            +38.7      +34.7      +21.0      +20.2
output                         +48.7      +48.9      +41.1      +46.4
whole block                    +2.0       +1.7       +4.1       +1.8
=============================  =========  =========  =========  =========

The grade's hold stays thinnest on the input ports into their first
registers (``fill_addr[0]`` into ``holding_addr_q[0]``, +2.4 ps in
sign-off), as in release 1.4.

=========================================  ============  ============  ============  ============
Figure                                     Grade 1.4     Grade 1.6     Deriv. 1.4    Deriv. 1.6
=========================================  ============  ============  ============  ============
Setup at SS, sign-off                      +21.6 ps      +11.4 ps      +34.8 ps      +38.4 ps
Hold at FF, sign-off                       +1.8 ps       +2.4 ps       +3.8 ps       +6.1 ps
Shift mode setup at SS, sign-off           +437.3 ps     +388.7 ps     +511.4 ps     +625.7 ps
Cells after synthesis                      31,660        31,787        18,808        18,787
Cells and macros placed                    38,403        38,530        23,904        23,883
Cell area (sign-off)                       6,218.2 um2   6,209.2 um2   3,711.4 um2   3,843.8 um2
Utilization without fill                   54.11%        54.10%        52.58%        52.91%
SLVT share                                 11.9%         14.0%         6.0%          6.0%
Hold buffers                               1,839         1,655         885           1,782
Spares                                     736 in 32     736 in 32     432 in 27     432 in 27
Wire length                                495,858 um    498,207 um    361,719 um    362,505 um
Global route edges over the adjusted       92 / 90       52 / 34       1,019 / 400   965 / 295
capacity, first route / after repair
Edges over the physical capacity           0             0             0             0
Router violations at the end               0             0             0             0
Static drop, VDD / VSS                     0.72 / 0.68%  0.56 / 0.54%  0.42 / 0.40%  0.47 / 0.38%
=========================================  ============  ============  ============  ============

The floorplan check found no SLVT register, clock gate or clock buffer in
either layout, and no spare used. The grade's repair made 857 more cells
SLVT than in release 1.4 (14.0% against 11.9%), which was not traced to its
paths.

Clock tree
----------

The tree builder's tree from the west pin was kept in both. From
``scripts/clock_skew.sh`` and ``scripts/clock_tree.tcl`` on sign-off's SPEF:

=========================================  ============  ============  ============  ============
Figure                                     Grade 1.4     Grade 1.6     Deriv. 1.4    Deriv. 1.6
=========================================  ============  ============  ============  ============
Insertion at SS, register mean             359.5 ps      351.5 ps      306.6 ps      318.6 ps
Insertion at FF, register mean             224.4 ps      216.1 ps      188.0 ps      194.7 ps
Register skew at SS                        23.1 ps       21.0 ps       18.3 ps       23.1 ps
Levels of the register leaves              8 to 10       10 to 12      7 to 9        8 to 11
Lane stage skew, capture against launch    5.6 ps        5.2 ps        2.1 ps        3.3 ps
Port registers from the mean, SS           7.9 ps        8.5 ps        8.5 ps        13.3 ps
``ring_clk`` insertion at SS               121.6 ps      89.2 ps       86.1 ps       85.6 ps
Clock network power                        3.87 mW       3.72 mW       2.25 mW       2.66 mW
Clock buffers                              436           607           278           597
Hold cells on macro inputs                 2             1             0             1
=========================================  ============  ============  ============  ============

The tree builder sized the macro gates by their load. In the grade, without
the DC cells, it chose ``ICGx1`` to ``ICGx3`` for the macro gates and an
``ICGx4`` for the capture gate, each followed by a clock buffer. In the derivative it chose
``ICGx2p67DC`` to ``ICGx8DC``. The edges at the macro clock pins are 22 to
27 ps at SS in both, far inside the views' 227 ps. Each macro clock pin's
lead over the register mean:

==================================  ======  ======  ======  ======  ======
Grade                               1.4 SS  1.4 FF  1.6 SS  1.6 FF  1.6
                                    (ps)    (ps)    (ps)    (ps)    edge
==================================  ======  ======  ======  ======  ======
gather half 0, codebook 0, lane 0   60.6    37.8    47.6    30.0    26.7
gather half 0, codebook 0, lane 1   45.9    25.4    49.4    32.4    24.2
gather half 0, codebook 1, lane 0   58.1    35.4    43.3    24.3    23.1
gather half 0, codebook 1, lane 1   50.3    29.8    51.7    31.6    23.0
gather half 1, codebook 0, lane 0   60.9    38.1    39.9    20.7    23.1
gather half 1, codebook 0, lane 1   46.4    25.9    51.6    34.6    22.3
gather half 1, codebook 1, lane 0   52.9    37.1    52.5    32.4    22.4
gather half 1, codebook 1, lane 1   49.6    29.0    51.8    31.5    22.3
library page 0                      55.9    38.8    37.2    27.3    24.0
library page 1                      53.8    36.6    37.5    27.1    24.8
library page 2                      46.3    29.1    49.8    29.9    23.8
library page 3                      47.8    29.9    40.3    23.1    24.5
==================================  ======  ======  ======  ======  ======

==================================  ======  ======  ======  ======  ======
Derivative                          1.4 SS  1.4 FF  1.6 SS  1.6 FF  1.6
                                    (ps)    (ps)    (ps)    (ps)    edge
==================================  ======  ======  ======  ======  ======
gather half 0, codebook 0, lane 0   48.6    30.9    50.9    31.0    27.1
gather half 0, codebook 1, lane 0   56.1    36.1    49.9    29.6    26.2
gather half 1, codebook 0, lane 0   37.6    28.1    45.6    24.6    25.8
gather half 1, codebook 1, lane 0   56.0    35.8    47.0    27.3    26.5
library page 0                      50.7    28.1    48.0    29.5    26.8
library page 1                      50.4    27.8    46.3    28.5    26.8
library page 2                      46.8    29.7    51.5    28.1    23.7
library page 3                      47.1    29.8    48.9    28.0    27.0
==================================  ======  ======  ======  ======  ======

The lead is held at the macro clock pin with the gate in the way: 37.2 to
52.5 ps at SS in the grade and 45.6 to 51.5 ps in the derivative, where the
plan asks for 50 ps.

Hold cells on macro inputs
--------------------------

``scripts/macro_hold_cells.tcl`` (run by ``make final-checks``) traces each
macro input back through buffers, lists the hold repair cells on the way, and
reports the hold path at FF on sign-off's SPEF with and without their delay:

==================  ==========================================  =========  ==========  =========
Layout              Pin, cells                                  Lead (ps)  Slack with  without
==================  ==========================================  =========  ==========  =========
final 1.5           gather h1 c0 l1 ``we_in``, 2 x ``BUFx2``    5.4        +26.2       -6.9
final 1.5           gather h1 c1 l1 ``we_in``, 2 x ``BUFx2``    12.1       +17.0       -13.2
grade 1.4           gather h0 c0 l1 ``addr_in[5]``, 1           6.9        +29.8       +5.5
grade 1.4           gather h1 c1 l1 ``ce_in``, 1                17.8       +37.8       +19.9
grade 1.6           gather h1 c1 l0 ``we_in``, 1 ``BUFx2``      19.0       +20.5       +2.2
derivative 1.4      none
derivative 1.6      gather h1 c1 l0 ``addr_in[5]``, 1 ``BUFx4``  12.4       +23.1       +0.5
==================  ==========================================  =========  ==========  =========

Lead here is the one that the hold check sees: the launch register's early
clock less the macro's late clock, after reconvergence pessimism. The cause is
the same in every case. The macro's hold of 50 ps comes from a typical-only
view and does not shrink at FF, so with the 10 ps uncertainty each input needs
60 ps from the launch register's clock. The 50 ps lead over the register mean
shrinks to 24 to 35 ps at FF, and the 5% derates on the launch and macro
branches, which part near the top of the tree, take most of the rest, so the
hold check sees leads of 5 to 19 ps. The shortest macro input paths are a
register and an inverter into ``we_in``, ``ce_in`` or ``addr_in`` (35 to
48 ps). The clock tree stage repairs hold on placement estimates with a 5 ps
margin, so it pads those pins. In the final revision the two cells are needed
on the extracted wires (-6.9 and -13.2 ps without them). In the grade and
the derivative each pin would pass without its cell (+0.5 to +19.9 ps), so
they are margin, not a need. The launch registers sit within 10 ps of the
register mean in every case, and the macro clocks within the range of the
other macros, so the gate, its wire and its delay are not the cause.
Release 1.4 already had two such cells in the grade.

Checks
------

* ``make ungated-netlist``: with ``CBD_MACRO_GATES=0`` the grade's and the
  derivative's netlists are release 1.4's byte for byte (``f78b7d92``,
  ``95f44324``). The base revision's netlist is ``3c4e8b94`` as before.
* ``make port-trace`` against release 1.2's final RTL (``a7ba598``) for the
  grade: 12 of 12 runs the same, 183,524 edges of ``clk`` and ``ring_clk``,
  every port the same at every edge. Against release 1.4's derivative RTL
  (``917770a``) for the derivative: 12 of 12 runs, 202,728 edges, every
  port the same at every edge. Sign-off's fault
  ``weight_last_one_cycle_late`` delays ``wt_last`` by a cycle in a copy of
  the RTL, and each trace fails on it (faults 8 of 8 in the grade, 9 of 9 in
  the derivative).
* The held bench of release 1.4 on both: 16 of 16 bench items, coverage
  99.4% of lines and 99.0% (grade) and 99.3% (derivative) of branches,
  mutants 30 of 30 and 19 of 20 in control, the survivor being mutant 96 as
  before.
* Sign-off's ``equiv`` and ``rtl``: each placed and final netlist equals its
  own gated RTL.
* Sign-off of ``utrera_cbd_final_1g2`` and ``utrera_cbd_final_1l``: every
  check passed but ``record`` in the first runs (power 97.85 against the
  recorded 126.0 mW, and 57.60 against 73.35 mW), and the ``--record`` runs
  then gave SIGNOFF PASS, with ``frozen`` 3 of 3 in each (the grade against
  the base revision's layout, the derivative against its ungated floorplan),
  ``goals`` 7 of 7 with the power goals, and ``ir`` 2 of 2. The project's
  own checks passed: the floorplan check (24 and 22 items), four-state
  check, scan shift through the eight chains, clock skew and the macro hold
  report.
* ``make REVISION=base layout`` and ``make REVISION=final layout`` after
  the flow changes: final DEFs ``8bb6b408`` and ``da008006``, release 1.5's.

Worst paths
-----------

The grade's worst setup path at SS in sign-off is a lane's add stage,
``g_datapath[4].a_is_larger_scaled`` to ``sum_added[18]`` in lane 1,
+11.4 ps, launched behind the lane's scale gate and captured behind its add
gate. Its hold at FF is thinnest on ``fill_addr[0]`` into
``holding_addr_q[0]`` (+2.4 ps). The derivative's worst setup path is the
gather capture register into a scale stage product
(``capture_b[64]`` to ``g_datapath[4].product_b_scaled[14]``, +38.4 ps),
and its thinnest hold a ring snapshot register into the unpacker's scan
input (+6.1 ps).

.. image:: ../doc/images/final_1g2/final.png
   :alt: The grade's final layout, the macro row along the north edge and the lanes at the east end

.. image:: ../doc/images/final_1l/final.png
   :alt: The derivative's final layout, four library and four gather macros along the north edge

Not done or not checked
-----------------------

* Why the tree builder clusters the derivative's clock sinks into a
  deeper tree once the macros are gated (597 buffers against 278, 0.41 mW
  more, twice the hold buffers) was not traced.
* The re-reads of row 1 that make the extra library enables are left in the
  RTL (about 1 to 3 uW).
* The hold cells on macro inputs in the grade and the derivative are margin
  of the clock tree stage's repair, and were not taken out.
* The grade's setup slack at SS is 10.2 ps thinner than release 1.4's, on
  the lane's scale and add stages.
* The saving rests on the macro views' clock pin energy, which no silicon
  figure backs.
