# Utrera-CBD

Utrera-CBD is the codebook weight decoder of one matrix tile of an LLM
inference accelerator. It takes a compressed weight stream (8-bit fine codes,
a coarse page per group and a BF16 scale per 64-weight block) and returns 16
BF16 weights per cycle at 1.0 GHz, each the scaled sum of two codebook values
rounded once. The block is one flat level in ASAP7, with four page library
SRAMs, eight gather SRAMs, two decode lanes and a register ring node on its
own 100 MHz clock. It comes in two revisions with one outline and pin set:
the base revision, and the final revision, which also replaces up to four
weights per block with explicit BF16 outliers carried in the stream. The
final revision also comes in a 1.2 GHz speed grade with the same ports, pins
and cycle behavior, and as a one-lane derivative of 8 weights per cycle, with
four gather SRAMs, a 128-bit weight port and an outline of its own. Since
release 1.5 the final revision gates each SRAM's clock with its chip enable,
which takes its power on the workload run from 105.1 to 81.8 mW, and since
release 1.6 the grade (126.0 to 97.9 mW) and the derivative (73.4 to
57.6 mW) do too.

![Final layout of the final revision: the macro row along the north edge, logic in the band and at the east end](doc/images/final/final.png)

The die is 469.6 x 118.8 um. From the west: the input region, the page library
(four 256x256 SRAMs in two facing pairs), the gather buffer (eight 256x128
SRAMs in four facing pairs) and the lanes with the output register at the east
edge.

## Status

Release 1.6 is commit `ac5a273` (see *Utrera-CBD release notes*). It gives
the 1.2 GHz grade and the one-lane derivative the final revision's clock
gate on each SRAM macro and on the gather buffer's capture register, and
lays each out anew in its own frozen outline, pins and pin order, with the
ports, register map, ID and cycle behavior of release 1.4: every port
equals release 1.4's RTL of the same configuration (release 1.2's for the
grade) at every edge of the twelve bench runs. At TT on its workload run
the grade draws 97.9 mW against its target of 102.3 mW and the derivative
57.6 mW against 59.6 mW (run record *Release 1.6 macro clock gates*). The
base revision stays ungated and the final revision is release 1.5's, both
with netlists and layouts byte-identical. All four are signed off: on a
clean checkout of `ac5a273` beside the locked limits, one
`make signoff SIGNOFF_FLAGS=--release` built the four layouts to GDS and
gave `SIGNOFF PASS` for each in one pass, with the project's own checks
passing, and `signoff run --release` then ran on each configuration (run
record *Release 1.6 sign-off*). Nothing is on the pending list.

Figures below come from the release 1.6 run; setup at SS and hold at FF
with 5% OCV, power and drop at TT on the workload run. The base and final
revisions repeat release 1.5's, since their netlists and layouts are the
same.

| Target | Limit | Base revision | Final revision | Final, 1.2 GHz grade | One-lane derivative | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz (grade 1.2 GHz), 30 ps uncertainty | +29.3 ps | +36.7 ps | +11.4 ps | +38.4 ps | sign-off `slack` |
| Hold at FF | 0 ps or more, 10 ps uncertainty | +4.3 ps | +3.9 ps | +2.4 ps | +6.1 ps | sign-off `slack` |
| Shift mode, setup at SS | 100 MHz | +381.1 ps | +571.6 ps | +388.7 ps | +625.7 ps | sign-off `slack` |
| Port budgets (code 450, fill 500, weights 350, ring 4,000 ps) | in the constraints | met | met | met, same ps | met | sign-off `sdc`, `constrained` |
| Port registers from the mean clock arrival at SS | 30 ps (plan), 50 ps (sign-off, 41.65 ps at 1.2 GHz) | 15.6 ps | 12.4 ps | 8.5 ps | 13.3 ps | `make final-checks`, sign-off `clocks` |
| Lane stage skew, capture against launch at SS | none (plan: gated branches at equal depth) | 4.1 ps at most | 6.5 ps at most | 5.2 ps at most | 3.3 ps at most | `make final-checks` |
| Throughput | 16,000 weights per 1,000 cycles (derivative 8,000) | 16,000 | 16,000, outliers in every block | 16,000 | 8,000, outliers in every block | bench `workload` |
| Latency, code beat to weights | 12 cycles | 10 | 11 | 11 | 12 | bench `workload` |
| Same ports at every edge as release 1.4's final RTL | final only | | 183,524 edges, 12 runs | | | `make port-trace` |
| Same ports at every edge as release 1.2's final RTL | grade only | | | 183,524 edges, 12 runs | | `make port-trace` |
| Same ports at every edge as release 1.4's derivative RTL | derivative only | | | | 202,728 edges, 12 runs | `make port-trace` |
| Same weights in the same order as the final revision | derivative only | | | | 902,784 weights, 12 paced runs | `make weight-trace` |
| Outline | about 4:1 (3.6 to 4.4), 55,780 to 55,795 um2 (derivative 41,424 to 41,437 um2) | 3.95, 55,787 um2 | same die, pins and pin order | same die, pins and pin order | its own, 399.6 x 103.68 um, 3.85, 41,430.5 um2 | sign-off `goals`, `frozen`, floorplan check |
| Utilization in the outline | 51% sets it (base and derivative), the others must fit | 51.40% | 52.27% | 52.68% | 51.40% | floorplan check, placement |
| Spare cells | about 2% of the cells (plan) | 551 in 29 clusters | 589 in 31 clusters | 736 in 32 clusters, SLVT | 432 in 27 clusters | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | met | met | met | met | sign-off `routing`, floorplan check |
| SLVT share | 35% of cells at most | 4.5% | 4.3%, none on registers or clocks | 14.0%, none on registers or clocks | 6.0%, none on registers or clocks | floorplan check, final layout |
| Static IR drop, per rail | 3% | 0.57% VDD, 0.45% VSS | 0.55% VDD, 0.37% VSS | 0.56% VDD, 0.54% VSS | 0.47% VDD, 0.38% VSS | sign-off `ir` |
| Cells after synthesis | 48,000 / 52,000 planned (derivative: 37,000 at most) | 27,745 | 30,340 | 31,787 | 18,787 | sign-off `size`, `frozen` |
| Coverage, lines and branches | 90% | 99.3%, 98.9% | 99.4%, 99.0% | 99.4%, 99.0% | 99.4%, 99.3% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30, 19 | 29, 19 | 29, 19 | 30, 19 | sign-off `mutants` |
| Power at TT | 86.0 mW (final revision), 102.3 mW (grade), 59.6 mW (derivative) | 103.6 mW | 81.8 mW | 97.9 mW | 57.6 mW | sign-off `power` |
| Hold cells on macro inputs | none (plan) | 0 | 4 on 2 pins | 1 | 1 | `make final-checks` |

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
the patched path from the code stream to `code_ready_q` became the worst.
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
cells, whose setup failed the fill gate's enable from `fill_valid` by 14 ps,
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

