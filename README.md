# Utrera-CBD

Utrera-CBD is the codebook weight decoder of one matrix tile of an LLM
inference accelerator. It takes a compressed weight stream (8-bit fine codes,
a coarse page per group and a BF16 scale per 64-weight block) and returns 16
BF16 weights per cycle at 1.0 GHz, each the scaled sum of two codebook values
rounded once. The block is one flat level in ASAP7, with four page library
SRAMs, eight gather SRAMs, two decode lanes and a register ring node on its
own 100 MHz clock. It comes as a base revision and a final revision, which
also replaces up to four weights per block with BF16 outliers carried in the
stream, in one outline and pin set. The final revision also comes as a
1.2 GHz speed grade with the same ports and pins, and as a one-lane
derivative of 8 weights per cycle in an outline of its own.

![Final layout of the final revision: the macro row along the north edge, logic in the band and at the east end](doc/images/final/final.png)

The die is 469.6 x 118.8 um. From the west: the input region, the page
library, the gather buffer and the lanes with the output register at the
east edge.

## Status

Release 1.7 is commit `ed638c1`. All four configurations are signed off
with `SIGNOFF PASS` in one `make signoff` from a clean checkout, and nothing
is on the pending list (run record *Release 1.7 sign-off*). Their layouts
are release 1.6's, byte for byte.

Release 1.7 adds a designed clock distribution to the flow, a trunk and a
balanced tree to eight taps in the band. It missed its insertion target in
every attempt, so every configuration keeps the tree builder's tree (run
record *Release 1.7 clock distribution*). That target, the balance on
extracted wires and the open items and weaknesses listed in *Utrera-CBD
release notes* remain open.

Figures from the release 1.7 run: setup at SS and hold at FF with 5% OCV,
power and drop at TT on the workload run. SRAM timing and power rest on
typical-only views with a 10% derate, so they are estimates.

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
| Mutants | 26 of 30, 14 of 20 in control | 30, 19 | 30, 19 | 30, 19 | 30, 19 | sign-off `mutants` |
| Power at TT | 86.0 mW (final revision), 102.3 mW (grade), 59.6 mW (derivative) | 103.6 mW | 81.8 mW | 97.9 mW | 57.6 mW | sign-off `power` |
| Hold cells on macro inputs | none (plan) | 0 | 4 on 2 pins | 1 | 1 | `make final-checks` |
| Clock tree, insertion at SS | designed distribution below release 1.6's (plan) | 335.6 ps, builder's tree | 360.7 ps, builder's tree | 351.5 ps, builder's tree | 318.6 ps, builder's tree | `make final-checks` |

## Running it

The test command that CI runs is

    make ci

It runs the sign-off command on the sources of every configuration, the
flow through placement with its checks of constraints, macros and supplies,
the equivalence of each placed netlist with its RTL (and of the base
revision with the RTL as frozen), the early sign-off checks, the floorplan,
four-state and scan shift checks, the port traces against the released RTL,
the derivative's weight comparison, and the final revision's clock tree
stage with the clock report. `.ci/run` installs what is missing and runs
`make ci`.

`REVISION=base` (the default), `final`, `final_1g2` or `final_1l` selects
the configuration, each with its own folder under `build/`, which may be a
link to a cache folder.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | one stage each, its database under `build/REVISION/flow/`; a stage is redone when its inputs' content changes |
| `make layout`, `make views`, `make pictures` | the final layout, the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes) and the layout pictures |
| `make final-checks` | the project's checks of a signed-off layout: floorplan, four-state, scan shift, clock report and hold cells on macro inputs |
| `make port-trace`, `make weight-trace`, `make ungated-netlist` | the cycle behavior against released RTL, and the netlists without the macro clock gates |
| `make signoff` | all four configurations from a clean checkout to GDS with the sign-off command and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |

Tools needed: the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
and steps in the tool notes in `tools/`. OpenROAD draws the pictures, KLayout
merges the GDS and Verilator runs the testbench inside sign-off. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Folder |
|---|---|
| *Utrera-CBD interface*, the specification of ports, stream, arithmetic, paging, registers and resets | `doc/` |
| *Utrera-CBD plan*, floorplan, clocking, budgets and each configuration | `doc/` |
| *Design review*, findings on the plan and the runs that cover them | `doc/` |
| *Utrera-CBD integration notes*, what the tile needs, with the pin order and spare cell lists | `doc/` |
| *Utrera-CBD release notes*, each release, what each change cost, open items and weaknesses | `doc/` |
| The run table and a record of each run that decided something | `runs/` |
| *Testbench*, the testbench notes | `tb/` |
