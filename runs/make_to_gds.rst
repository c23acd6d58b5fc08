Make from synthesis to GDS with sign-off's layout and timing checks
===================================================================

The stages ran through ``make final`` and ``make eco`` on the netlist of
the current RTL (27,757 cells before scan, 34,187 placed cells at the end),
with ``THREADS=8`` on a shared machine. Sign-off's timing and layout groups
then ran on ``build/flow/6_final.def`` and its GDS with the project's own
configuration.

======  =========  ========  ======  ========  =========================================
Stage   Wall time  WNS (ps)  TNS     Hold      Notes
                                     (ps)
======  =========  ========  ======  ========  =========================================
place   23 s       +30.9     0                 694 port buffers, eight chains stitched
cts     27 s       +25.8     0       +7.3      port registers within 4.6 ps of the mean
grt     13 s       +15.1     0       +5.2      50 gcell edges over the adjusted
                                               capacity, none over the physical one
route   17 s       +18.0     0       +4.5      0 router violations
final   29 s       +18.0     0       +4.5      check_drc clean, GDS of 254 cells
eco     44 s       +18.0     0       +4.5      nothing left to repair
======  =========  ========  ======  ========  =========================================

The floorplan takes a few seconds. Sign-off, with its own extraction, read
the functional mode as follows:

============================  ==========  ==========  ==========
Figure                        SS          TT          FF
============================  ==========  ==========  ==========
Setup slack                   +30.3 ps    +224 ps     +274 ps
Hold slack                    +26.1 ps    +12.8 ps    +3.6 ps
Mean clk arrival              403 ps      305 ps      249 ps
Port registers from the mean  15.7 ps     13.8 ps     10.8 ps
============================  ==========  ==========  ==========

The clock slew at the registers is 24.8 ps at TT, against 60 ps. The
electrical, clocks, sdc and constrained checks pass, and so do placement,
grid, macros, routing, LVS and the DRC deck, on its sample of 113 of the
564 windows. The workload draws 103.6 mW at TT, and the static drop is 0.53%
on VDD and 0.62% on VSS, against 3%. The core is 465.264 x 114.480 um inside a die of
469.584 x 118.800 um (aspect 3.95), and cells, taps and macros fill 52.6% of
the core. SLVT cells are 5.0% of the cells.

The slack check still fails in shift mode, on the three outputs that the
core reset gates (``wt_valid``, ``code_tready``, ``fill_ready``): the
constraints bound ``rst_n`` to 1,000 ps in both modes, while the shift
output budget is 4,000 ps, so the bound is -3,000 ps before any delay. The
path takes 434 ps. The fix belongs in the shift constraints.

The hold slack of 3.6 ps at FF is the thinnest figure. It sits on
``weight`` registers in lane 1 feeding the output buffer, and the flow keeps
4 ps where sign-off read 3.6. Not run here: the function and logic groups.
