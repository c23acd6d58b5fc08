Spare cells: what they cost
===========================

Release 1.1 adds clusters of spare cells to both revisions, so that a late
logic fix can be made in metal alone (*Utrera-CBD plan*, "Spare cells").
The spare step runs after the timing-driven global placement, and every
later stage of the flow is unchanged. This record compares each revision
with and without its spares.

The figures with spares come from the release 1.1 run (run record *Release
1.1 sign-off*). The figures without spares come from the release 1.0 run
(run record *Release 1.0 sign-off*). The layout stages of commit ``be13f85``
were built again in a checkout of their own with ``make REVISION=base eco
floorplan-check`` and the same for the final revision, on 8 threads, for the
figures that only the flow's logs and the floorplan check give (utilization,
global route, router iterations). The floorplan check was also run on that
build's final layouts, with ``CHECK_DEF`` set to ``7_eco.def`` as ``make
final-checks`` sets it, for the utilization of the final layout. That build repeated release 1.0's layouts exactly: the
same wire length to the micron, and the same router violations in every
iteration.

Spares placed
-------------

The floorplan check of both final layouts counted every cluster of the plan
in its region, with its 19 cells and no problem:

================  =====  =====  ======================================
Cell              Base   Final  In each cluster
================  =====  =====  ======================================
``INVx2``         58     62     2
``BUFx2``         58     62     2
``NAND2x1``       58     62     2
``NOR2x1``        58     62     2
``AOI21x1``       29     31     1
``OAI21x1``       29     31     1
``AOI22x1``       29     31     1
``OAI22x1``       29     31     1
``XOR2x1``        29     31     1
``XNOR2x1``       29     31     1
``AO22x1``        29     31     1
``TIEHIx1``       29     31     1
``TIELOx1``       29     31     1
``SDFHx1``        58     62     2
Total             551    589    19
================  =====  =====  ======================================

=================  ============  ============
Region             Base          Final
=================  ============  ============
west               38 (2)        38 (2)
library band       57 (3)        57 (3)
library channels   95 (5)        76 (4)
gather band        145 (7.6)     171 (9)
gather channels    95 (5)        133 (7)
east               121 (6.4)     114 (6)
=================  ============  ============

Cells are counted in the region of their centre, with the number of
clusters in parentheses. The unit clusters sit among their units' registers,
so their region follows the placement of the unit. One base cluster spans
the gather band's east end, which gives the fractions. The spare flops are
off the scan chains, and the floorplan check names them: 7,123 of 7,185 flops
on chains in the base revision (58 spare flops and the four reset
synchronizer flops off them), 7,894 of 7,960 in the final. Every point of
the standard-cell area lies within 51.15 um (base) and 51.07 um (final) of a
whole cluster in the final layouts, against the plan's 55 um.

Cost
----

Figures at SS (setup), FF (hold) and TT (power and drop, on the workload
run), from the sign-off reports, the floorplan check and the flow's logs:

========================================  ==============  ==============  ==============  ==============
Figure                                    Base, without   Base, with      Final, without  Final, with
========================================  ==============  ==============  ==============  ==============
Placed cells with buffers and taps        34,187          35,093          37,603          38,292
Cell area (um2)                           5,398.2         5,455.5         5,882.6         5,962.7
Utilization in the outline after          51.97%          52.10%          52.89%          53.04%
placement, without fill
Utilization in the outline of the final   52.57%          52.68%          53.48%          53.63%
layout, without fill
Setup WNS, func at SS (ps)                +30.3           +29.3           +59.5           +25.2
Setup TNS, func at SS (ps)                0               0               0               0
Hold, worst at FF (ps)                    +3.6            +4.3            +3.2            +3.7
Setup, shift at SS (ps)                   +451.8          +381.1          +455.5          +483.3
Global route edges over the adjusted      61 / 50         118 / 100       72 / 60         65 / 58
capacity, first route / after repair
Tracks over the adjusted capacity after   53              105             64              61
repair
Edges over the physical capacity          0               0               0               0
Worst edge in the congestion report       3 tracks over   4 tracks over   3 tracks over   4 tracks over
Wire length (um)                          455,145         455,440         489,293         493,283
Router violations by iteration            3221, 729,      3292, 728,      3614, 776,      3434, 768,
                                          238, 129,       261, 125,       250, 79, 36,    244, 98, 50,
                                          70, 0           79, 0           0               1, 1, 0
