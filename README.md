# Utrera-CBD

Utrera-CBD is the codebook weight decoder of one matrix tile of an LLM
inference accelerator. It takes a compressed weight stream (8-bit fine codes,
a coarse page per group and a BF16 scale per 64-weight block) and returns 16
BF16 weights per cycle at 1.0 GHz, each the scaled sum of two codebook values
rounded once. The block is one flat level in ASAP7, with four page library
SRAMs, eight gather SRAMs, two decode lanes and a register ring node on its
own 100 MHz clock.

![Final layout: the macro row along the north edge, logic in the band and at the east end](doc/images/final.png)

The die is 469.6 x 118.8 um. From the west: the input region, the page library
(four 256x256 SRAMs in two facing pairs), the gather buffer (eight 256x128
SRAMs in four facing pairs) and the lanes with the output register at the east
edge.

## Status

The base revision is signed off. `make signoff` on a fresh clone of commit
`8503d3b` gave `SIGNOFF PASS` with every check of the sign-off command in both
modes at SS, TT and FF, and the project's own checks of the final layout passed
too (see `runs/signoff_first_pass.rst`). The RTL, `LANES` = 2, the pin set and
the outline are frozen from there (see *Utrera-CBD plan*, section "RTL
freeze"). The last RTL change is commit `cff5c5b`.

Not done yet: the final revision with outlier patching is not built. Its
cases from the design reviews (R3, R4 and S2) are designed into the base
unpacker but untested.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 GHz, 30 ps uncertainty | +30.3 ps | sign-off, second full run |
| Hold at FF | 0 ps or more, 10 ps uncertainty | +3.6 ps | sign-off, second full run |
| Shift mode, both clocks at 100 MHz | met | +762 ps setup at SS | sign-off, second full run |
| Port budgets (code 450, fill 500, weights 350, ring 4,000 ps) | in the constraints, from the mean arrival | `sdc` and `constrained` pass | sign-off, second full run |
| Port registers from the mean clock arrival | 30 ps (plan), 50 ps (sign-off) | 15.7 ps at SS, 10.8 ps at FF | `make final-checks`, sign-off `clocks` |
| Throughput | 16,000 weights per 1,000 cycles | 16,000 | bench `workload` |
| Latency, code beat to weights | 12 cycles | 10 | bench `workload` |
| Outline | about 4:1 (3.6 to 4.4) | 3.95 | sign-off `goals` |
| Utilization of the base scan-inserted netlist | 51% | 51.4% | floorplan check |
| Layers | signals M1 to M7, power M8 and M9 | met (lower straps only over macros) | sign-off `routing`, floorplan check |
| SLVT share | 35% of cells at most | 6.8% | floorplan check |
| Static IR drop, per rail | 3% | 0.53% VDD, 0.62% VSS | sign-off `ir` |
| Cells | about 48,000 planned, 96,000 at most | 27,745 after synthesis | sign-off `size` |
| Coverage | 90% of lines and branches | 99.3%, 98.8% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | sign-off `mutants` |

The planned 48,000 cells was an estimate. Trial synthesis counted 27,815
cells with two lanes and 16,587 with one, so two lanes were kept and the size
is stated as found (see `runs/lanes.rst`). Power on the workload is 103.6 mW
at TT, and the figures that involve the SRAMs rest on their typical-only views
with a 10% derate, so they are estimates. The static drop is the block's own,
fed at its M9 straps.

## Running it

The test command that CI runs is

    make ci

It runs the sign-off command on the sources (`lock`, `design`, `bench`,
`coverage`, `mutants`), the flow through global placement with its checks of
unconstrained endpoints, unmatched constraints, illegal macros and open supply
pins, the equivalence of the placed netlist with the RTL, the sign-off
command's early checks on the placed DEF, the floorplan and scan check, the
four-state reset check and the scan shift. `.ci/run` installs what is missing
and runs each step.

Other targets:

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `eco` | one stage each, each saving its database under `build/flow/` |
| `make views` | hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
| `make pictures`, `make pin-order` | layout pictures and `doc/pin_order.csv` |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command, then `make final-checks` |
| `make lanes` | trial synthesis at one and two lanes |

A stage is redone when the content of its inputs changes. `build/` may be a
link to a cache folder. Each stage runs on `THREADS` threads (8 by default).

Tools needed: the sign-off command `signoff`, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
and steps in `tools/README.rst`. OpenROAD draws the pictures, KLayout merges
the GDS, and Verilator runs the testbench inside sign-off. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the reference model, the self-checking testbench and our memory and clock-gate models (see `tb/README.rst`) |
| `tests/` | the unit tests, the four-state reset bench and the scan shift bench |
| `constraints/` | constraints of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage |
| `scripts/` | the project's own checks: floorplan and scan, clock skew, scan chains, pin order |
| `tools/` | tool command lines, synthesis script and tool notes |
| `signoff/` | the sign-off configuration and its locked limits |
| `doc/` | the plan, the interface, the design review, pictures and pin order |
| `runs/` | the run table (`runs/runs.rst`), a record of each run that decided something, and `runs/signoff.csv` |

## Documents

* *Utrera-CBD interface* (`doc/interface.rst`): ports, stream format,
  arithmetic, page sequencing, register ring and resets, enough to verify the
  block from.
* *Utrera-CBD plan* (`doc/plan.rst`): the specification of how the block is
  built, with its floorplan, clocking, budgets and derived sizes.
* *Design review* (`doc/design_review.rst`): the findings on the plan and the
  tests and runs that cover them.

## Integration notes

* Pins sit on the west edge (ring in, code stream, clocks and test, page
  fill) and the east edge (ring out, weights, scan out), in the order of
  `doc/pin_order.csv`. The north and south edges carry none.
* The supply pins are the M9 straps, every 5.4 um. Signals use M1 to M7.
* After a core reset the code stream must restart at the first header of a
  layer, and pages whose fill was in progress must be loaded again.
* The outline has no hierarchy above it here, so the block's own static drop
  (0.62% at most) comes on top of whatever the tile's grid adds.
