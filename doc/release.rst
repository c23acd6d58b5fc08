Utrera-CBD release notes
========================

Release 1.8
-----------

Release 1.8 of Utrera-CBD is commit ``c63d0b2``, made on 25 December 2026. It
repairs three faults of the page sequencer in every configuration, times the
reset bounds through to the handshake outputs, keeps the layout tool's own
commands behind the hook file, and states the interface exactly where it
left outcomes at the ports open. Each configuration is laid out anew in its
frozen outline, pins and pin order.

What changed from 1.7
~~~~~~~~~~~~~~~~~~~~~

* RTL, in every configuration (plan, *RTL changes after the freeze*): a
  group, and its code beat waiting in the code register, becomes ready only
  when the copy that it waits for completes, named by its slot in the copy
  queue; the newest group stops counting as a reader of its half once the
  stream closes with ``code_tlast``, so copies and fills queued behind the
  last layer finish without another header; and a held fill makes a queued
  copy of its page count as stale for a header at the next edge, as it
  already did for the copy's completion. Before the repair a fill after such
  a layer was never written, ``fill_ready`` stayed low and STATUS read busy
  at rest until the next layer's first header.
* Testbench: three cases with the faults' inputs in the groups and fill runs,
  each seen to fail on the RTL before the repair (testbench notes, *Queued
  copies and the holding rule*). The model's count of copies takes a held
  fill into account one edge earlier.
* The repair is also kept as ``eco/page_sequencing.patch``, which make
  applies to the RTL of the freeze for the base revision's proof, to release
  1.2's and 1.4's RTL for the port traces and to release 1.4's RTL for the
  ungated netlists, which are now compared with a netlist synthesized from
  it.
* Constraints: the reset bounds of *Utrera-CBD integration notes*, "Ports and
  budgets", were not timed to the outputs in func mode, since the only path
  runs through the clear-to-output arc of the synchronizer's second flop and
  the timer skips such arcs unless they are enabled. The constraints now
  enable them, sign-off times the paths in every mode, and the stage reports
  give them as the classes ``core reset`` and ``ring reset``.
* Flow: extraction, the hold repair's option, the repair after routing and
  the failing-path list are procedures with OpenROAD's forms in
  ``flow/setup.tcl`` and the layout tool's in the hook file, so the flow
  outside ``tools/`` keeps to OpenROAD's commands. With the hooks every stage
  gives the same DEF as before. On OpenROAD alone the flow passes the
  floorplan and placement and stops in OpenROAD's own hold repair at the
  clock tree stage (tool notes). Every port net is held once placement has
  buffered it, since with the reset paths timed the grade's clock tree stage
  took the buffer of ``ring_rst_n`` out.
* Checks: the fault builds that plant a fault behind ``wt_last`` trace the
  port back through clock buffers and inverters too, since the final
  revision's new layout drives it from a clock inverter pair. The
  equivalence netlist takes the hold off the scan outputs' nets before it
  cuts them, and CI installs ``patch``.
* Documents: *Utrera-CBD interface* gives which page a half holds, the copy
  queue's limit, the first copy after a reset, copy and fill timing, the
  stall-free latency's condition, CONTROL's unused bits, the halves in
  STATUS, MISS_STALLS, the reset release, snapshots after each reset, and
  ``ring_clk`` stopping outside a reset.

Release run
~~~~~~~~~~~

On a clean clone of ``72ca6ff`` beside the locked limits, one ``make signoff
SIGNOFF_FLAGS=--release`` with ``THREADS=6`` built the four configurations
to GDS and gave ``SIGNOFF PASS`` for ``utrera_cbd``, ``utrera_cbd_final``,
``utrera_cbd_final_1g2`` and ``utrera_cbd_final_1l`` in one pass, with the
ungated netlists, the port traces, the weight comparison, the pin orders,
spare lists and abstracts and the project's own checks passing, in
118 minutes. Every final DEF equals that of the working sign-off
whose figures ``runs/signoff.csv`` records. Commit ``c63d0b2`` changes only
the equivalence netlist script, which ``make signoff`` does not run. The CI
command passed its 26 steps in 2,308 s on 4 threads on a clean clone of
``c63d0b2`` beside the release run, above the 20 minutes it aims at (run
record *Release 1.8 page sequencing repair and sign-off*).

What each change cost
~~~~~~~~~~~~~~~~~~~~~

The planned 48,000 and 52,000 cells were estimates. Trial synthesis counted
27,815 cells with two lanes and 16,587 with one, so two lanes were kept and
the size is stated as found (run record *Trial synthesis at one and two
lanes*). The figures that involve the SRAMs rest on their typical-only views
with a 10% derate, so power, drop and the macro paths are estimates. The
static drop is the block's own, fed at its M9 straps, and the tile's grid
adds its own on top (see *Utrera-CBD integration notes*).

