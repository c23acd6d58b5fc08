Release 1.3 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran with ``THREADS=8`` in a clone of
commit ``687d941``, made in an empty folder beside the locked limits so that
the lock check applied, with its ``build/`` linked to an empty cache folder.
It built the base revision and the 1.2 GHz grade from their RTL to GDS with
the ECO stage, rebuilt the release 1.1 final layout from commit ``bd31ad4``
(its DEF matched the recorded checksum) and patched it, made the views and
pictures of all three, ran the grade's port trace against release 1.2's
final RTL, ran the sign-off command at the release bars two configurations
at a time (the grade and the base revision first, then the final revision),
ran the project's own checks of each final layout, and compared the pin
order, spare lists and abstracts. Nothing failed, no part was run again,
and the command ended with exit status 0 after 84 minutes. The CI command
ran in another clone at the same time for part of it. The clone's
generated files (pin order, spare lists, pictures) came out equal to the
committed ones, and its three final DEFs equal to those of the working
builds that the records describe.

Result
------

::

    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 45 s

    PASS  frozen       3 of 3 items passed
    PASS  faults       8 of 8 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  faults       7 of 7 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

    pin_order: 398 west and 316 east pins, the same in 3 layouts
    spare_list: 1140 spare cells written to doc/spares.csv, 6 used; counts left in doc/spares_left.csv
    spare_list: 736 spare cells written to doc/spares_1g2.csv, 0 used; counts left in doc/spares_1g2_left.csv
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both

All three reports carry ``"release": true``. ``record`` compared the
figures with ``runs/signoff.csv``: the base and final revisions' rows from
release 1.1, and the grade's from its first whole run. All lay within
sign-off's 2%, so the file was not renewed. The grade's ``frozen`` held its
pins, pin order and outline to the base revision's layout with 0 changes
each. The project's own checks passed on all three final layouts: the
floorplan and scan check (19, 20 and 22 items), the four-state reset check,
the scan shift of all eight chains, and the clock skew report with the port
registers from the mean arrival.

Separate release runs
---------------------

``signoff run --release`` then ran on each configuration in the same clone,
each with its own ``--out`` folder under the revision's build folder and
``-j 5``. The grade's run started once the grade's part of the make signoff
had ended, while the final revision's sign-off inside it was still running,
and the base revision's while that sign-off was in its fault phase. The
final revision's started after make signoff ended. All three passed::

    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

Each report carries ``"release": true``, and each ``record`` held 19 of 19
figures. The mutants came out as in the make signoff: 30 and 19 in the base
revision, 29 and 19 in the final revision and the grade, with mutant 18 and
control mutant 96 surviving.

Figures
-------

=======================================  ===============  ===============  ===============
Figure                                   Base             Final            Final, 1.2 GHz
=======================================  ===============  ===============  ===============
Clock period, func (ns)                  1.000            1.000            0.833
Setup slack, func at SS (ps)             +29.3            +21.9            +21.6
Hold slack, worst at FF (ps)             +4.3             +3.7             +1.8
Setup slack, shift at SS (ps)            +381.1           +483.3           +437.3
Port registers from the mean, SS (ps)    15.6             15.0             7.9
Register skew at SS (ps)                 23.5             28.4             23.1
Lane stage, capture against launch,      4.1              5.0              5.6
worst mean difference at SS (ps)
Throughput (weights per 1,000 cycles)    16,000           16,000           16,000
Latency (cycles)                         10               11               11
Cells after synthesis                    27,745           30,337           31,660
SLVT share after layout                  4.5%             5.5%             11.9%
Wire length (um)                         455,440          493,711          495,858
Power at TT (mW)                         103.6            105.1            126.0
Static drop VDD / VSS                    0.57% / 0.45%    0.52% / 0.51%    0.72% / 0.68%
Coverage, lines / branches               99.3% / 98.8%    99.4% / 98.9%    99.4% / 99.0%
Mutants, all / control                   30 of 30,        29 of 30,        29 of 30,
                                         19 of 20         19 of 20         19 of 20
=======================================  ===============  ===============  ===============

In the final revision and the grade, mutant 18 of the draw (an inverted bit
of a comparison that cannot change the result) survived this time, because
its equivalence proof did not finish, as the testbench notes say it may.
Both stay above the bars. The shift setup figure is the worst of the shift
mode's register and port paths, from ``ring_rst_n`` to ``ring_out_valid`` in
all three.

The lane stage figure is the largest difference between the mean clock
arrival of a stage's capturing registers and that of its launching
registers, over both lanes and four stages, from ``scripts/clock_skew.tcl``
on sign-off's SPEF. It is a new measure in this release. The 53 ps of
release 1.0 was the skew on one path between two clock gates, not a mean.

Not checked
-----------

The DRC deck ran on 113 of the die's 564 windows in each run, as sign-off
draws them, and further seeds were not run for the grade. The grade's
spares were not used by a fix in this release.
