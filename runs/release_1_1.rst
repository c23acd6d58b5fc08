Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran with ``THREADS=8`` in a clone of
commit ``7d78381``, made in an empty folder beside the locked limits so that
the lock check applied, with its ``build/`` linked to an empty cache folder.
It built both revisions, each with its spare cells, from the RTL to GDS with
the ECO stage, the views and the pictures, ran the sign-off command on each,
then the project's own checks of each final layout, and compared the two
revisions' pin order, spare list and abstracts. Nothing failed, no part was
run again, and the command ended with exit status 0 after 145 minutes.

Result
------

::

    PASS  faults       5 of 5 items passed, 1078 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS utrera_cbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  frozen       3 of 3 items passed, 396 s
    PASS  faults       7 of 7 items passed, 1202 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS utrera_cbd_final: 30 passed; not applicable: antenna, rebuilt, levels, record

``faults`` planted the spare of the wrong type in each revision, and the
floorplan check failed on it with its text, as on the other planted faults.
``frozen`` held the final revision's pins, pin order and outline to the
base revision's final layout of the same run. The project's own checks of
both final layouts passed: the floorplan and scan check (19 of 19 items in
the base revision and 20 of 20 in the final one, spares and spare reach
included), the four-state reset check, the scan shift of all eight chains,
and the port registers within 15.6 ps of the mean at SS in the base revision
and 14.2 ps in the final one. The comparisons of the two revisions printed:

::

    pin_order: 398 west and 316 east pins, the same in 2 layouts
    spare_list: 1140 spare cells written to doc/spares.csv
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both

``doc/pin_order.csv``, ``doc/spares.csv`` and the layout pictures came out
equal to the committed ones. The final layouts (DEF) equal those of the
development build that the DRC seeds ran on, byte for byte, and the GDS
files hold the same layout (KLayout's layout comparison), differing only in
their time stamps (run record *DRC windows of further seeds*).

Release runs
------------

With the figures committed (commit ``bd31ad4``, the release commit),
``signoff run --release`` ran on each configuration in the same checkout,
each into a folder of its own (``--out build/REVISION/signoff_release``,
``-j 5``, both at once). Both read the same build, and ``record`` now
compared every figure with ``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       5 of 5 items passed, 1183 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 554 s
    PASS  faults       7 of 7 items passed, 1164 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

Both reports carry ``"release": true``. The runs took 70 and 74 minutes,
side by side, while two further DRC seeds ran beside them.

Figures
-------

=======================================  ===============  ===============
Figure                                   Base             Final
=======================================  ===============  ===============
Setup slack, func at SS (ps)             +29.3            +25.2
Hold slack, worst at FF (ps)             +4.3             +3.7
Setup slack, shift at SS (ps)            +381.1           +483.3
Port registers from the mean, SS (ps)    15.6             14.2
Clock skew at SS (ps)                    23.5             27.3
Throughput (weights per 1,000 cycles)    16,000           16,000
Latency (cycles)                         10               11
Cells after synthesis                    27,745           30,529
Placed cells                             35,093           38,292
Spare cells                              551              589
Utilization of the final layout          52.68%           53.63%
Wire length (um)                         455,440          493,283
Power at TT (mW)                         103.6            105.1
Static drop VDD / VSS                    0.57% / 0.45%    0.52% / 0.51%
Coverage, lines / branches               99.3% / 98.8%    99.4% / 98.9%
Mutants, all / control                   30 of 30,        29 of 30,
                                         19 of 20         19 of 20
DRC violations (seed 0)                  0                0
=======================================  ===============  ===============

Worst paths
-----------

The base revision's worst setup path at SS is a lane's add stage, from
``zero_product_a_scaled`` to ``sum_added[19]`` in lane 1, datapath 1, as in
release 1.0. The final revision's is the same stage, from
``a_is_larger_scaled`` to ``sum_added[18]`` in lane 1, datapath 1, where
the capture clock behind the add stage's clock gate arrives 53 ps before
the launch clock behind the scale stage's gate (run record *Spare cells:
what they cost*). The worst hold paths at FF end on scan inputs, in a lane
(base, 4.3 ps) and in the output buffer (final, 3.7 ps).

What was not run
----------------

The sign-off DRC deck checks 113 of the die's 564 windows in a run. Further
seeds on the same layouts are in the run record *DRC windows of further
seeds*. No metal-only fix was made with the spares.