What the drop cost, in release 1.0 before the spares (run record *Final
revision: what the drop cost*): 2,784 cells (10%) and 771 registers, 0.87
points of utilization in the same outline, 7.5% more wire (M6 over the macro
row +5%), 10 more global-route edges over their adjusted capacity and none
over the physical one, the same number of router iterations to a clean
route, 1.5 mW and 0.10 points of VSS drop. Setup slack did not drop (the
worst path is a lane's scale or add stage in both), and hold at FF moved
from 3.6 to 3.2 ps. The code stream's second code beat now measures 11
cycles instead of 10, inside the limit of 12.

What the spares cost (run record *Spare cells: what they cost*): 0.11 and
0.15 points of utilization in the final layouts, 0.06% and 0.8% more wire,
and in the base revision twice as many global-route edges over their
adjusted capacity (100 against 50, none over the physical capacity). Setup
slack at SS went from +30.3 to +29.3 ps (base) and from +59.5 to +25.2 ps
(final), where the capture clock of a lane's add stage now arrives 53 ps
before its launch clock. Hold at FF, power and drop moved by under 1 ps,
0.05 mW and 0.21 points.

What release 1.2's change cost in the final revision (run record *Release
1.2 patch*): four SLVT cells placed where fill was and six spares, 28 nets
routed again with 428 um more wire, and 3.3 ps of setup slack at SS, where
the patched path from the code stream to ``code_ready_q`` became the worst.
Hold, power and drop did not move. The three attempts with spares alone
missed that path by 234 to 302 ps.

What the power recovery cost and saved (run record *Release 1.5 power
recovery*): the macros' clock pins fell from 32.3 to 9.6 mW, since each
gated macro now takes an edge only in the cycles in which it is enabled
(21,504 of 55,784 gather cycles and 3,331 of 27,892 library cycles on the
workload run), and the capture register's gate and the new layout took
another 0.6 mW from the logic, 105.1 to 81.8 mW in all. The cost is 13
clock gates (3 more cells after synthesis than release 1.4's netlist of the
same revision), 2 hold buffers on macro write enables, and a clock tree
7.8 ps later at SS. Setup slack went from +21.9 to +36.7 ps, mainly because
the new placement drops release 1.2's patched code stream path, and hold at
FF from 3.7 to 3.9 ps. The saving rests on the macro views' clock pin energy
of 1.345 pJ an edge, an estimate like the rest of their figures.

What the gates in the grade and the derivative cost and saved (run record
*Release 1.6 macro clock gates*): the macros' clock pins fell from 38.7 to
11.4 mW in the grade and from 21.5 to 5.5 mW in the derivative, so the
grade draws 97.9 mW against its target of 102.3 mW and the derivative
57.6 mW against 59.6 mW. The grade's clock gates had to be kept off the DC
cells, whose setup failed the fill gate's enable from ``fill_valid`` by 14 ps,
and its setup slack at SS went from +21.6 to +11.4 ps on the lanes' scale
and add stages. The derivative's tree builder made a deeper clock tree (597
buffers against 278, 0.41 mW more) with twice the hold buffers, whose cause
was not traced. The base revision stays ungated at 103.6 mW, since it is
defined by its proof against the RTL of the freeze.

What the 1.2 GHz grade costs against the final revision (run record
*Release 1.3 grade*): 1,323 cells after synthesis and 1,111 placed cells,
0.5 points of utilization, 6.4 points of SLVT share, 20.9 mW (mostly the
macros, whose power grows with the clock), 0.2 points of drop and 2,147 um
of wire. Setup slack at SS is about the same (+21.6 against +21.9 ps) and
hold at FF is 1.9 ps thinner. The grade adds no stage, so latency and
throughput do not change.

What the page sequencing repair and the timed reset paths cost, against
release 1.7 (run record *Release 1.8 page sequencing repair and sign-off*):
six registers (the slot that the newest group and the code register's beat
wait for, and whether they wait), with synthesis giving 27,161, 30,231,
31,601 and 18,782 cells against 27,745, 30,340, 31,787 and 18,787 in the base
revision, the final revision, the grade and the derivative, since it mapped
the rest differently. The new layouts took +0.7%, +3.7%, +3.7% and -1.3% of
cell area and +1.7%, +0.5%, +1.3% and -0.4% of wire. Setup slack at SS went
from +29.3, +36.7, +11.4 and +38.4 ps to +39.4, +36.2, +20.6 and +38.3 ps,
hold at FF from +4.3, +3.9, +2.4 and +6.1 ps to +2.0, +4.0, +3.8 and
+0.8 ps, and power at TT from 103.6, 81.8, 97.9 and 57.6 mW to 103.5, 82.7,
99.0 and 57.8 mW. The ``clk`` insertion at SS rose by 37.7, 54.2, 36.5 and
10.1 ps with the new placements of the tree builder's tree. Latency and
throughput did not change.

