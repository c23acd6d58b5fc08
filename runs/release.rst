Release 1.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran with ``THREADS=8`` in a clone of
commit ``6aa0611``, made in an empty folder beside the locked limits so that
the lock check applied, with its ``build/`` linked to an empty cache folder.
It built both revisions from the RTL to GDS with the ECO stage, the views
and the pictures, ran the sign-off command on each, then the project's own
checks of each final layout, and compared the two revisions' pin order and
abstracts.

First pass
----------

The base revision's sign-off failed one check:

::

    ERROR faults       2 of 4 items passed, 420 s
            error scan_enable_tied_low: the command fails without the fault: scan_shift: no file at build/base/flow/2_place.v
            error wt_last_without_reset: the command fails without the fault: xprop: no netlist at build/base/flow/2_place.v

Two planted faults read the placed netlist ``2_place.v``, which only the
equivalence step of ``make ci`` writes, so a sign-off build has none, and
the clean copy failed before any fault was planted. Both faults now damage
the ECO stage's netlist ``7_eco.v``, which is the netlist that ``make
final-checks`` simulates. The change (``bc81c1b``) was pulled into the same
checkout, and the base revision's sign-off ran again with ``make
REVISION=base revision-signoff SIGNOFF_FLAGS=--record``. The content stamps
kept every layout stage, so only the sign-off command and the final checks
ran again. In that run the faults check passed both entries, which means
that both commands passed on the clean netlist and failed with their text on
the damaged one. The run's report lists:

::

    faults  pass, 4 of 4 items, 435.8 s
            pass wt_last_without_reset: the command exited with 1 and printed 'wt_last x'
            pass scan_enable_tied_low: the command exited with 1 and printed 'came out as'

The final revision's sign-off started after the pull and read the corrected
entries too.

Result
------

The first pass of ``make signoff`` ended with ``make: *** [Makefile:289:
signoff] Error 1`` because of the base revision's failed check above. The
base revision's second run and the final revision's run ended:

::

    PASS  faults       4 of 4 items passed, 436 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS utrera_cbd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    PASS  frozen       3 of 3 items passed, 378 s
    PASS  faults       6 of 6 items passed, 455 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS utrera_cbd_final: 30 passed; not applicable: antenna, rebuilt, levels, record

``frozen`` held the final revision's pins, pin order and outline to the
base revision's final layout of the same run. The project's own checks of
both final layouts passed (floorplan and scan check 17 of 17 items in the base revision and 18 of 18
in the final one, with the frozen outline,
four-state reset check, scan shift of all eight chains, port registers
within 15.7 ps of the mean at SS in the base revision and 10.5 ps in the
final one), and so did the comparisons of the two revisions:

::

    pin_order: 398 west and 316 east pins, the same in 2 layouts
    compare_lef: pass, utrera_cbd 469.584 x 118.8 um, 716 pins with 886 shapes, the same in both

The recorded figures went into ``runs/signoff.csv`` (commit ``be13f85``).
The final revision's figures equal those of its first sign-off run two hours
earlier, and the base revision's those recorded at the RTL freeze, so the
flow repeats exactly with its pinned thread count.

Release runs
------------

With the figures committed (commit ``be13f85``, the release commit),
``signoff run --release`` ran on each configuration in the same checkout,
each into a folder of its own (``--out build/REVISION/signoff_release``,
``-j 7``, both at once). Both read the same build, and ``record`` now
compared every figure with ``runs/signoff.csv``:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       4 of 4 items passed, 368 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 474 s
    PASS  faults       6 of 6 items passed, 385 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels

Both reports carry ``"release": true``. Each whole release run took about
40 minutes with the other beside it.

Figures
-------

=======================================  ===============  ===============
Figure                                   Base             Final
=======================================  ===============  ===============
Setup slack, func at SS (ps)             +30.3            +59.5
Hold slack, worst at FF (ps)             +3.6             +3.2
Setup slack, shift at SS (ps)            +451.8           +455.5
Port registers from the mean, SS (ps)    15.7             10.5
Clock skew at SS (ps)                    24.0             20.1
Throughput (weights per 1,000 cycles)    16,000           16,000
Latency (cycles)                         10               11
Cells after synthesis                    27,745           30,529
Power at TT (mW)                         103.6            105.1
Static drop VDD / VSS                    0.53% / 0.62%    0.55% / 0.72%
Coverage, lines / branches               99.3% / 98.8%    99.4% / 98.9%
Mutants, all / control                   30 / 18          29 / 18
Router and DRC violations                0                0
=======================================  ===============  ===============

Worst paths:

=========  ==========  =====  ============================================  ==============================================
Revision   Check       Slack  From                                          To
=========  ==========  =====  ============================================  ==============================================
base       setup, SS   +30.3  ``g_lane[1]...g_datapath[0]...``              ``...sum_added[19]`` (add stage)
                              ``a_is_larger_scaled``
base       hold, FF    +3.6   ``g_lane[1]...g_datapath[7]...weight[5]``     ``u_output_buffer.g_entry[3].value_q[255]``
final      setup, SS   +59.5  ``u_gather_buffer.capture_scale[4]``          ``g_lane[0]...g_datapath[2]...``
                                                                            ``product_a_scaled[14]`` (scale stage)
final      hold, FF    +3.2   ``fill_data[163]`` (input port)               ``u_page_library.holding_data_q[163]``
=========  ==========  =====  ============================================  ==============================================

Not checked here: the SRAM contents of the GDS, which the kit does not
provide, and timing beyond the typical-only SRAM views, so every figure that
involves the macros is an estimate.
