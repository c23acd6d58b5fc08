Release 1.5 power recovery
==========================

Release 1.5 gives the final revision a clock gate on each macro and lays it
out anew in the base revision's outline, pins and pin order (plan, *Power
recovery of the final revision*). Power is sign-off's, at TT over the whole
workload run of 6,973 cycles, and the breakdown by part comes from
``scripts/power_report.py`` on sign-off's per-instance report
(``power/instances.tsv``), its activity file and the routed DEF. Every
layout below ran with ``THREADS=8``. Slacks are the flow's own at SS from
``reports/N_classes.rpt`` and, on sign-off's SPEF, ``scripts/class_slack.tcl``.
All power figures rest on the macro views' energies and the specification's
macro estimates, so they are estimates. The saving in particular rests on
the views' clock pin energy of 1.345 pJ an edge.

Release 1.4 read
----------------

``scripts/power_report.py`` was run on the release 1.4 sign-off of
``utrera_cbd_final`` (release clone of ``917770a``, the release 1.1 layout
with its release 1.2 patch). The parts add to sign-off's 105.09 mW with no
residual:

=========================  ==============  ==============  ===============
Part                       Release 1.4     Release 1.5     Change
                           (mW)            (mW)            (mW)
=========================  ==============  ==============  ===============
macro estimates            56.000          56.000          0
macro clock pins           32.288          9.589           -22.699
macro switching            0.142           0.112           -0.030
macro leakage              1.547           1.547           0
clock network              3.258           3.141           -0.117
registers                  6.376           6.050           -0.326
combinational              5.445           5.319           -0.126
cell leakage               0.034           0.029           -0.005
total                      105.091         81.785          -23.306
=========================  ==============  ==============  ===============

The clock network counts every cell that drives a clock net (tree buffers
and clock gates, the 13 new gates included). Leakage of the standard cells
is 0.03 mW, so Vt swaps were not tried.

From release 1.4's report alone the enable counts of the workload run give
9.58 mW for the gated macro clock pins (21.52 mW x 21,504 / 55,784 for the
gather macros and 10.77 mW x 3,331 / 27,892 for the library), so the gates
were expected to bring the block to about 82.4 mW plus their own power.
The first sign-off with the gates alone read 82.37 mW.

Macro enables and clock power
-----------------------------

Enabled cycles are the duty of each macro's ``ce_in`` over the run, and
clock edges are the rising edges at its ``clk`` pin, both from sign-off's
activity file. Clock pin power is the macro's internal power in the
per-instance report.

==================================  ========  =======  =======  ==========  ==========
Macro                               Enabled   Edges    Edges    Clock pin   Clock pin
                                    cycles    1.4      1.5      1.4 (mW)    1.5 (mW)
==================================  ========  =======  =======  ==========  ==========
gather half 0, codebook 0, lane 0   2,560     6,973    2,560    2.690       0.988
gather half 0, codebook 0, lane 1   2,560     6,973    2,560    2.690       0.988
gather half 0, codebook 1, lane 0   2,560     6,973    2,560    2.690       0.988
gather half 0, codebook 1, lane 1   2,560     6,973    2,560    2.690       0.988
gather half 1, codebook 0, lane 0   2,816     6,973    2,816    2.690       1.086
gather half 1, codebook 0, lane 1   2,816     6,973    2,816    2.690       1.086
gather half 1, codebook 1, lane 0   2,816     6,973    2,816    2.690       1.086
gather half 1, codebook 1, lane 1   2,816     6,973    2,816    2.690       1.086
library page 0                      1,026     6,973    1,026    2.692       0.398
library page 1                      768       6,973    768      2.692       0.298
library page 2                      769       6,973    769      2.692       0.299
library page 3                      768       6,973    768      2.692       0.298
gather, all 8                       21,504    55,784   21,504   21.520      8.296
library, all 4                      3,331     27,892   3,331    10.768      1.293
==================================  ========  =======  =======  ==========  ==========

