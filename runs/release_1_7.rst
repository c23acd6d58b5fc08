Release 1.7 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran with ``THREADS=8`` in a clone of
commit ``ed638c1``, made in an empty folder beside the locked limits so that
the lock check applied, with its ``build/`` linked to an empty cache folder.
Every design description sets ``"clock_tree": "builder"``, so every
configuration was built with the tree builder's tree (run record *Release
1.7 clock distribution*). The command built the four configurations from
their RTL to GDS with the ECO stage, made their views and pictures, built
the derivative's ungated floorplan, checked both ungated netlists against
release 1.4's, ran the three port traces and the derivative's weight
comparison, ran the sign-off command at the release bars two configurations
at a time, ran the project's own checks of each final layout, and compared
the pin orders, spare lists and abstracts. Nothing failed and no part was
run again. It took 94 minutes (04:46 to 06:20), longer than release 1.6's 77
because the CI command and layout trials of the clock distribution ran on
the machine beside it. The CI command ran in another clean clone with
``THREADS=4`` during the first half and passed its 26 steps in 1,876 s,
among them the final revision's clock tree stage with the clock report in
119 s.

Every final DEF is byte-identical to release 1.6's (``7_eco.def`` md5
``8bb6b408``, ``da008006``, ``d66a8f38`` and ``87d8e645``), and so is every
floorplan DEF (``6873d7f9``, ``2604ea54``, ``7a43beeb``, ``c7939e1e``). The
netlists are release 1.6's: the base revision's ``3c4e8b94``, the final
revision's ``ecd4e0aa``, and the grade's and the derivative's ungated
netlists equal release 1.4's (``f78b7d92`` and ``95f44324``). The
derivative's ungated floorplan equals release 1.4's (``f431eb31``). The
clone's pictures, pin orders and spare lists came out equal to the committed
ones.

Result
------

::

    ungated-netlist: PASS, final_1g2 without gates is release 1.4's netlist (f78b7d923a01e66df28db961b614958c)
    ungated-netlist: PASS, final_1l without gates is release 1.4's netlist (95f4432407a8dc48b4b071b3e76d5804)
    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 59 s
    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 62 s
    port_trace: pass, 12 of 12 runs the same, 202728 edges compared, every port the same at every edge, in 67 s
    weight_trace: pass, 12 of 12 runs the same, 902784 weights compared, every weight and wt_last in the same order, in 64 s

    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1l: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

    macro_hold_cells: no hold repair cells on 2168 macro input pins (1.9 s), see build/base/flow/macro_hold_cells.rpt
    macro_hold_cells: 4 hold repair cells on 2 of 2168 macro input pins, worst slack without them -13.2 ps at FF (1.7 s), see build/final/flow/macro_hold_cells.rpt
    macro_hold_cells: 1 hold repair cells on 1 of 2168 macro input pins, worst slack without them 2.2 ps at FF (1.8 s), see build/final_1g2/flow/macro_hold_cells.rpt
    macro_hold_cells: 1 hold repair cells on 1 of 1616 macro input pins, worst slack without them 0.5 ps at FF (1.4 s), see build/final_1l/flow/macro_hold_cells.rpt

    pin_order: 398 west and 188 east pins, the same in 1 layouts
    pin_order: in the order of build/base/flow/7_eco.def by interface, without wt_data[255:128]
    spare_list: 1140 spare cells written to doc/spares.csv, 0 used; counts left in doc/spares_left.csv
    spare_list: 736 spare cells written to doc/spares_1g2.csv, 0 used; counts left in doc/spares_1g2_left.csv
    spare_list: 432 spare cells written to doc/spares_1l.csv, 0 used; counts left in doc/spares_1l_left.csv
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both

All four reports carry ``"release": true``. Setup at SS, hold at FF, shift
setup and power at TT are release 1.6's to the tenth of a picosecond and
milliwatt: +29.3, +36.7, +11.4 and +38.4 ps; +4.3, +3.9, +2.4 and +6.1 ps;
+381.1, +571.6, +388.7 and +625.7 ps; 103.6, 81.8, 97.9 and 57.6 mW, for
the base revision, the final revision, the grade and the derivative. All
four mutant draws caught 30 of 30 mutants and 19 of 20 control mutants, so
the equivalent comparison mutant whose proof did not finish in two of
release 1.6's draws was proved in each. The project's own checks passed on
all four final layouts: the floorplan and scan check, the four-state reset
check, the scan shift of all eight chains, the clock report with the
builder's trees (port registers within 15.6, 12.4, 8.5 and 13.3 ps of the
mean at SS) and the report of hold cells on macro inputs.

Separate release runs
---------------------

``signoff run --release`` then ran on each configuration in the same clone,
each with its own ``--out`` folder under the revision's build folder, two at
a time: the base revision (06:13 to 06:43) beside the end of the
``make signoff`` run, then the grade (06:20 to 06:53), the final revision
(06:45 to 07:18) and the derivative (06:57 to 07:21). Each gave
``SIGNOFF PASS`` with ``"release": true``::

    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd_final_1l: 31 passed; not applicable: antenna, rebuilt, levels

Slack and power came out as in the ``make signoff`` run. The mutant draws
of the final revision and the grade left the equivalent comparison mutant
19 unproved (29 of 30 caught, 19 of 20 control mutants), as in two of
release 1.6's draws, and the base revision's and the derivative's caught
30 of 30; the testbench notes explain mutant 19.

What was not run
----------------

The designed clock distribution was not signed off in this release. Its
first attempt on the final revision ran ``signoff run --only slack,power``
in a working folder, and the other attempts were measured on the router's
extraction (run record *Release 1.7 clock distribution*).