Router violations after the repair        0               2, 0            0               0
round's reroute
Power at TT (mW)                          103.60          103.63          105.07          105.08
Leakage at TT (mW)                        1.577           1.574           1.585           1.581
Static drop, VDD / VSS                    0.53% / 0.62%   0.57% / 0.45%   0.55% / 0.72%   0.52% / 0.51%
Clock skew at SS (ps)                     24.0            23.5            20.1            27.3
Port registers from the mean, SS (ps)     15.7            15.6            10.5            14.2
========================================  ==============  ==============  ==============  ==============

The spares take 0.13 points (base) and 0.15 points (final) of the outline.
The base revision's global route has twice as many edges over their adjusted
capacity, and none over the physical capacity, as before. The added edges lie
over the page library macros, between x 80 and 150 um and y 80 and 100 um,
on horizontal routes. Of the 94 entries of the congestion report after
repair, 57 lie there, against 1 of 41 in release 1.0. No net of a spare cell
is named in the report, so the change comes from the logic placed around
the library row, which moved once the clusters of the band and the channels
took their room. The final revision's count fell by 2 edges. The router reached a clean route in both
revisions. The base revision needed the same six iterations, and the
reroute after the timing repair had 2 violations in its first iteration
that the second cleared. The final revision needed eight iterations instead
of six, the last three with 1, 1 and 0 violations.

Setup changed little in the base revision and fell by 34 ps in the final
one, still 25 ps inside the target. The final revision's worst path is now a
lane's add stage, from ``a_is_larger_scaled`` to ``sum_added[18]`` in lane 1,
datapath 1. Its launch flop sits behind the scale stage's clock gate and a
leaf of 51 loads, and its capture flop behind the add stage's gate, so the
capture clock arrives 53 ps before the launch clock at SS. Common-path pessimism
removal gives back 39 ps of that, and the data path takes 0.89 ns. Release
1.0's final revision had its worst path in the same stages (run record
*Final revision: what the drop cost*), and the clock skew over all registers
rose from 20.1 to 27.3 ps. The spare flops hang on the ``clk`` root, so they do not
load these gated leaves. The spare clusters of the lanes and of
the outlier path sit among the lane registers, so the placement and the tree
there differ from release 1.0's. Hold moved by under 1 ps in either
direction, the power changed by under 0.05 mW, and leakage fell by
3 and 4 uW, so the spares' own leakage is lost among the other cells'
changes. The drop moved by up to 0.21 points
(the final revision's VSS), with the worst points at different clock buffers,
and stays under a fifth of the 3% limit.

Each cluster's ``TIELOx1`` drives every spare input of its cluster, so the
repair steps report 29 (base) and 31 (final) constant outputs with many pins
(RSZ-9918, such as ``spare_west_0_tie_low/L``) and leave them. Sign-off's
electrical check (slew, capacitance and fanout) passed in both revisions.

Layouts
-------

The spare cells are drawn in the highlight colour in the pictures with
spares (from ``make pictures``).

.. figure:: ../doc/images/final.png

   Base revision with spares, final layout (release 1.1 run)

.. figure:: images/base_without_spares.png

   Base revision without spares, final layout (release 1.0 layout, built
   again from commit ``be13f85``)

.. figure:: ../doc/images/final/final.png

   Final revision with spares, final layout (release 1.1 run)

.. figure:: images/final_without_spares.png

   Final revision without spares, final layout (release 1.0 layout, built
   again from commit ``be13f85``)

What was not checked
--------------------

No metal-only fix was made with the spares in this release, so the reach and
the ECO steps in *Utrera-CBD integration notes* are not yet shown on a real
change. The spare flops' clock pins load the ``clk`` root, and the tree
builder balances them with the rest, but no spare flop is timed on a data
path, because none has one.