Each gated macro now sees exactly one rising edge for each enabled cycle,
and its clock power follows, 2.690 pJ a cycle for a gather macro (1.345 pJ
on each edge) and 2.70 to 2.71 pJ for a library macro, whose input pins add
a little. The gather count equals the plan's (9,216 copy writes and 12,288
reads). The library count is three more than the plan's 1,024 fill writes
and 2,304 copy reads, two on page 0 and one on page 2. Those three enables
were not traced to their cycles.

Logic
-----

The largest logic consumers in release 1.4, by ``scripts/power_report.py``
(internal and switching power):

==========================================  ======  ===========  ===========
Group                                       Cells   1.4 (mW)     1.5 (mW)
==========================================  ======  ===========  ===========
combinational, cells without a unit name    22,108  3.169        3.058
clock tree from the ``clk`` port            351     2.513        2.179
combinational, repair buffers               3,390   1.577        1.549
registers, ``u_gather_buffer``              648     1.135        0.787
registers, lane 1                           1,051   1.025        1.019
registers, lane 0                           1,052   1.020        1.014
registers, ``u_output_buffer``              2,850   0.923        0.946
registers, outlier path                     504     0.634        0.635
registers, ``u_unpacker``                   435     0.581        0.573
registers, ``u_page_library``               524     0.338        0.359
registers, ``u_input_fifo``                 267     0.336        0.334
==========================================  ======  ===========  ===========

A register whose data does not change still costs about 1.2 uW at its clock
pin. The lanes and the output buffer already have clock gates on every stage
and entry. The registers loaded on every cycle without need were these:

* The gather buffer's capture register, 528 flops, took every edge although
  reads return on 3,072 of the 6,973 cycles and the lanes use the data only
  then. It now has a clock gate enabled by the read stage's valid (commit
  ``21ed845``). Against the layout with the macro gates alone, registers fell
  by 0.37 mW and the clock network by 0.15 mW, and the block from 82.37 to
  81.79 mW. The port trace and the held bench pass with it.
* The input FIFO's four entries (260 flops) load only on a push, through
  enable muxes. A gate per entry would save about 0.28 mW, but its enable
  comes from the code stream port, whose path into the accept logic has the
  least setup slack of the input classes (+70.5 ps at sign-off), and a gate
  samples its enable a gate delay before the registers' edge. Not done.
* The outlier path's six stages (504 flops) shift on every cycle, because
  they carry no valid bit (plan, *Outlier patching*). Gating them would need
  a valid bit a stage and six gates for about 0.35 mW. Not done.

The combinational cells without a unit name are synthesis's own, mostly the
lanes' datapaths, whose inputs change only when the capture register loads.

Layout
------

The final revision is laid out anew from its synthesized netlist (30,340
cells) by the same flow as the base revision, in the base revision's frozen
core, with the final revision's spare mix and no SLVT register, clock gate or
clock buffer. Worst setup slack by class, in ps, with no failing endpoint at
any stage:

=============================  ============  ============  ============  ============  ============
Class                          placement     global route  ECO           sign-off SPEF 1.4 sign-off
                                                                                       SPEF
=============================  ============  ============  ============  ============  ============
code stream                    +83.5         +60.1         +76.6         +70.5         +25.3
page fill                      +141.5        +120.8        +135.8        +138.5        +55.3
gather address and write       +385.1        +358.6        +382.5        +386.3        +371.6
gather read                    +536.3        +570.4        +573.5        +574.1        +555.7
copy                           +405.7        +410.3        +418.1        +433.3        +387.2
lane scale                     +33.1         +22.6         +40.7         +45.0         +32.3
lane add                       +31.2         +21.5         +30.4         +35.8         +23.2
lane normalize                 +89.6         +83.5         +98.4         +101.0        +88.8
lane round                     +112.4        +113.6        +114.2        +127.4        +42.3
``wt_ready`` enable            +41.6         +51.4         +76.5         +81.2         +91.8
output                         +92.5         +84.6         +134.4        +158.5        +152.9
whole block                    +26.6         +21.5         +30.4         +35.8         +23.2
=============================  ============  ============  ============  ============  ============

