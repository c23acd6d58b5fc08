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

Release 1.8 is commit `c63d0b2`. All four configurations are signed
off with `SIGNOFF PASS` in one `make signoff` from a clean checkout, and
nothing is on the pending list (run record *Release 1.8 page sequencing
repair and sign-off*).

Release 1.8 repairs three faults of the page sequencer, in which a fill
after a layer could wait for ever and a group could start on the wrong copy
of its page. It times the reset bounds through the reset synchronizers to
the handshake outputs, and keeps the layout tool's own commands in `tools/`.
Every configuration is laid out anew in its frozen outline, pins and pin
order. The open items and weaknesses are listed in *Utrera-CBD release
notes*.

Figures from the release 1.8 run: setup at SS and hold at FF with 5% OCV,
power and drop at TT on the workload run. SRAM timing and power rest on
typical-only views with a 10% derate, so they are estimates.

| Target | Limit | Base revision | Final revision | Final, 1.2 GHz grade | One-lane derivative | Source |
|---|---|---|---|---|---|---|
| Core clock, setup at SS | 1.0 GHz (grade 1.2 GHz), 30 ps uncertainty | +39.4 ps | +36.2 ps | +20.6 ps | +38.3 ps | sign-off `slack` |
| Hold at FF | 0 ps or more, 10 ps uncertainty | +2.0 ps | +4.0 ps | +3.8 ps | +0.8 ps | sign-off `slack` |
| Shift mode, setup at SS | 100 MHz | +463.3 ps | +458.0 ps | +361.6 ps | +488.8 ps | sign-off `slack` |
| Reset pin to handshake outputs, func at SS | `rst_n` one core period, `ring_rst_n` 5,000 ps, output budget included | +147.8 ps | +166.1 ps | +77.6 ps | +156.2 ps | sign-off `slack` |
| Port budgets (code 450, fill 500, weights 350, ring 4,000 ps) | in the constraints | met | met | met, same ps | met | sign-off `sdc`, `constrained` |
| Port registers from the mean clock arrival at SS | 30 ps (plan), 50 ps (sign-off, 41.65 ps at 1.2 GHz) | 9.9 ps | 14.1 ps | 6.7 ps | 16.2 ps | `make final-checks`, sign-off `clocks` |
| Lane stage skew, capture against launch at SS | none (plan: gated branches at equal depth) | 3.5 ps at most | 6.0 ps at most | 6.5 ps at most | 4.1 ps at most | `make final-checks` |
| Throughput | 16,000 weights per 1,000 cycles (derivative 8,000) | 16,000 | 16,000, outliers in every block | 16,000 | 8,000, outliers in every block | bench `workload` |
| Latency, code beat to weights | 12 cycles | 10 | 11 | 11 | 12 | bench `workload` |
| Same ports at every edge as release 1.4's final RTL with the RTL patches | final only | | 197,868 edges, 12 runs | | | `make port-trace` |
| Same ports at every edge as release 1.2's final RTL with the RTL patches | grade only | | | 197,868 edges, 12 runs | | `make port-trace` |
| Same ports at every edge as release 1.4's derivative RTL with the RTL patches | derivative only | | | | 217,259 edges, 12 runs | `make port-trace` |
| Same weights in the same order as the final revision | derivative only | | | | 905,152 weights, 12 paced runs | `make weight-trace` |
| Outline | about 4:1 (3.6 to 4.4), 55,780 to 55,795 um2 (derivative 41,424 to 41,437 um2) | 3.95, 55,787 um2 | same die, pins and pin order | same die, pins and pin order | its own, 399.6 x 103.68 um, 3.85, 41,430.5 um2 | sign-off `goals`, `frozen`, floorplan check |
| Utilization in the outline | 51% sets it (base and derivative), the others must fit | 51.38% | 52.27% | 52.66% | 51.44% | floorplan check, placement |
| Spare cells | about 2% of the cells (plan) | 551 in 29 clusters | 589 in 31 clusters | 736 in 32 clusters, SLVT | 432 in 27 clusters | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | met | met | met | met | sign-off `routing`, floorplan check |
| SLVT share | 35% of cells at most | 4.5% | 4.8%, none on registers or clocks | 12.3%, none on registers or clocks | 6.5%, none on registers or clocks | floorplan check, final layout |
| Static IR drop, per rail | 3% | 0.48% VDD, 0.68% VSS | 0.41% VDD, 0.53% VSS | 0.52% VDD, 0.57% VSS | 0.42% VDD, 0.36% VSS | sign-off `ir` |
| Cells after synthesis | 48,000 / 52,000 planned (derivative: 37,000 at most) | 27,161 | 30,231 | 31,601 | 18,782 | sign-off `size`, `frozen` |
| Coverage, lines and branches | 90% | 99.4%, 98.9% | 99.4%, 99.0% | 99.4%, 99.0% | 99.4%, 99.3% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30, 19 | 29 (equivalent mutant 19 unproved), 19 | 29 (the same), 19 | 30, 19 | sign-off `mutants` |
| Power at TT | 86.0 mW (final revision), 102.3 mW (grade), 59.6 mW (derivative) | 103.5 mW | 82.7 mW | 99.0 mW | 57.8 mW | sign-off `power` |
| Hold cells on macro inputs | none (plan) | 0 | 1 | 1 | 1 | `make final-checks` |
| Clock tree, insertion at SS | designed distribution below release 1.6's (plan) | 373.3 ps, builder's tree | 414.9 ps, builder's tree | 388.0 ps, builder's tree | 328.7 ps, builder's tree | `make final-checks` |

## Running it

The test command that CI runs is

    make ci

It runs the sign-off command on the sources of every configuration, the
flow through placement with its checks of constraints, macros and supplies,
the equivalence of each placed netlist with its RTL (and of the base
revision with the RTL as frozen, with the RTL patches of `eco/` applied),
the early sign-off checks, the floorplan, four-state and scan shift checks,
the port traces against the released RTL with the same patches,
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
and steps in the tool notes in `tools/`. The layout scripts keep to
OpenROAD's commands, and the place-and-route tool's own commands and options
stand in a hook file there. OpenROAD draws the pictures, KLayout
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
