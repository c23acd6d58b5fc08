DRC windows of further seeds
============================

Sign-off's DRC check runs the platform's KLayout deck on windows of about
10 um cut from the GDS. On this die of 564 windows it checks 113 in a run,
and its note says so (``the deck ran on 113 of the die's 564 windows; --seed
draws others``). Before release 1.1, the check ran again with further seeds
on both revisions' final layouts, each run into a folder of its own:

::

    signoff run signoff/utrera_cbd.toml --only drc --seed N --out DRC_FOLDER -j 4
    signoff run signoff/utrera_cbd_final.toml --only drc --seed N --out DRC_FOLDER -j 4

The later seeds ran with ``-j 3`` while the release run was going. The
layouts were those of a development build of commit ``9903b26``, whose flow
the release commit keeps unchanged. Its final
DEF files equal those of the release 1.1 run byte for byte, and its GDS
files hold the same layout as the release run's (KLayout's layout
comparison, ``klayout.db.LayoutDiff``), so the seeds cover the released
layouts. Seed 0 is the DRC check of the release 1.1 run itself.
``scripts/drc_windows.py`` read each run's window cuts and counted the
windows, and those that no earlier run of the same revision had checked:

::

    $PYTHON_EXE scripts/drc_windows.py 469.584 118.8 DRC_FOLDER...

Every run passed, with no violation outside the rules that stock blocks
break too (``drc_stock_markers``, which the check does not judge).

Base revision:

================  ==========  ===========  ==============  ============  =============
Seed              Windows     New windows  Windows so far  Violations    Stock markers
================  ==========  ===========  ==============  ============  =============
0 (release run)   113         113          113             0             70,002
1                 113         43           156             0             71,904
2                 113         31           187             0             70,017
3                 113         21           208             0             69,754
4                 113         21           229             0             69,290
5                 113         19           248             0             66,653
6                 113         11           259             0             68,562
================  ==========  ===========  ==============  ============  =============

Final revision:

================  ==========  ===========  ==============  ============  =============
Seed              Windows     New windows  Windows so far  Violations    Stock markers
================  ==========  ===========  ==============  ============  =============
0 (release run)   113         113          113             0             71,789
1                 113         42           155             0             74,925
2                 113         30           185             0             73,487
3                 113         18           203             0             72,700
4                 113         20           223             0             71,588
5                 113         19           242             0             69,046
================  ==========  ===========  ==============  ============  =============

Together the runs checked 259 of the 564 windows of the base layout (46%)
and 242 of the final layout (43%). A run took 30 to 44 minutes.

The draw does not spread evenly over the die. It comes back to the windows
full of logic in the gather band and at the east end, so each seed after the
first two added only 11 to 21 new windows. The west end, the channels and
the windows over the macro row are drawn least. Of the 141 windows below the
macro row (the lowest three rows of windows, where most of the standard
cells are), the seeds reached 77 in the base revision and 75 in the final one. More seeds would add
windows slowly at this rate, at about 35 minutes a run, so the remaining
windows have not been checked by the deck. The router's own check
(``check_drc`` in the flow) and sign-off's other layout checks cover the
whole die in every run.