The last column is the release 1.4 layout on its own sign-off SPEF. The
release 1.2 patch of the code stream path is gone with the new placement,
so that class gains 45 ps. Timing met at every stage, and the ECO stage's
repair of extracted wires was the last fix; no class needed its own.

The first sign-off of the new layout, with the macro gates alone, failed two
items. Sign-off's ``electrical`` found ``ring_rst_n`` driving an inverter
and the two synchronizer flops with no buffer: setup repair at placement had
taken out its port buffer, which the other revisions' repair had kept. The
placement stage now gives such a port its buffer back (commit ``d943f88``),
and the base revision, the grade and the derivative rebuild to the same
placement as release 1.4 (``2_place.def`` checksums ``3d284941``,
``459490cb``, ``6b95afb4``). The ``record`` item compared 82.37 mW with the
recorded 105.08 mW, and the final revision's rows of ``runs/signoff.csv``
were recorded again by a run with ``--record``.

========================================  ================  ================
Figure                                    Release 1.4       Release 1.5
========================================  ================  ================
Setup at SS, sign-off                     +21.9 ps          +36.7 ps
Hold at FF, sign-off                      +3.7 ps           +3.9 ps
Shift mode setup at SS, sign-off          +483.3 ps         +571.6 ps
Cells after synthesis                     30,529 (1.1)      30,340
Placed cells                              38,296            37,886
Cell area                                 5,963.7 um2       5,957.4 um2
Utilization of the frozen core            53.63%            53.62%
SLVT share                                5.5%              4.3%, none on
                                                            registers or
                                                            clocks
Spares                                    589 in 31, 6      589 in 31, none
                                          used              used
Wire length                               493,711 um        492,008 um
Global route edges over the adjusted      65 / 58           104 / 81
capacity, first route / after repair
Edges over the physical capacity          0                 0
Router violations at the end              0                 0
Static drop, worst rail                   0.52%             0.55%
========================================  ================  ================

Global route's worst edges, 3 and 4 tracks over the adjusted capacity, lie
at x = 153 um, y = 38 to 40 um. None is over the physical capacity, and
detailed routing ended clean.

Clock tree
----------

The tree builder's tree from the west pin was kept. Its root buffer sits at
x = 67 um and its third level at mid-strip, as in release 1.4. The tree
builder sizes every clock gate by its load, and it took the 12 macro gates
and the capture gate from the ``ICGx4`` of the RTL to ``ICGx8DC``. From
``scripts/clock_skew.sh`` and ``scripts/clock_tree.tcl`` on sign-off's SPEF:

=========================================  ================  ================
Figure                                     Release 1.4       Release 1.5
=========================================  ================  ================
Insertion at SS, register mean             352.9 ps          360.7 ps
Insertion at FF, register mean             214.1 ps          221.0 ps
Register skew at SS                        28.4 ps           21.3 ps
Levels of the register leaves              9 to 12           10 to 12
Lane stage skew, capture against launch    3.9 ps at most    6.5 ps at most
Port registers from the mean, SS           15.0 ps           12.4 ps
Clock network power                        3.26 mW           3.14 mW
Hold cells on macro inputs                 0                 2
=========================================  ================  ================

Each macro clock pin's lead over the register mean, and its edge in the new
layout:

==================================  ========  ========  ========  ========  ========
Macro                               1.4 SS    1.4 FF    1.5 SS    1.5 FF    1.5 edge
                                    (ps)      (ps)      (ps)      (ps)      at SS
