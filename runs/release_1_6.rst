Release 1.6 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran with ``THREADS=8`` in a clone of
commit ``ac5a273``, made in an empty folder beside the locked limits so that
the lock check applied, with its ``build/`` linked to an empty cache folder.
It built the four configurations from their RTL to GDS with the ECO stage,
made their views and pictures, built the derivative's ungated floorplan that
its frozen table holds it to, checked both ungated netlists against release
1.4's, ran the three port traces (the grade against release 1.2's final RTL,
the final revision and the derivative against release 1.4's) and the
derivative's weight comparison, ran the sign-off command at the release bars
two configurations at a time (the grade and the base revision first, then
the final revision and the derivative), ran the project's own checks of each
final layout, and compared the pin orders, spare lists and abstracts.
Nothing failed, no part was run again, and the command ended after 77
minutes (22:33 to 23:50) with no failed step. The CI command ran in another
clean clone with ``THREADS=4`` during the first half of it and passed its 25
steps in 1,536 s, the grade's five (bench, placement checks, equivalence,
floorplan check and port trace) in 375 s and the derivative's seven in
422 s.

The final DEFs of the base revision and the final revision are
byte-identical to release 1.5's (``7_eco.def`` md5 ``8bb6b408`` and
``da008006``), and so are their netlists (``3c4e8b94``, ``ecd4e0aa``). The
grade's and the derivative's final DEFs equal the working builds that the
run record *Release 1.6 macro clock gates* describes (``d66a8f38`` and
``87d8e645``), and their ungated netlists equal release 1.4's
(``f78b7d92`` and ``95f44324``). The derivative's ungated floorplan equals
release 1.4's (``f431eb31``). The clone's pictures, pin orders and spare
lists came out equal to the committed ones.

Result
------

::

    ungated-netlist: PASS, final_1g2 without gates is release 1.4's netlist (f78b7d923a01e66df28db961b614958c)
    ungated-netlist: PASS, final_1l without gates is release 1.4's netlist (95f4432407a8dc48b4b071b3e76d5804)
    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 54 s
    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 54 s
    port_trace: pass, 12 of 12 runs the same, 202728 edges compared, every port the same at every edge, in 51 s
    weight_trace: pass, 12 of 12 runs the same, 902784 weights compared, every weight and wt_last in the same order, in 52 s

    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1l: 31 passed; not applicable: antenna, rebuilt, levels

    macro_hold_cells: no hold repair cells on 2168 macro input pins (1.5 s), see build/base/flow/macro_hold_cells.rpt
    macro_hold_cells: 4 hold repair cells on 2 of 2168 macro input pins, worst slack without them -13.2 ps at FF (1.9 s), see build/final/flow/macro_hold_cells.rpt
    macro_hold_cells: 1 hold repair cells on 1 of 2168 macro input pins, worst slack without them 2.2 ps at FF (1.5 s), see build/final_1g2/flow/macro_hold_cells.rpt
    macro_hold_cells: 1 hold repair cells on 1 of 1616 macro input pins, worst slack without them 0.5 ps at FF (1.5 s), see build/final_1l/flow/macro_hold_cells.rpt

    pin_order: 398 west and 316 east pins, the same in 3 layouts
    pin_order: in the order of build/base/flow/7_eco.def by interface, without wt_data[255:128]
    spare_list: 1140 spare cells written to doc/spares.csv, 0 used; counts left in doc/spares_left.csv
    spare_list: 736 spare cells written to doc/spares_1g2.csv, 0 used; counts left in doc/spares_1g2_left.csv
    spare_list: 432 spare cells written to doc/spares_1l.csv, 0 used; counts left in doc/spares_1l_left.csv
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both

All four reports carry ``"release": true``, and ``record`` passed in each,
the grade's and the derivative's against the rows recorded from their
working sign-off. The grade's ``goals`` include its power goal of 102.3 mW
and the derivative's its goal of 59.6 mW. The ``frozen`` tables hold the
outline, pins and pin order (3 of 3) of the final revision and the grade
against the base revision's layout and of the derivative against its
ungated floorplan. Among the faults, a ``wt_last`` delayed by a cycle in a
copy of the RTL makes the port trace fail in the final revision, the grade
and the derivative. The project's own checks passed on all four final
layouts: the floorplan and scan check (21, 23, 24 and 22 items), the
four-state reset check, the scan shift of all eight chains, the clock skew
report and the report of hold cells on macro inputs.

Separate release runs
---------------------

``signoff run --release`` then ran on each configuration in the same clone,
each with its own ``--out`` folder under the revision's build folder. The
grade's first run (``-j 5``) started once its part of the make signoff had
ended, while the final revision and the derivative were still in sign-off.
The other three (``-j 4`` each) started together once make signoff had
ended, and with four sign-off runs side by side the machine's
out-of-memory killer ended one of the grade's processes after its
``mutants`` item had passed, so that run stopped without a verdict. The
grade's run was started again alone (``-j 8``) once the other three had
ended::

    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1l: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels

Figures
-------

=======================================  ===============  ===============  ===============  ===============
Figure                                   Base             Final            Final, 1.2 GHz   One lane
=======================================  ===============  ===============  ===============  ===============
Clock period, func (ns)                  1.000            1.000            0.833            1.000
Setup slack, func at SS (ps)             +29.3            +36.7            +11.4            +38.4
Hold slack, worst at FF (ps)             +4.3             +3.9             +2.4             +6.1
Setup slack, shift at SS (ps)            +381.1           +571.6           +388.7           +625.7
Port registers from the mean, SS (ps)    15.6             12.4             8.5              13.3
Register skew at SS (ps)                 23.5             21.3             21.0             23.1
Throughput (weights per 1,000 cycles)    16,000           16,000           16,000           8,000
Latency (cycles)                         10               11               11               12
Cells after synthesis                    27,745           30,340           31,787           18,787
Power at TT (mW)                         103.6            81.8             97.9             57.6
Power goal (mW)                                           86.0             102.3            59.6
Static drop VDD / VSS                    0.57% / 0.45%    0.55% / 0.37%    0.56% / 0.54%    0.47% / 0.38%
Hold cells on macro inputs               0                4 on 2 pins      1                1
Coverage, lines / branches               99.3% / 98.9%    99.4% / 99.0%    99.4% / 99.0%    99.4% / 99.3%
Mutants, all / control                   30 of 30,        29 of 30,        29 of 30,        30 of 30,
                                         19 of 20         19 of 20         19 of 20         19 of 20
=======================================  ===============  ===============  ===============  ===============

Control mutant 96 survived in every draw, for the reason the testbench notes
give. In the final revision's and the grade's draws mutant 19 survived too:
it inverts bit 4 of ``exponent_difference`` in ``exponent_difference >
8'd31`` of a lane datapath, a comparison that depends only on bits 7 to 5,
so the mutant cannot change the result. The grade's working sign-off proved
it equivalent (30 of 30), while this run's proof did not finish. In the
separate release runs of the grade and the final revision the proof
finished, and only control mutant 96 survived (30 of 30, 19 of 20).

Not checked
-----------

The DRC deck ran on 113 of the die's 564 windows in each two-lane run and on
88 of the derivative's 440, as sign-off draws them, and no further seeds
were run. No spare of any configuration has been used by a fix in this
release. The CI command ran beside the release run and took 1,536 s, above
the 20 minutes it aims at; its four bench steps take 205 to 245 s each.
