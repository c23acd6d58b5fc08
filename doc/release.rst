Utrera-CBD release notes
========================

Release 1.0
-----------

Release 1.0 of Utrera-CBD is commit ``be13f85``, made on
23 December 2026. It holds both revisions of the block, the base revision
and the final revision with outlier patching, in one outline and pin set,
each signed off at the specification's targets. The sign-off runs behind it
are recorded in the run record *Release 1.0 sign-off*.

How it was signed off:

1. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
   ``6aa0611``, beside the locked limits, built both revisions from the RTL
   to GDS with the ECO stage, the views and the pictures. The final revision
   gave ``SIGNOFF PASS`` with every check, ``lock``, ``goals``, ``faults``
   and ``frozen`` included, and its figures were recorded. The base revision failed ``faults``
   alone, on two planted faults that read a netlist that a sign-off build
   does not have. They were moved to the signed-off netlist (commit
   ``bc81c1b``), and the base revision's sign-off, run again in the same
   checkout on the same layout, gave ``SIGNOFF PASS``. The project's own
   checks of both final layouts passed, and so did the pin order and
   abstract comparison of the two revisions.
2. The recorded figures were committed (``runs/signoff.csv``), which gives
   the release commit, and ``signoff run --release`` passed on each
   configuration on that commit with the same build.

What is in it
-------------

==========================  ===========================================================
Part                        Contents
==========================  ===========================================================
RTL                         16 modules of the base revision and the outlier side path,
                            ``OUTLIERS`` on the top selecting the revision
Testbench                   reference model and self-checking testbench, 12 runs per
                            revision, unit tests, four-state reset and scan shift
                            benches
Constraints                 functional and scan shift modes
Flow                        synthesis, floorplan, pins, power grid, placement with scan,
                            clock tree, global and detailed route, fill, ECO, views
Sign-off                    one configuration per revision with the locked limits,
                            project faults for every own check
Documents                   specification, plan, design review, integration notes,
                            run records, pin order and layout pictures
==========================  ===========================================================

The hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
SDC of both modes) are not committed. ``make views REVISION=base`` and
``make views REVISION=final`` build them from this commit, and the sign-off
runs above were made on views built that way. ``doc/pin_order.csv`` is the
pin order of both revisions.

What is not in it
-----------------

* SRAM layouts. The kit ships none, so the twelve SRAM cells of the GDS are
  empty and are filled at the chip's GDS merge. SRAM timing and power rest on
  typical-only views with a 10% derate, so every figure that involves them
  is an estimate.
* A measured hold margin beyond a few picoseconds. Hold at FF is met by
  3.6 ps (base) and 3.2 ps (final).
* Tests of the cases that the testbench notes list as untested, and tests
  that kill the three surviving mutants, which are explained there.
* The plan's mid-strip clock trunk with hand-placed taps. The tree builder's
  balanced tree is used, with port registers within 10.5 ps (final) and 15.7 ps (base) of the mean.
* A liberty model of scan shift mode. The tile times shift mode from the
  netlist, the SPEF and the shift SDC.
