# Utrera-CBD

Utrera-CBD is the codebook weight decoder of one matrix tile of an LLM
inference accelerator. It takes a compressed weight stream (8-bit fine codes,
a coarse page per group and a BF16 scale per 64-weight block) and returns 16
BF16 weights per cycle at 1.0 GHz, each the scaled sum of two codebook values
rounded once. The block is one flat level in ASAP7, with four page library
SRAMs, eight gather SRAMs, two decode lanes and a register ring node on its
own 100 MHz clock. It comes in two revisions with one outline and pin set:
the base revision, and the final revision, which also replaces up to four
weights per block with explicit BF16 outliers carried in the stream.

![Final layout of the final revision: the macro row along the north edge, logic in the band and at the east end](doc/images/final/final.png)

The die is 469.6 x 118.8 um. From the west: the input region, the page library
(four 256x256 SRAMs in two facing pairs), the gather buffer (eight 256x128
SRAMs in four facing pairs) and the lanes with the output register at the east
edge.

## Status

Release 1.2 is commit `a7ba598` (see *Utrera-CBD release notes*). In the
final revision a header with a reserved bit (31:30 or 63:59) set is
malformed, and the ID reads 0x43424403. The change is a patch on the release
1.1 final layout, with six spare cells and four new cells; it is not
metal-only (run record *Release 1.2 patch*). The base revision is that of
release 1.1. Both revisions are signed off. On a clean checkout of commit
`a7ba598` beside the locked limits, one `make signoff SIGNOFF_FLAGS=--release`
built the base revision to GDS and the final revision's patch of the rebuilt
release 1.1 layout, and gave `SIGNOFF PASS` for each in one pass at the
release bars, with lock, goals, faults, frozen and record included; the
project's own checks passed on both final layouts. `signoff run --release`
then ran on each configuration. Nothing is on the pending list (run record
*Release 1.2 sign-off*).

Figures below come from the release 1.2 run; setup at SS and hold at FF
with 5% OCV, power and drop at TT on the workload run. The base revision's
repeat release 1.1's, since its netlist and layout are the same.

