Release 1.4 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran with ``THREADS=8`` in a clone of
commit ``917770a``, made in an empty folder beside the locked limits so that
the lock check applied, with its ``build/`` linked to an empty cache folder.
It built the base revision, the 1.2 GHz grade and the one-lane derivative
from their RTL to GDS with the ECO stage, rebuilt the release 1.1 final
layout from commit ``bd31ad4`` (its DEF matched the recorded checksum) and
patched it, made the views and pictures of all four, ran the grade's port
trace against release 1.2's final RTL and the derivative's weight comparison
with the final revision, ran the sign-off command at the release bars two
configurations at a time (the grade and the base revision first, then the
final revision and the derivative), ran the project's own checks of each
final layout, and compared the pin orders, spare lists and abstracts.
Nothing failed, no part was run again, and the command ended with exit
status 0 after 4,436 s (74 minutes). The CI command ran in another clone with
``THREADS=4`` during the second half of it, together with the grade's
separate release run, and passed its 21 steps in 1,571 s.

The clone's pin orders, two-lane spare lists and two-lane pictures came out
equal to the committed ones. The derivative's spare list and pictures at
``917770a`` were still those of its layout with SLVT registers, so the run
wrote new ones, which are committed after the release and equal the working
build's. Its four final DEFs are equal to those of the
working builds that the records describe, and the three two-lane ones to
release 1.3's.

Two earlier runs of the same command did not make the release. The one on
commit ``0d69326`` was stopped once the grade and the base revision had
passed, because a testbench change (``067d404``) was still to land. The one
on ``067d404`` passed all four configurations in 73 minutes, and
``signoff run --release`` passed on each, but the derivative's layout then
turned out to hold 50 SLVT scan flops and 11 SLVT clock gates, which its plan
bars and which the floorplan check held only for the grade. The layout was
redone without them (run record *Release 1.4: one-lane derivative*, section
*SLVT off registers and clock gates*), and this run is the release.

Result
------

::

    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 49 s
    weight_trace: pass, 12 of 12 runs the same, 902784 weights compared, every weight and wt_last in the same order, in 51 s

    PASS  frozen       3 of 3 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       8 of 8 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       8 of 8 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final_1l: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    pin_order: 398 west and 316 east pins, the same in 3 layouts
    pin_order: 398 west and 188 east pins, the same in 1 layouts
    pin_order: in the order of build/base/flow/7_eco.def by interface, without wt_data[255:128]
    spare_list: 1140 spare cells written to doc/spares.csv, 6 used; counts left in doc/spares_left.csv
    spare_list: 736 spare cells written to doc/spares_1g2.csv, 0 used; counts left in doc/spares_1g2_left.csv
    spare_list: 432 spare cells written to doc/spares_1l.csv, 0 used; counts left in doc/spares_1l_left.csv
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both

All four reports carry ``"release": true``. ``record`` compared the figures
with ``runs/signoff.csv``: the two-lane rows from earlier releases and the
derivative's from its whole run on the same layout, all within sign-off's
2%. The
derivative has no ``[frozen]`` table, since its outline is its own. Its die
and pin order are held instead by the floorplan check, whose ``frozen_core``
and ``pin_record`` items passed, and its faults include a die grown by
2.16 um and two pins swapped. The project's own checks passed on all four
final layouts: the floorplan and scan check (21, 22, 24 and 22 items), the
four-state reset check, the scan shift of all eight chains and the clock
skew report.

Separate release runs
---------------------

``signoff run --release`` then ran on each configuration in the same clone,
each with its own ``--out`` folder under the revision's build folder and
``-j 5`` for the grade and ``-j 4`` for the others. The grade's run started
once its part of the make signoff had ended, while the final revision and
the derivative were still in sign-off, and the other three together after
make signoff had ended::

    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1l: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

Figures
-------

=======================================  ===============  ===============  ===============  ===============
Figure                                   Base             Final            Final, 1.2 GHz   One lane
=======================================  ===============  ===============  ===============  ===============
Clock period, func (ns)                  1.000            1.000            0.833            1.000
Setup slack, func at SS (ps)             +29.3            +21.9            +21.6            +34.8
Hold slack, worst at FF (ps)             +4.3             +3.7             +1.8             +3.8
Setup slack, shift at SS (ps)            +381.1           +483.3           +437.3           +511.4
Port registers from the mean, SS (ps)    15.6             15.0             7.9              8.5
Register skew at SS (ps)                 23.5             28.4             23.1             18.3
Lane stage, capture against launch,      4.1              5.0              5.6              2.1
worst mean difference at SS (ps)
Throughput (weights per 1,000 cycles)    16,000           16,000           16,000           8,000
Latency (cycles)                         10               11               11               12
Cells after synthesis                    27,745           30,337           31,660           18,808
SLVT share after layout                  4.5%             5.5%             11.9%            6.0%
Wire length (um)                         455,440          493,711          495,858          361,719
Power at TT (mW)                         103.6            105.1            126.0            73.4
Static drop VDD / VSS                    0.57% / 0.45%    0.52% / 0.51%    0.72% / 0.68%    0.42% / 0.40%
Coverage, lines / branches               99.3% / 98.9%    99.4% / 99.0%    99.4% / 99.0%    99.4% / 99.3%
Mutants, all / control                   30 of 30,        30 of 30,        30 of 30,        30 of 30,
                                         19 of 20         19 of 20         19 of 20         19 of 20
=======================================  ===============  ===============  ===============  ===============

In every draw one mutant was proved equivalent, and control mutant 96
survived, for the reason the testbench notes give. Mutant 107, which the
final revision's bench had stopped catching once its stale copy measure was
corrected, was caught in all four. The two-lane benches changed no
stimulus, so their cycle counts and figures are release 1.3's, coverage
included: the branch figures above are 98.88% and 98.97%, which earlier
tables cut to 98.8% and 98.9% instead of rounding them.

Not checked
-----------

The DRC deck ran on 113 of the die's 564 windows in each two-lane run and on
88 of the derivative's 440, as sign-off draws them, and no further seeds
were run. No spare of the grade or the derivative was used by a fix in this
release.
