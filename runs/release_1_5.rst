Release 1.5 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran with ``THREADS=8`` in a clone of
commit ``10a3679``, made in an empty folder beside the locked limits so that
the lock check applied, with its ``build/`` linked to an empty cache folder.
It built the four configurations from their RTL to GDS with the ECO stage,
made their views and pictures, ran both port traces (the grade against
release 1.2's final RTL, the final revision against release 1.4's) and the
derivative's weight comparison, ran the sign-off command at the release bars
two configurations at a time (the grade and the base revision first, then
the final revision and the derivative), ran the project's own checks of each
final layout, and compared the pin orders, spare lists and abstracts.
Nothing failed, no part was run again, and the command ended after 78
minutes (17:09 to 18:28) with no failed step. The CI command ran in another
clean clone with ``THREADS=4`` during the first half of it and passed its 23
steps in 1,350 s, the final revision's five (bench, placement checks,
equivalence, floorplan check and port trace) in 330 s.

The final DEFs of the base revision, the grade and the derivative are
byte-identical to release 1.4's (``7_eco.def`` md5 ``8bb6b408``,
``d9f6c769``, ``c2952826``), and the final revision's to the working build
that the run record *Release 1.5 power recovery* describes (``da008006``).
The clone's pictures and pin orders came out equal to the committed ones.
Its spare list changed only in the final revision's rows, whose spares were
placed anew and are all free, and it is committed after the release.

Result
------

::

    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 54 s
    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 49 s
    weight_trace: pass, 12 of 12 runs the same, 902784 weights compared, every weight and wt_last in the same order, in 59 s

    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1l: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    pin_order: 398 west and 316 east pins, the same in 3 layouts
    pin_order: in the order of build/base/flow/7_eco.def by interface, without wt_data[255:128]
    spare_list: 1140 spare cells written to doc/spares.csv, 0 used; counts left in doc/spares_left.csv
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both

All four reports carry ``"release": true``, and ``record`` passed 19 of 19
items in each, the final revision's against the rows recorded from its
working sign-off. The final revision's ``goals`` include its power goal of
86.0 mW, and its ``frozen`` table holds the base revision's outline, pins
and pin order (3 of 3). Its faults (8 of 8) include a ``wt_last`` delayed by
a cycle in a copy of the RTL, on which the port trace fails. The
derivative's die area is a locked goal now, and its ``goals`` passed. The
project's own checks passed on all four final layouts: the floorplan and
scan check (21, 23, 24 and 22 items), the four-state reset check, the scan
shift of all eight chains and the clock skew report.

Separate release runs
---------------------

``signoff run --release`` then ran on each configuration in the same clone,
each with its own ``--out`` folder under the revision's build folder. The
grade's run (``-j 5``) started once its part of the make signoff had ended,
while the final revision and the derivative were still in sign-off, and the
other three (``-j 4`` each) together after make signoff had ended::

    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1l: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

Figures
-------

=======================================  ===============  ===============  ===============  ===============
Figure                                   Base             Final            Final, 1.2 GHz   One lane
=======================================  ===============  ===============  ===============  ===============
Clock period, func (ns)                  1.000            1.000            0.833            1.000
Setup slack, func at SS (ps)             +29.3            +36.7            +21.6            +34.8
Hold slack, worst at FF (ps)             +4.3             +3.9             +1.8             +3.8
Setup slack, shift at SS (ps)            +381.1           +571.6           +437.3           +511.4
Port registers from the mean, SS (ps)    15.6             12.4             7.9              8.5
Register skew at SS (ps)                 23.5             21.3             23.1             18.3
Throughput (weights per 1,000 cycles)    16,000           16,000           16,000           8,000
Latency (cycles)                         10               11               11               12
Cells after synthesis                    27,745           30,340           31,660           18,808
Wire length (um)                         455,440          492,008          495,858          361,719
Power at TT (mW)                         103.6            81.8             126.0            73.4
Static drop VDD / VSS                    0.57% / 0.45%    0.55% / 0.37%    0.72% / 0.68%    0.42% / 0.40%
Coverage, lines / branches               99.3% / 98.9%    99.4% / 99.0%    99.4% / 99.0%    99.4% / 99.3%
Mutants, all / control                   30 of 30,        29 of 30,        30 of 30,        30 of 30,
                                         19 of 20         19 of 20         19 of 20         19 of 20
=======================================  ===============  ===============  ===============  ===============

Control mutant 96 survived in every draw, for the reason the testbench notes
give. In the final revision's draw mutant 19 survived too: it inverts bit 4
of ``exponent_difference`` in ``exponent_difference > 8'd31`` of a lane
datapath, a comparison that depends only on bits 7 to 5, so the mutant
cannot change the result. It is the comparison mutant that the testbench
notes describe as survivor 18, which earlier runs and the working sign-off
of the same RTL proved equivalent (30 of 30 there), while this run's proof
did not finish, nor did that of the final revision's separate release run,
which ran three sign-off runs side by side.

Not checked
-----------

The DRC deck ran on 113 of the die's 564 windows in each two-lane run and on
88 of the derivative's 440, as sign-off draws them, and no further seeds
were run. No spare of any configuration has been used by a fix in this
release.
