Release 1.2 sign-off
====================

``make signoff SIGNOFF_FLAGS=--release`` ran with ``THREADS=8`` in a clone of
commit ``a7ba598``, made in an empty folder beside the locked limits so that
the lock check applied, with its ``build/`` linked to an empty cache folder.
It built the base revision from the RTL to GDS with the ECO stage, rebuilt
the release 1.1 final layout from commit ``bd31ad4`` (its DEF matched the
recorded checksum), patched it, made the views and pictures of both, ran the
sign-off command on both revisions side by side at the release bars, ran the
project's own checks of each final layout, and compared the two revisions'
pin order, spare list and abstracts. Nothing failed, no part was run again,
and the command ended with exit status 0 after 38 minutes. The clone's
generated files (pin order, spare lists, pictures) came out equal to the
committed ones.

An earlier run of the same command, on commit ``e6d7b11``, passed sign-off on
both revisions but failed the project's floorplan check of the patched
layout: its spare item still required every spare to be tied low, and six
now serve the patch. The check now reads the patch's list of used spares,
holds only the others to the ties, and fails on a listed spare that is still
free (seen on a list that named a free ``XOR2x1``). The make signoff above
is the run after that fix, from a new clone.

Result
------

::

    PASS  faults       5 of 5 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       8 of 8 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

    pin_order: 398 west and 316 east pins, the same in 2 layouts
    spare_list: 1140 spare cells written to doc/spares.csv, 6 used; counts left in doc/spares_left.csv
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both

Both reports carry ``"release": true``. ``record`` compared the figures with
``runs/signoff.csv`` of release 1.1, and all lay within sign-off's 2%, so
the file was not renewed. The project's own checks passed on both final
layouts: the floorplan and scan check (19 of 19 items in the base revision,
20 of 20 in the final one, where the spare item reads ``6 used by a
change``), the four-state reset check, the scan shift of all eight chains
and the port registers from the mean clock arrival.

``frozen`` compared the final revision with the release 1.1 layout::

    cells_added 4, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28
    items: placement, pins, pin_order, outline, layer/V7, layer/M8, layer/V8, layer/M9

After it, ``signoff run --release`` ran on each configuration in the same
clone with its own ``--out`` folder (see `Separate release runs`_).

Figures
-------

The base revision's layout and netlist are those of release 1.1, and every
figure repeats it.

=======================================  ===============  ===============  ===============
Figure                                   Base             Final 1.1        Final 1.2
=======================================  ===============  ===============  ===============
Setup slack, func at SS (ps)             +29.3            +25.2            +21.9
Hold slack, worst at FF (ps)             +4.3             +3.7             +3.7
Setup slack, shift at SS (ps)            +381.1           +483.3           +483.3
Port registers from the mean, SS (ps)    15.6             14.2             15.0
Clock skew at SS (ps)                    23.5             27.3             28.4
Throughput (weights per 1,000 cycles)    16,000           16,000           16,000
Latency (cycles)                         10               11               11
Cells after synthesis                    27,745           30,529           30,337
Placed cells                             35,093           38,292           38,296
Utilization of the final layout          52.68%           53.63%           53.63%
Wire length (um)                         455,440          493,283          493,711
Power at TT (mW)                         103.6            105.1            105.1
Static drop VDD / VSS                    0.57% / 0.45%    0.52% / 0.51%    0.52% / 0.51%
Coverage, lines / branches               99.3% / 98.8%    99.4% / 98.9%    99.4% / 98.9%
Mutants, all / control                   30 of 30,        29 of 30,        30 of 30,
                                         19 of 20         19 of 20         19 of 20
DRC violations (seed 0)                  0                0                0
=======================================  ===============  ===============  ===============

The final revision's worst setup path at SS is now the patched one, from
``code_tdata[62]`` through the new reserved-bit check to
``u_unpacker.code_ready_q`` (run record *Release 1.2 patch*). Its worst
hold path at FF is unchanged, into a scan input of the output buffer. Its
synthesized netlist has 192 cells fewer than release 1.1's, although the
layout keeps every release 1.1 cell: synthesis of the new RTL is only the
reference that ``equiv`` proves the patched layout against. In the final
draw mutant 18, which release 1.1 left surviving, was proved equivalent in
this run.

DRC windows of the patch
------------------------

The sign-off deck runs on 113 of the die's 564 windows a run. The patch's
nets and new cells lie in 32 windows (``scripts/drc_windows.py --patch``,
from the patched DEF and the patch's list of nets). The release run's DRC
checked 11 of them. Further seeds ran on a development build of the same
commit's flow, whose patched DEF equals the release build's byte for byte
and whose GDS holds the same layout (KLayout's layout comparison), each into
a folder of its own::

    signoff run signoff/utrera_cbd_final.toml --only drc --seed N --out DRC_FOLDER -j 2
    $PYTHON_EXE scripts/drc_windows.py 469.584 118.8 --patch build/final/flow/8_patch.def \
        build/final/flow/reports/8_patch_nets.txt DRC_FOLDER...

=============  ==========  ===========  ===============  =====================  ==============
Seed           Windows     New windows  Windows so far   Patch windows checked  Stock markers
=============  ==========  ===========  ===============  =====================  ==============
0 (release)    113         113          113              11 of 32               71,829
1              113         42           155              15                     74,958
2              113         30           185              18                     73,522
3              113         18           203              18                     72,742
4              113         20           223              21                     71,607
5              113         19           242              21                     69,558
6              113         10           252              22                     72,928
7              113         14           266              23                     72,800
8              113         10           276              23                     73,678
9              113         10           286              23                     70,805
10             113         14           300              24                     72,078
=============  ==========  ===========  ===============  =====================  ==============

Every seed passed, with no violation outside the rules that stock blocks
break too. The seeds kept returning to the dense windows, and
after ten of them eight of the patch's windows were still unchecked: 7:8,
9:7, 11:7, 11:8, 11:11, 12:11, 13:9 and 20:9 (column and line of 10 um
windows from the south-west corner). Six lie over the page library's
macros or the channel between them, which the patch's long nets cross on M5
to M7. The deck has not checked the patch's wiring there, and
``scripts/drc_windows.py --patch`` still fails on these folders for that
reason. The router's own check (``drt::check_drc``) found no violation on
the whole patched layout, and sign-off's ``routing`` check passed.

Separate release runs
---------------------

``signoff run signoff/utrera_cbd.toml --release --out
build/base/signoff_release -j 5`` and the same for the final configuration
ran side by side on the build of the make signoff above, in the same clone,
while two DRC seeds ran beside them. Both ended after about 27 minutes::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       8 of 8 items passed, 143 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

Both reports carry ``"release": true``.

What was not run
----------------

The new placement that the run record *Release 1.2 patch* compares with was
not signed off. Eight windows of the patch were drawn by no seed and stay
unchecked by the deck (listed above). The base revision got no further DRC
seeds in this release, since its layout is that of release 1.1, whose seeds
are in the run record *DRC windows of further seeds*.