==================================  ========  ========  ========  ========  ========
gather half 0, codebook 0, lane 0   34.8      18.8      47.8      25.8      32.5
gather half 0, codebook 0, lane 1   51.0      30.0      46.5      33.8      33.5
gather half 0, codebook 1, lane 0   40.7      24.4      40.3      23.1      33.3
gather half 0, codebook 1, lane 1   44.8      26.0      45.4      32.1      32.7
gather half 1, codebook 0, lane 0   35.7      19.7      46.1      28.9      32.8
gather half 1, codebook 0, lane 1   47.1      28.4      39.9      26.7      32.8
gather half 1, codebook 1, lane 0   41.0      24.8      39.5      26.9      33.7
gather half 1, codebook 1, lane 1   44.9      28.5      43.9      30.4      33.0
library page 0                      45.6      31.1      50.3      32.1      33.2
library page 1                      46.7      32.5      48.2      23.5      35.2
library page 2                      33.8      20.3      58.4      33.7      32.9
library page 3                      28.6      12.8      57.7      32.9      33.0
==================================  ========  ========  ========  ========  ========

The tree builder, which balances gated branches against the rest, held the
lead at the macro pins with the gate in the way: 39.5 to 58.4 ps at SS
against 28.6 to 51.0 ps before, so the gate's clock input sits earlier by
the gate's delay, as the plan asks. The edges at the macro pins are about
33 ps at SS, far inside the views' 227 ps. Two hold buffers sit on macro
inputs, each on the ``we_in`` of a gather macro of half 1 (``hold7082`` and
``hold7909`` in the ECO netlist), where the plan expected none. Release 1.6
traced them back to the registers and found a second buffer in front of
each (``hold7081`` and ``hold7908``), so four cells sit on the two pins (run
record *Release 1.6 macro clock gates*).

Root at mid-strip
~~~~~~~~~~~~~~~~~

The tree with its root at mid-strip, as the plan first drew it, was tried
twice on the same placement (commit ``7793c02``, option taken out after):

* With the root buffer at mid-strip and the tree built only below it, the
  nets behind the clock gates got no tree: 749 ps of skew and slews of
  2.7 ns at registers.
* With the gated nets listed too, each got a tree of its own, which the tree
  builder does not balance against the rest: registers 332 ps apart by the
  timer, port registers 133 ps from the mean, a mean arrival of 617 ps,
  3,561 hold misses, and -16.5 ps of setup after the stage's repair.

Both were worse than the tree builder's own tree in every figure, so that
tree stays. A hand-built trunk would need the gated branches balanced by
hand, which was not tried.

Checks
------

* ``make port-trace``: the final revision's RTL against release 1.4's final
  RTL (``917770a``), 12 of 12 runs the same, 183,524 edges of ``clk`` and
  ``ring_clk``, every port the same at every edge, with the macro gates and
  again with the capture gate. Sign-off's fault ``weight_last_one_cycle_late``
  delays ``wt_last`` by a cycle in a copy of the RTL, and the trace fails on
  it.
* The held bench of release 1.4: 16 of 16 bench items, coverage 99.4% of
  lines and 99.0% of branches, mutants 30 of 30 and 19 of 20 in control, the
  survivor being mutant 96 as before.
* Netlists of the base revision, the grade and the derivative after both RTL
  changes: ``3c4e8b94``, ``f78b7d92``, ``95f44324``, the same as release 1.4.
* ``make REVISION=final equiv``: the placed netlist is equivalent to the RTL.
* Sign-off of ``utrera_cbd_final``: every check passes but ``record`` in the
  second run, 81.79 mW against the goal of 86.0 mW, and the project's own
  checks (floorplan check with its frozen outline and pin record, four-state
  check, scan shift through the eight chains, clock skew) pass.

Not done or not checked
-----------------------

* The three library enables beyond the plan's count were not traced.
* The FIFO entries and the outlier path keep their ungated clocks (reasons
  above).
* The saving rests on the macro views' clock pin energy, which no silicon
  figure backs.
