Power grid and static drop
==========================

The grid has M1 and M2 rails, M9 straps over the whole core, which are the
block's supply pins, and M8 straps over each macro that stack down to the
macros' M4 supply strips. The static drop was estimated with the router's
own analysis at SS (0.63 V), with the default activity of the cells and
6 mW for each library macro and 4 mW for each gather macro, fed over the M9
straps. Sign-off computes its drop at TT from the workload's activity, so
these are estimates for comparing grids, not the sign-off figure.

The first grid had M9 straps 1.0 um wide every 10.8 um and M8 straps 1.0 um
wide every 5.376 um, with at most four via columns from M4 to M8. The
library macros dropped most:

.. code-block:: text

   VDD  u_page_library.g_page[1].u_sram.u_macro   0.6078 V
   VSS  u_page_library.g_page[0].u_sram.u_macro   0.0317 V
   worst standard cell, VDD 0.6210 V, VSS 0.0083 V

Full via rows under every M8 strap helped little, still 2.8% on VDD and
3.9% on VSS with the macros alone. Denser M8 did, but straps of 1.6 um every 3.84 um
broke M8's wide-metal spacing: above 1.0 um width M8 needs 1.0 um to its
neighbour and had 0.32 um. The router reported 516 M8 spacing faults, which
its routing check does not count because both sides are supply wires, so
only the DRC deck would have caught them. Straps 0.48 um wide every
2.304 um keep the narrow spacing. With stacks straight down to the strips,
the strap pitch had to be an odd multiple of the strip pitch (0.768 um),
with each strap centred on a strip of its own net: an offset of 1.5 um
instead of 0.96 um missed the strips and left every macro cut off from the
grid (PSM-9098), which the grid check would fail.

With the macros tied down, the worst drop moved to cells in the pin
channels. Their rails are 14 um long and fed only by the M9 straps that
cross the channel, which at a 10.8 um pitch can be a single strap of each
net. Halving the M9 pitch gives every channel at least two feeds of each
net.

The DRC deck then failed on the grid's vias, on a sample of 113 of the die's
564 windows:

.. code-block:: text

   fail rule/M7.W.2: 317 of 'Max. horizontal width of M7 : 640nm'
        at (287.21, 33.82) ...
   fail rule/V6.S.1-2-3: 27182 of 'Min. spacing between V6 : 45nm'
        at (366.66, 22.14) ...

The via rows under each M8 strap ran along the whole macro width, so their
M5 and M7 pads were as wide as the macro, and M5 and M7 are vertical layers
that allow 0.64 um across their direction. The V6 cuts in the stacks stood
34 nm apart. Splitting the stacks into single cuts along the strips fixed the
pads but left every M8 strap over a gather macro without its M9 vias, so the
grid check would have failed. The grid now picks the strips up with M5 straps
0.12 um wide every 2.4 um over each macro, and M8 straps tie the M5 straps to
M9 through stacks one cut high, which take only one or two M6 tracks each.
Every grid cut stands 0.08 um apart.

================================  ==========  ==========  ============  ==========
Grid                              VDD drop    VSS drop    Route faults  DRC deck
================================  ==========  ==========  ============  ==========
M8 1.0 @ 5.376, M9 @ 10.8         3.53%       5.04%       0             not run
M8 1.6 @ 3.84, M9 @ 10.8          1.58%       1.54%       516 (M8)      not run
M8 0.48 @ 2.304, M9 @ 10.8        3.76%       2.39%       0             2 rules
M8 0.48 @ 2.304, M9 @ 5.4         1.27%       1.67%       0             not run
M5 and M8 on macros, M9 @ 5.4     0.72%       0.67%       0             pass
================================  ==========  ==========  ============  ==========

The denser M9 raised the global route's count of gcell edges over the
adjusted capacity from 6 to about 60 (all with free tracks, so no
overflow), and the final setup slack went from +36.9 to +25.1 ps. On the
last grid sign-off's grid, macros, routing and DRC checks pass, the DRC deck
on its sample of windows. Sign-off's own drop, at TT with the workload's
power of 103.6 mW (90 mW of it in the macros, an estimate), is 0.53% on VDD
(3.7 mV at a clock buffer at 314, 79 um) and 0.62% on VSS (4.3 mV at
162, 116 um), against the limit of 3%.