| Target | Limit | Base revision | Final revision | Source |
|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz, 30 ps uncertainty | +29.3 ps | +21.9 ps | sign-off `slack` |
| Hold at FF | 0 ps or more, 10 ps uncertainty | +4.3 ps | +3.7 ps | sign-off `slack` |
| Shift mode, setup at SS | 100 MHz | +381.1 ps | +483.3 ps | sign-off `slack` |
| Port budgets (code 450, fill 500, weights 350, ring 4,000 ps) | in the constraints | met | met | sign-off `sdc`, `constrained` |
| Port registers from the mean clock arrival at SS | 30 ps (plan), 50 ps (sign-off) | 15.6 ps | 15.0 ps | `make final-checks`, sign-off `clocks` |
| Throughput | 16,000 weights per 1,000 cycles | 16,000 | 16,000, outliers in every block | bench `workload` |
| Latency, code beat to weights | 12 cycles | 10 | 11 | bench `workload` |
| Outline | about 4:1 (3.6 to 4.4), 55,780 to 55,795 um2 | 3.95, 55,787 um2 | same die | sign-off `goals`, `frozen` |
| Utilization in the outline | 51% sets it (base), final must fit | 51.40% | 52.27% | floorplan check, scan netlist before spares |
| Spare cells | about 2% of the cells (plan) | 551 in 29 clusters | 589 in 31 clusters, 6 used | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | met | met | sign-off `routing`, floorplan check |
| SLVT share | 35% of cells at most | 4.5% | 5.5% | floorplan check, final layout |
| Static IR drop, per rail | 3% | 0.57% VDD, 0.45% VSS | 0.52% VDD, 0.51% VSS | sign-off `ir` |
| Cells after synthesis | 48,000 / 52,000 planned | 27,745 | 30,337 (the layout keeps release 1.1's 30,529 and adds 4) | sign-off `size`, `frozen` |
| Coverage, lines and branches | 90% | 99.3%, 98.8% | 99.4%, 98.9% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30, 19 | 30, 19 | sign-off `mutants` |
| Power at TT | none | 103.6 mW | 105.1 mW | sign-off `power` |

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
the patched path from the code stream to `code_ready_q` is now the worst.
Hold, power and drop did not move. The three attempts with spares alone
missed that path by 234 to 302 ps.

Open items and weaknesses:

* Hold slack at FF is thin in both revisions (4.3 and 3.7 ps).
* Surviving mutants have their reasons in the testbench notes (*Testbench*,
  in `tb/`): one control mutant in the page sequencer in both revisions,
  and in the final revision's draw one inverted bit of a comparison that
  cannot change the result, which the release 1.2 run proved equivalent
  but whose proof does not finish in every run. Neither draw places a mutant in
  the reserved-bit screen, which was seen to fail only on three scratch
  changes.
* Untested cases are listed in the testbench notes: `code_tready` is not
  compared while results wait in the output buffer after a stall or after a
  reset, a pair held back for no reason would pass as a copy wait, and the
  fall of STATUS busy at the end of a copy is not seen at the ports.
* The sign-off command allows twelve testbench runs, so the reserved-bit
  cases and the base revision's outlier beats run inside the `malformed`
  run rather than as runs of their own.
* In the simulator the final revision's `fill` run fails on one wait
  measure, on release 1.1's RTL as well, because its stimulus differs there;
  it passes in Verilator, which sign-off uses (testbench notes, *Simulator
  difference*).
* The sign-off DRC deck samples 113 of the die's 564 windows in a run.
  With further seeds it checked 259 windows of the base layout (release
  1.1's seeds) and 300 of the patched final one, all clean. Eight of the 32
  windows that hold the final revision's patch, most over the page
  library's macros, were drawn by no seed and stay unchecked by the deck
  (run record *Release 1.2 sign-off*).
* Release 1.2's change is not metal-only: the accept side's reserved-bit
  check missed its setup time by over 200 ps when built from spares, so four
  new cells carry it, and all base layers change at their sites (run record
  *Release 1.2 patch*). A new placement of the final revision would have met
  timing with more margin but was not signed off.
* Release 1.1's final layout is rebuilt from its commit and checked against
  a DEF checksum taken from that rebuild, since the release 1.1 run kept no
  DEF.
* The clock tree is the tree builder's balanced tree, not the plan's
  mid-strip trunk with hand-placed taps; port registers still lie within
  15.6 ps of the mean.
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
the placement checks on the rebuilt release 1.1 layout and the patch of that
layout, whose rebuild must match its recorded checksum. `.ci/run` installs
what is missing and runs `make ci`.

`REVISION=base` (the default) or `REVISION=final` selects the revision of
every target below; each has its own build folder, `build/base/` or
`build/final/`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | one stage each, each saving its database under `build/REVISION/flow/`; in the final revision the stages up to `eco` come from release 1.1 (`make release-1-1`) |
| `make REVISION=final patch` | the release 1.2 patch of the release 1.1 final layout, `build/final/flow/8_patch.*` |
| `make layout` | the revision's final layout: `eco` (base) or `patch` (final) |
| `make views` | hand-off views in `build/REVISION/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make pictures` | layout pictures, `doc/images/` (base) and `doc/images/final/` |
| `make pin-order`, `make compare-lef` | `doc/pin_order.csv` from both final layouts, and the check that both abstracts have one size and pin set |
| `make spare-list` | `doc/spares.csv`, every spare cell of both final layouts and whether a change used it, and `doc/spares_left.csv`, the counts left |
| `make equiv-frozen` | the base build against the RTL as frozen |
| `make signoff` | both revisions from a clean checkout to GDS with the ECO stage or the patch, the sign-off command (both revisions side by side) and the project's own checks, then the two comparisons; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make lanes` | trial synthesis at one and two lanes |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder. Each stage runs on `THREADS` threads (8 by default).
A full `make signoff` took 38 minutes on 8 threads in the release 1.2 run, with both sign-off runs side by side.

Tools needed: the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
and steps in the tool notes in `tools/`. OpenROAD draws the pictures, KLayout merges
the GDS, and Verilator runs the testbench inside sign-off. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file; `OUTLIERS` on the top selects the revision |
| `tb/` | the reference model, the self-checking testbench and the project's own memory and clock-gate models |
| `tests/` | unit tests, the four-state reset bench, the scan shift bench and the planted faults |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks and record scripts |
| `tools/` | tool command lines, synthesis script and tool notes |
| `signoff/` | a sign-off configuration per revision and the locked limits |
| `designs/` | the final revision's design description (the base's is `design.json`) |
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
* *Utrera-CBD release notes*: what releases 1.0, 1.1 and 1.2 hold and what
  they do not.

## Integration in short

* Pins sit on the west edge (ring in, code stream, clocks and test, page
  fill) and the east edge (ring out, weights, scan out), in the order of
  `doc/pin_order.csv`, the same for both revisions. The north and south
  edges carry none.
* The supply pins are the M9 straps. Signals use M1 to M7.
* After a core reset the code stream must restart at the first header of a
  layer, and pages whose fill was in progress must be loaded again.
* A final-format stream must go only to the final revision, with header
  bits 31:30 and 63:59 at 0; the ID register reads 0x43424401 (base) or
  0x43424403 (final, release 1.2).
* The block's own static drop (0.57% at most in release 1.1) comes on top of
  the tile grid's share of the 3%.
* A late logic fix takes spare cells from `doc/spares.csv`, marked free or
  used (see *Utrera-CBD integration notes*).