Open items and weaknesses:

* Hold slack at FF is thin in all four (4.3, 3.9, 2.4 and 6.1 ps), in the
  grade on an input port straight into the fill holding register.
* The grade's setup slack at SS fell from +21.6 to +11.4 ps with its new
  layout, on the lanes' scale and add stages.
* Hold repair cells sit on macro inputs where the plan expected none: four
  on the write enables of two gather macros in the final revision, which
  need them (-6.9 and -13.2 ps without), and one each in the grade and the
  derivative, which would pass without theirs. The macro's 50 ps hold from
  its typical-only view does not shrink at FF, while the lead does, and the
  derates on the branches take most of what is left.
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
  bench runs paced (`+paced`), which gives both lane counts the same stream.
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
  in `tb/`): one control mutant in the page sequencer in both revisions,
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
* Untested cases are listed in the testbench notes: `code_tready` is not
  compared while results wait in the output buffer after a stall or after a
  reset, a pair held back for no reason would pass as a copy wait, and the
  fall of STATUS busy at the end of a copy is not seen at the ports.
* The sign-off command allows twelve testbench runs, so the reserved-bit
  cases and the base revision's outlier beats run inside the `malformed`
  run rather than as runs of their own.
* The sign-off DRC deck samples 113 of the die's 564 windows in a run (88 of
  the derivative's 440).
  With further seeds it checked 259 windows of the base layout (release
  1.1's seeds), all clean.
* The clock tree is the tree builder's balanced tree, not the plan's
  mid-strip trunk with hand-placed taps. Its root sits about 70 to 80 um
  from the west edge and feeds one buffer near mid-strip, and port registers
  lie within 15.6 ps of the mean (12.4 ps in the final revision, 7.9 ps in
  the grade, 8.5 ps in the derivative). A root at mid-strip was tried in
  release 1.5 and left the gated branches unbalanced (332 ps between
  registers), so it was not kept.
* SRAM timing and power rest on typical-only views, so they are estimates.

## Running it

The test command that CI runs is

    make ci

It checks the base revision fully: the sign-off command on the sources
(`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through global
placement with its checks of unconstrained endpoints, unmatched
constraints, illegal macros and open supply pins, the equivalence of the
placed netlist with the RTL and of the synthesized netlist with the RTL as
frozen at commit `8503d3b`, the sign-off command's early checks on the
placed DEF, the floorplan and scan check, the four-state reset check and the
scan shift. The final revision gets the sign-off command on its sources,
the flow through placement with its checks, the equivalence of its placed
netlist with the RTL, the floorplan check and the port trace against
release 1.4's final RTL. The 1.2 GHz grade gets the same, with the port
trace against release 1.2's final RTL. The one-lane derivative gets the
sign-off command on its sources, the flow through placement with its
checks, the sign-off command's early checks, the equivalence of its placed
netlist with the RTL, the floorplan check, the port trace against release
1.4's derivative RTL and the weight comparison with the final revision. `.ci/run` installs
what is missing and runs `make ci`.

`REVISION=base` (the default), `REVISION=final`, `REVISION=final_1g2` or
`REVISION=final_1l` selects the revision of every target below; each has its
own build folder, `build/base/`, `build/final/`, `build/final_1g2/` or
`build/final_1l/`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | one stage each, each saving its database under `build/REVISION/flow/` |
| `make layout` | the revision's final layout, the `eco` stage |
| `make port-trace` | every port at every clock edge of the twelve bench runs, compared: the grade's RTL against release 1.2's final RTL (commit `a7ba598`), and the final revision's and the derivative's against release 1.4's (commit `917770a`) |
| `make ungated-netlist` | the grade's and the derivative's netlists built with `CBD_MACRO_GATES=0`, which must equal release 1.4's |
| `make weight-trace` | every weight and `wt_last` of the derivative and of the final revision, in order, over the twelve bench runs paced so that both get the same stream |
| `make views` | hand-off views in `build/REVISION/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make pictures` | layout pictures, `doc/images/` (base), `doc/images/final/`, `doc/images/final_1g2/` and `doc/images/final_1l/` |
| `make pin-order`, `make compare-lef` | `doc/pin_order.csv` from the three final layouts in the base outline, and `doc/pin_order_1l.csv` from the derivative's after comparing it with the base revision's order by interface; the check that every abstract in the base outline has the base revision's size and pin set |
| `make spare-list` | `doc/spares.csv`, every spare cell of the two 1.0 GHz final layouts and whether a change used it, `doc/spares_left.csv`, the counts left, and the grade's and the derivative's lists `doc/spares_1g2.csv` and `doc/spares_1l.csv` |
| `make equiv-frozen` | the base build against the RTL as frozen |
| `make signoff` | the four configurations from a clean checkout to GDS with the ECO stage, the sign-off command (two runs at a time) and the project's own checks, then the comparisons; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make lanes` | trial synthesis at one and two lanes |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder. Each stage runs on `THREADS` threads (8 by default).
A full `make signoff` of the four configurations took 77 minutes on 8
threads in the release 1.6 run, with two sign-off runs at a time and the CI
command and a third sign-off run on the machine for part of it. The CI
command took 1,536 s on 4 threads beside it, above the 20 minutes it aims
at.

Tools needed: the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
and steps in the tool notes in `tools/`. OpenROAD draws the pictures, KLayout merges
the GDS, and Verilator runs the testbench inside sign-off. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `OUTLIERS` on the top selects the revision, `SPEED_1G2` the grade and `LANES` the lane count |
| `tb/` | the reference model, the self-checking testbench and the project's own memory and clock-gate models |
| `tests/` | unit tests, the four-state reset bench, the scan shift bench, the port trace and the planted faults |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and record scripts |
| `tools/` | tool command lines, synthesis script and tool notes |
| `signoff/` | a sign-off configuration per revision and the locked limits |
| `designs/` | the design descriptions of the final revision, the grade and the derivative (the base's is `design.json`) |
| `doc/` | specification, plan, design review, integration notes, release notes, pictures and pin order |
| `runs/` | the run table, a record of each run that decided something, and `runs/signoff.csv` |

## Documents

* *Utrera-CBD interface*: ports, stream format with outliers, arithmetic,
  page sequencing, register ring and resets, enough to verify the block
  from.
* *Utrera-CBD plan*: how the block is built, with its floorplan, clocking,
  budgets, derived sizes and the final revision's side path.
* *Design review*: the findings on the plan and the tests and runs that
  cover them.
* *Utrera-CBD integration notes*: what the tile needs, by revision.
* *Utrera-CBD release notes*: what releases 1.0 to 1.4 hold and what they
  do not.

## Integration in short

* Pins sit on the west edge (ring in, code stream, clocks and test, page
  fill) and the east edge (ring out, weights, scan out), in the order of
  `doc/pin_order.csv`, the same for every revision and the grade. The north and south
  edges carry none. The one-lane derivative is a block of its own,
  399.6 x 103.68 um, with the same order by interface and its pins in
  `doc/pin_order_1l.csv`.
* The supply pins are the M9 straps. Signals use M1 to M7.
* After a core reset the code stream must restart at the first header of a
  layer, and pages whose fill was in progress must be loaded again.
* A final-format stream must go only to the final revision, with header
  bits 31:30 and 63:59 at 0; the ID register reads 0x43424401 (base),
  0x43424403 (final, release 1.2, and its 1.2 GHz grade) or 0x43424413 (the
  one-lane derivative).
* The 1.2 GHz grade keeps the port budgets in picoseconds, so the tile's own
  paths keep 450, 500 and 350 ps at 0.833 ns.
* The block's own static drop (0.57% at most at 1.0 GHz, 0.72% in the
  grade) comes on top of
  the tile grid's share of the 3%.
* A late logic fix takes spare cells from `doc/spares.csv`, marked free or
  used (see *Utrera-CBD integration notes*).