Open items and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold slack at FF is thin in all four (2.0, 4.0, 3.8 and 0.8 ps), thinnest
  in the derivative.
* The ``clk`` insertion rose by 10 to 54 ps at SS with the new layouts of
  release 1.8 (373.3, 414.9, 388.0 and 328.7 ps), so the tile balances its
  clock against new figures. The cause was not traced.
* The grade's setup slack at SS, +20.6 ps, is the thinnest of the four.
* Hold repair cells sit on macro inputs where the plan expected none: one
  each in the final revision and the grade, which need theirs (-0.9 and
  -0.3 ps without), and one in the derivative, which would pass without it.
  The macro's 50 ps hold from its typical-only view does not shrink at FF,
  while the lead does, and the derates on the branches take most of what is
  left.
* A group that ends without ``code_tlast`` counts as a reader of its half
  until the next group's first header, so copies into that half and fills of
  their pages wait for that header. The interface states it.
* A header at a fill's own transfer edge still finds the copy that the fill
  makes stale, and gets two copies in all, where a header one edge later
  gets three. The bench and the copy count agree on the RTL before and after
  the repair, and the interface states the edge.
* On OpenROAD alone the flow stops at the clock tree stage in OpenROAD's own
  hold repair (ODB-1200 on a full adder's output). Its forms of the repair
  after routing, the final stage and the ECO stage never ran on a layout
  routed by OpenROAD (tool notes).
* The workload run enables the library macros on 3,331 cycles (3,338 in the
  derivative), a few more than the plan counts: a lookahead copy whose first
  write must wait for the previous group re-reads row 1 once or twice. The
  bench and port traces pass with it, and it costs about 1 to 3 uW.
* The derivative's new clock tree is two levels deeper than release 1.4's,
  with 597 buffers and 1,782 hold buffers against 278 and 885, for
  0.41 mW more clock power. Its cause was not traced.
* The final revision's input FIFO entries and outlier path still take every
  clock edge (about 0.28 and 0.35 mW), for the reasons in the run record.
* The power saving rests on the macro views' clock pin energy, an estimate.
* The derivative's weight comparison with the final revision runs the twelve
  bench runs paced (``+paced``), which gives both lane counts the same stream.
  The unpaced runs that sign-off uses follow the clock, so their streams
  differ between lane counts and only two of them gave equal weights
  (testbench notes, *Paced runs and weight order*).
* The derivative's closure was not hard: its first layout met timing. The
  fixes were for congestion over the library row and for SLVT registers and
  clock gates, which the floorplan check held only for the grade until it
  was extended. The final layout has 400 global-route edges over their
  adjusted capacity (none over the physical one). Its spares have not been
  used by a fix.
* The final revision's closure in release 1.5 was not hard either: its new
  layout met timing at every stage, and its spares, placed anew, have not
  been used by a fix.
* The grade's closure was not hard: release 1.2's RTL placed by the present
  flow already passed sign-off's timing at 0.833 ns (+17.4 ps), but only with
  168 SLVT registers and the code stream's logic at mid-strip. The grade's
  RTL and input region move the margin to placement instead. Its spares
  have not been used by a fix, so their fitness for the accept path rests on
  the release 1.2 patch's figures.
* Surviving mutants have their reasons in the testbench notes (*Testbench*,
  in ``tb/``): one control mutant in the page sequencer in both revisions
  (96, and 97 after the repair),
  and in the final revision's draw one inverted bit of a comparison that
  cannot change the result, which the release 1.2 and 1.4 runs proved
  equivalent but whose proof does not finish in every run; in the release
  1.3 run it survived in the final revision and the grade (29 of 30
  caught), in the release 1.5 run in the final revision, and in the
  release 1.6 run in the final revision and the grade. Mutant 107 of the page sequencer, which the corrected stale copy
  measure no longer caught, is caught by the fill run's count of copies
  from the ports in every configuration. Neither
  draw places a mutant in the reserved-bit screen, which was seen to fail
  only on three scratch changes. The grade's draw places none in its early
  sticky and zero logic either, which the bench's arithmetic run and the
  port trace cover.
* Untested cases are listed in the testbench notes: ``code_tready`` is not
  compared while results wait in the output buffer after a stall or after a
  reset, a pair held back for no reason would pass as a copy wait, and the
  fall of STATUS busy at the end of a copy is not seen at the ports.
* The sign-off command allows twelve testbench runs, so the reserved-bit
  cases and the base revision's outlier beats run inside the ``malformed``
  run rather than as runs of their own.
* The sign-off DRC deck samples 113 of the die's 564 windows in a run (88 of
  the derivative's 440).
  With further seeds it checked 259 windows of the base layout (release
  1.1's seeds), all clean.
* The clock tree is still the tree builder's balanced tree in every
  configuration. The designed distribution of release 1.7 missed its
  insertion target in every attempt, by 6 to 62 ps on the router's
  extraction, and three configurations also missed its tap spread at SS
  (run record *Release 1.7 clock distribution*). A distribution with fewer
  and faster stages to the taps and a balance on extracted wires after
  detailed routing are open. Its attempts after the first were measured on
  the router's extraction at SS, not by sign-off, and FF was not measured.
* The scan chains, stitched by location, change clock branch 110 to
  711 times each under a designed tree, where the plan asks for one step per
  tap boundary.
* SRAM timing and power rest on typical-only views, so they are estimates.

Release 1.7
-----------

Release 1.7 of Utrera-CBD is commit ``ed638c1``, made on 25 December 2026.
It adds a designed clock distribution to the flow and a clock report that
holds it to its targets, and shortens the README. The designed distribution
missed its insertion target in every attempt, so every configuration keeps
the tree builder's tree through ``"clock_tree": "builder"`` in its design
description, and the four layouts, netlists and views are release 1.6's,
byte for byte.

What changed from 1.6
~~~~~~~~~~~~~~~~~~~~~

* Flow: ``flow/clock_plan.tcl`` writes each configuration's sink map and
  derives eight taps and their regions from it, and
  ``flow/clock_distribution.tcl`` builds the root, trunk, binary
  distribution, taps, gate and macro feeders and macro branches, has the
  tree builder build the local trees, and balances every branch by
  level-matched pads, again on the global route (plan, *Designed clock
  distribution*). The design description's ``flow`` entry chooses the tree.
* The layout tool's own clock tree options and the distribution's routing
  layers moved into a hook file in ``tools/``.
* The clock report of ``make final-checks`` adds the targets of a designed
  tree (tap spread, equal levels, macro leads, and insertion, clock buffers
  and clock network power against release 1.6's layout of the same
  configuration). It failed on the final revision's first designed
  attempt. Each clock tree stage reports hold at FF by class before its hold
  repair.
* CI runs the final revision's clock tree stage and the clock report.
* The README is short. The costs of earlier changes and the open items
  moved here.

Release run
~~~~~~~~~~~

On a clean clone of ``ed638c1`` beside the locked limits, one ``make signoff
SIGNOFF_FLAGS=--release`` with ``THREADS=8`` built the four configurations
to GDS and gave ``SIGNOFF PASS`` for ``utrera_cbd``, ``utrera_cbd_final``,
``utrera_cbd_final_1g2`` and ``utrera_cbd_final_1l`` in one pass, with the
ungated netlists, the port traces, the weight comparison, the pin orders,
spare lists and abstracts and the project's own checks passing, in 94
minutes. Every final DEF equals release 1.6's. ``signoff run --release``
then ran on each configuration with its own ``--out``, two at a time, and
each gave ``SIGNOFF PASS``; in those draws the final revision and the grade
left the equivalent mutant 19 unproved (run record *Release 1.7 sign-off*). The CI command passed its 26 steps in
1,876 s on 4 threads beside the release run, and in 1,431 s on 8 threads
alone on a clean clone of ``7a746f8``, both above the 20 minutes it aims
at.

Release 1.6
-----------

Release 1.6 of Utrera-CBD is commit ``ac5a273``, made on 24 December
2026. It gives the 1.2 GHz grade and the one-lane derivative the final
revision's macro clock gates: a clock gate on each SRAM macro and on the
gather buffer's capture register, and a new layout of each in its own
frozen outline, pins and pin order. Their ports, register map, ID and cycle
behavior are release 1.4's. The grade's power at TT on its workload run
falls from 126.0 to 97.9 mW against a target of 102.3 mW, and the
derivative's from 73.4 to 57.6 mW against 59.6 mW. The base revision stays
ungated, since it is defined by its proof against the RTL of the freeze, and
its netlist and layout, like the final revision's, are release 1.5's. The
gates are recorded in the run record *Release 1.6 macro clock gates*, and
the sign-off runs in *Release 1.6 sign-off*.

How it was signed off:

1. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
   ``ac5a273``, beside the locked limits, built the four configurations to
   GDS and gave ``SIGNOFF PASS`` for each at the release bars in that one
   pass, with the project's own checks, the ungated netlist checks, the three
   port traces, the weight comparison, the pin orders, the spare lists and
   the abstract comparisons passing.
2. ``signoff run --release`` then ran on each configuration with the same
   build, each with its own output folder.

What changed from 1.5
~~~~~~~~~~~~~~~~~~~~~

==========================  ===========================================================
Part                        Change
==========================  ===========================================================
RTL                         none; ``CBD_MACRO_GATES`` is now set for the grade and the
                            derivative too, whose netlists built with it at 0 are
                            release 1.4's byte for byte
Layout, grade               laid out anew in the base revision's frozen outline, pins
                            and pin order; its clock gates are kept off the DC cells,
                            whose setup failed the fill gate's enable; spares placed
                            again (736 cells, none used)
Layout, derivative          laid out anew in release 1.4's frozen outline, pins and pin
                            order, held against its floorplan built without the gates;
                            spares placed again (432 cells, none used)
Checks                      the derivative's port trace against release 1.4's
                            derivative RTL, in CI and in sign-off with a fault that
                            delays ``wt_last``; the grade's equivalence in CI;
                            ``make ungated-netlist``; a timing class for the macro gate
                            enables and hold by class at FF; the report of hold cells
                            on macro inputs in the final checks
Limits                      the grade's sign-off has a power goal of 102.3 mW, and the
                            derivative's a goal of 59.6 mW and a frozen table
Specification               the plan's section on the gates across the family, the
                            interface's note that their ports do not change, the
                            review's findings F1 and F2, the new figures in the
                            integration notes
Hand-off                    the grade's and the derivative's views, pictures and spare
                            lists
==========================  ===========================================================

The grade gives +11.4 ps of setup at SS, in a lane's add stage, +2.4 ps of
hold at FF and +388.7 ps of shift setup. It has 31,787 cells after
synthesis, 14.0% SLVT with none on registers, clock gates or clock buffers,
97.9 mW at TT and a static drop of 0.56% (VDD) and 0.54% (VSS). The
derivative gives +38.4 ps of setup, +6.1 ps of hold and +625.7 ps of shift
setup, with 18,787 cells, 6.0% SLVT, 57.6 mW and 0.47% and 0.38% of drop.
Their macro clock pins lead the registers by 37.2 to 52.5 ps (grade) and
45.6 to 51.5 ps (derivative) at SS, and one hold buffer sits on a macro input
in each, which the pin would not need on the extracted wires. The power
figures rest on the macro views' clock pin energy and the specification's
macro estimates, so they are estimates. In the release run the grade's draw
left the same equivalent comparison mutant as the final revision's, whose
proof did not finish, so both drew 29 of 30.

Release 1.5
-----------

Release 1.5 of Utrera-CBD is commit ``10a3679``, made on 24 December
2026. It recovers power in the final revision, the block that the tiles
carry: each SRAM macro and the gather buffer's capture register get a clock
gate, and the final revision is laid out anew in the base revision's
outline, pins and pin order. Its ports, register map, ID 0x43424403 and
cycle behavior are release 1.4's, and its power at TT on the workload run
falls from 105.1 to 81.8 mW against a target of 86.0 mW. The base revision,
the 1.2 GHz grade and the one-lane derivative, their netlists and their
layouts are those of release 1.4. The power recovery is recorded in the run
record *Release 1.5 power recovery*, and the sign-off runs in *Release 1.5
sign-off*.

How it was signed off:

1. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
   ``10a3679``, beside the locked limits, built the four
   configurations to GDS and gave ``SIGNOFF PASS`` for each at the release
   bars in that one pass, with the project's own checks, both port traces,
   the weight comparison, the pin orders, the spare lists and the abstract
   comparisons passing.
2. ``signoff run --release`` then ran on each configuration with the same
   build, each with its own output folder.

What changed from 1.4
~~~~~~~~~~~~~~~~~~~~~

==========================  ===========================================================
Part                        Change
==========================  ===========================================================
RTL                         a clock gate on each macro, in its wrapper, enabled with its
                            chip enable, and on the gather capture register, enabled
                            with the read stage's valid, under ``MACRO_GATES`` from the
                            macro ``CBD_MACRO_GATES``, set only for the final revision;
                            the other three configurations' netlists are byte-identical
                            to release 1.4's
Layout, final revision      laid out anew by the full flow in the base revision's
                            frozen outline, pins and pin order; no SLVT register, clock
                            gate or clock buffer; spares placed again (589 cells, none
                            used); the release 1.1 layout and the release 1.2 patch
                            leave the build
Layout scripts              an input port that setup repair leaves driving logic gets
                            its buffer back; the released layouts of the other three
                            rebuild to the same DEF
Checks                      the port trace of the final revision against release 1.4's
                            final RTL, in CI and in sign-off with a fault that delays
                            ``wt_last``; the floorplan check's SLVT item for the final
                            revision; the clock skew report lists each macro pin's lead
                            and edge; ``scripts/power_report.py`` for the power
                            breakdown
Limits                      the derivative's die area is a locked goal; the final
                            revision's sign-off has a power goal of 86.0 mW
Specification               the plan's section on the power recovery, the interface's
                            note that the final revision's ports do not change, the
                            review's findings P1 and P2, the new figures in the
                            integration notes
Hand-off                    the final revision's views and pictures
==========================  ===========================================================

The final revision gives +36.7 ps of setup at SS, in a lane's add stage,
+3.9 ps of hold at FF and +571.6 ps of shift setup. It has 30,340 cells after
synthesis, 52.27% utilization of the frozen core, 4.3% SLVT with none on
registers, clock gates or clock buffers, 81.8 mW at TT and a static drop of
0.55% (VDD) and 0.37% (VSS). Its macro clock pins lead the registers by 39.5
to 58.4 ps at SS, and two hold buffers sit on macro write enables. The power
figures rest on the macro views' clock pin energy and the specification's
macro estimates, so they are estimates.
In the release run one mutant of the final revision's draw survived beside
control mutant 96, an inverted bit of a comparison that cannot change its
result (testbench notes), so its draw caught 29 of 30.

Release 1.4
-----------

Release 1.4 of Utrera-CBD is commit ``917770a``, made on 24 December 2026.
It adds the final revision's one-lane derivative, ``final_1l``, for tiles
that take 8 weights per cycle: one decode lane, four gather macros, a
128-bit weight port, ID 0x43424413, 8,000 weights per 1,000 cycles and a
latency of 12 cycles at 1.0 GHz, in its own outline of 399.600 x 103.680 um
with the final revision's pin order by interface. The base and final
revisions and the 1.2 GHz grade, their netlists and their layouts are those
of release 1.3. The derivative's closure is recorded in the run record
*Release 1.4: one-lane derivative*, and the sign-off runs in *Release 1.4
sign-off*.

How it was signed off:

1. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
   ``917770a``, beside the locked limits, built the four configurations to
   GDS and gave ``SIGNOFF PASS`` for each at the release bars in that one
   pass, with the project's own checks, the port trace, the weight
   comparison, the pin orders, the spare lists and the abstract comparisons
   passing.
2. ``signoff run --release`` then ran on each configuration with the same
   build, each with its own output folder.

What changed from 1.3
~~~~~~~~~~~~~~~~~~~~~

==========================  ===========================================================
Part                        Change
==========================  ===========================================================
RTL                         ``LANES`` from the macro ``CBD_LANES`` (2 where undefined)
                            and the derivative's ID; the three released
                            configurations' netlists are byte-identical to release 1.3's
Constraints                 the reason of the 1 ns bound on the clock crossings, now
                            given for every mode and grade; no value changed
Layout scripts              areas from the scan-inserted netlist, macro and lane counts
                            from the layout, frozen outlines by lane count, spare
                            lattice by region length; the released layouts rebuild to
                            the same DEF
Layout, derivative          its own outline from the flow's formula, the input units
                            bound west of the macro row during global placement, its
                            own spare cluster (432 cells), no SLVT register, clock
                            gate or clock buffer
Checks                      the floorplan check holds each configuration's frozen die
                            and committed pin order; the weight comparison of the
                            derivative with the final revision; the reset bench and the
                            scan, skew and placed checks at the design's lane count
Testbench                   the lane count from ``CBD_LANES``; paced runs for the weight
                            comparison; the stale copy measure waits for the code beat
                            ahead; COPIES counted from the ports in the fill run; a copy
                            queue case at one lane. The two-lane runs keep their
                            stimulus and cycle counts
Specification               the plan's section on the derivative, the derivative in the
                            interface, the review's findings D1 to D3, the derivative in
                            the integration notes
Hand-off                    the derivative's views, pictures, ``doc/pin_order_1l.csv``
                            and ``doc/spares_1l.csv``
==========================  ===========================================================

The derivative gives +34.8 ps of setup at SS, in the lane's scale stage,
and +3.8 ps of hold at FF, on a scan input of the scale stage. It has 18,808
cells after synthesis, 51.40% utilization of its own floorplan, 6.0% SLVT
with none on registers, clock gates or clock buffers, 73.4 mW at TT and a
drop of 0.42% and 0.40%.

What is not in it
~~~~~~~~~~~~~~~~~

* The planned clock trunk to mid-strip: the derivative's tree is the tree
  builder's, like the others'.
* A use of the derivative's spares.
* A weight comparison on the unpaced bench runs, whose streams differ
  between lane counts.
* DRC on every window: the deck samples 88 of the derivative's 440 windows
  a run.
* Everything listed as not in release 1.3 below, which still holds.

Release 1.3
-----------

Release 1.3 of Utrera-CBD is commit ``687d941``, made on 24 December 2026.
It adds a 1.2 GHz grade of the final revision, ``final_1g2``, whose core
clock runs at 0.833 ns in functional mode. The grade keeps the final
revision's function, ports, pins, pin order, outline, register map, ID
0x43424403 and cycle behavior, and the port budgets of 450, 500 and 350 ps.
The base and final revisions, their netlists and their layouts are those of
release 1.2. The sign-off runs behind it are recorded in the run record
*Release 1.3 sign-off*, and the grade's closure in *Release 1.3 grade*.

How it was signed off:

1. ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit
   ``687d941``, beside the locked limits, built the base revision and the
   grade from their RTL to GDS and the final revision as the patch of the
   rebuilt release 1.1 layout. The three configurations gave ``SIGNOFF
   PASS`` at the release bars in that one pass, and the project's own
   checks, the port trace, the pin order, the spare lists and the abstract
   comparisons passed. The grade's figures in ``runs/signoff.csv`` come from
   its first whole run and held within sign-off's 2%, as did the others.
2. ``signoff run --release`` then ran on each configuration with the same
   build, each with its own output folder.

What changed from 1.2
~~~~~~~~~~~~~~~~~~~~~

==========================  ===========================================================
Part                        Change
==========================  ===========================================================
RTL                         under ``SPEED_1G2`` (macro ``CBD_SPEED_1G2``): a scale
                            register per datapath, and the sticky bit and zero
                            operands formed in the scale stage; the base and final
                            revisions' netlists are byte-identical to release 1.2's
Constraints                 the grade's functional mode at 833 ps, with the same port
                            budgets and uncertainty
Layout, grade               a new placement, clock tree and route in the common
                            outline: the input FIFO, unpacker and ring node in a
                            region west of the macro row, no SLVT register or clock
                            gate, SLVT spare clusters at x2 and x4
Checks                      the port trace against release 1.2's final RTL, the input
                            region and SLVT placement items of the floorplan check,
                            lane stage skew, setup by class of path at every stage;
                            scan tracing follows ``CKINVDC`` inverters
Testbench                   unchanged; it runs on the grade as it stands
Specification               the plan's section on the grade, the grade's clock and
                            budgets in the interface, the review's findings S1 to S5
                            of the grade, the grade in the integration notes
Hand-off                    the grade's views, pictures and ``doc/spares_1g2.csv``
==========================  ===========================================================

The grade gives +21.6 ps of setup at SS, on the code stream into
``code_ready_q``, and +1.8 ps of hold at FF, on ``fill_addr[3]`` into the
fill holding register. It has 31,660 cells after synthesis, 11.9% SLVT after
layout, 126.0 mW at TT and a drop of 0.72% and 0.68%.

What is not in it
~~~~~~~~~~~~~~~~~

* A hold margin beyond a few picoseconds: 1.8 ps at FF in the grade.
* A use of the grade's spares. Their mix follows the release 1.2 patch, and
  no fix has been built from them.
* A grade of the base revision, which the plan does not call for.
* DRC on every window: the deck samples 113 of the die's 564 windows a run.
* Everything listed as not in release 1.2 below, which still holds.

Release 1.2
-----------

Release 1.2 of Utrera-CBD is commit ``a7ba598``, made on 23 December 2026.
It changes the final revision only: a header with a bit of 31:30 or 63:59
set is malformed, so that a stream of a later format is flagged rather than
decoded wrongly, and the ID reads 0x43424403. The base revision, its netlist
and its layout are those of release 1.1. The sign-off runs behind it are
recorded in the run record *Release 1.2 sign-off*, and the patch in *Release
1.2 patch*.

How it was signed off:

1. ``make signoff SIGNOFF_FLAGS=--release`` on a clean
   checkout of commit ``a7ba598``, beside the locked limits, built the base
   revision from its RTL to GDS and the final revision as a patch of the
   release 1.1 layout, rebuilt from commit ``bd31ad4`` and checked against
   its recorded checksum. Both revisions gave ``SIGNOFF PASS`` at the release
   bars in that one pass, with no part run again, and the project's own
   checks, the pin order, the spare list and the abstract comparison passed.
   The figures of release 1.1 in ``runs/signoff.csv`` held within
   sign-off's 2%, so they were not renewed.
2. ``signoff run --release`` then ran on each configuration with the same
   build.

What changed from 1.1
~~~~~~~~~~~~~~~~~~~~~

==========================  ===========================================================
Part                        Change
==========================  ===========================================================
RTL                         the final revision screens a header with a reserved bit
                            set at the input, by clearing bit 0 of its tag; the final
                            ID is 0x43424403; the base revision's netlist is unchanged
Layout, final revision      ``flow/patch.tcl`` on the release 1.1 layout: six spare
                            cells and four new SLVT cells, 28 nets routed again, every
                            other cell and net as in release 1.1
Masks, final revision       every base layer at the four new cells, metal and via
                            masks M1 to M7 and V1 to V6 along the patch's nets; V7,
                            M8, V8 and M9 unchanged
Flow                        make rebuilds release 1.1's final layout from its commit
                            and checks its DEF checksum; both revisions' sign-off runs
                            go side by side
Testbench                   the model and the ``malformed`` run cover each reserved
                            bit in both revisions, the base revision's outlier beats
                            and the ID in both
Specification               the header table, malformed headers and the ID
Hand-off                    ``doc/spares.csv`` marks used spares, and
                            ``doc/spares_left.csv`` counts those left
==========================  ===========================================================

The final revision's setup slack at SS fell from +25.2 to +21.9 ps, on the
patched path from the code stream to ``code_ready_q``. Hold at FF stayed at
+3.7 ps, utilization at 53.63%, power at 105.1 mW and the drop at 0.52% and
0.51%. The wire grew by 428 um, 0.09% (run record *Release 1.2 patch*).

What is not in it
~~~~~~~~~~~~~~~~~

* A metal-only change. The accept side's check missed its setup time by 234
  to 302 ps when built from spares alone, so four new cells carry it.
* SRAM layouts, as before, and every figure that involves the SRAMs is an
  estimate.
* A hold margin beyond a few picoseconds: 4.3 ps (base) and 3.7 ps (final) at FF.
* DRC on every window. The deck checked 24 of the 32 windows that hold
  the patch, over eleven seeds, all clean. Eight, most of them over the page
  library's macros, were drawn by no seed (run record *Release 1.2
  sign-off*).
* Runs of their own for the reserved-bit cases, which sit in the
  ``malformed`` run because sign-off allows twelve runs, and tests of the
  cases that the testbench notes still list as untested, and of the
  surviving control mutant 96 (both revisions). Mutant 18 of the final
  draw, a change that cannot alter the result, was proved equivalent in the
  release run, but its proof does not finish in every run.
* The plan's mid-strip clock trunk, and a Liberty model of scan shift mode,
  as before.

Release 1.1
-----------

Release 1.1 of Utrera-CBD is commit ``bd31ad4``, made on 23 December 2026.
It adds spare cells to both revisions, so that a late logic fix can be made
in metal alone, and closes most of the verification gaps that release 1.0
listed. The RTL is that of release 1.0. The sign-off runs behind it are
recorded in the run record *Release 1.1 sign-off*.

How it was signed off:

1. ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
   ``7d78381``, beside the locked limits, built both revisions from the RTL
   to GDS with their spares, the ECO stage, the views and the pictures. Both
   gave ``SIGNOFF PASS`` in that one pass, with no part run again, and the
   project's own checks, the pin order, the spare list and the abstract
   comparison passed.
2. The recorded figures were committed (``runs/signoff.csv``), which gives
   the release commit, and ``signoff run --release`` passed on each
   configuration on that commit with the same build.

What changed from 1.0
~~~~~~~~~~~~~~~~~~~~~

==========================  ===========================================================
Part                        Change
==========================  ===========================================================
Flow                        a spare cell step after global placement: 29 clusters of 19
                            cells in the base revision and 31 in the final revision
                            (551 and 589 cells), every point of the standard-cell area
                            within 55 um of a whole cluster
Checks                      the floorplan check counts spares by cluster, type and
                            region, checks their ties, outputs, clocks and reach, and
                            names the spare flops off the scan chains; a planted spare
                            of the wrong type is a sign-off fault in both revisions
Hand-off                    ``doc/spares.csv``, every spare cell of both final layouts,
                            from ``make spare-list`` (run by ``make signoff``)
Testbench                   a fill that makes a looked-ahead copy stale, an old valid
                            header after a core reset, both resets at each beat of an
                            outlier block, ``code_tready`` against its rule and STATUS
                            busy against the bench's own history; mutant 110 is now
                            caught
Specification               when ``code_tready`` is high, when busy is 1, that a queued
                            copy is stale from the fill's transfer, the code register
                            and the 11 pair credits, and that latency is defined for
                            code beats only
Documents                   the spare cell plan, how an ECO picks spares, the records
                            of the spares' cost and of further DRC seeds
==========================  ===========================================================

The spares cost 0.11 (base) and 0.15 (final) points of utilization in the
final layouts. Setup slack at SS fell from +30.3 to +29.3 ps in the base
revision and from +59.5 to +25.2 ps in the final one, and hold at FF rose
from +3.6 to +4.3 ps and from +3.2 to +3.7 ps (run record *Spare cells: what
they cost*).

What is not in it
~~~~~~~~~~~~~~~~~

* SRAM layouts, as in release 1.0, and every figure that involves the SRAMs
  is an estimate.
* A hold margin beyond a few picoseconds: 4.3 ps (base) and 3.7 ps (final)
  at FF.
* A metal-only fix made with the spares. The steps in *Utrera-CBD
  integration notes* have not been run on a real change.
* DRC on every window. Sign-off's deck samples 113 of the die's 564 windows
  a run. With further seeds it checked 259 windows of the base revision and
  242 of the final revision, all clean (run record *DRC windows of further
  seeds*).
* Tests of the cases that the testbench notes still list as untested, and
  of the surviving mutants 96 (both revisions) and 18 (final), which are
  explained there.
* The plan's mid-strip clock trunk, and a Liberty model of scan shift mode,
  as in release 1.0.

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
