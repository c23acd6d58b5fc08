Make driver from a clean build folder
=====================================

Every stage of the Makefile ran once from an empty build folder, on the
RTL and layout scripts of 22 December (RTL commit ``c066899``), with
``THREADS=8`` on a machine that other runs shared. Each stage is one make
target and one process, and each saves its database.

===================  ==========  ===============================================
Target               Wall time   Product
===================  ==========  ===============================================
``synth``            9 s         ``build/synth/utrera_cbd.v``
``floorplan``        2 s         ``1_floorplan.odb``, scan flops swapped in
``place``            34 s        ``2_place.odb``, eight chains stitched
``placed-checks``    4 s         pass
``equiv``            18 to 20 s  equivalent
``cts``              46 s        ``3_cts.odb``
``grt``              22 s        ``4_grt.odb``
``route``            153 s       ``5_route.odb``
``final``            36 s        ``6_final.odb``, GDS and netlist
``eco``              47 s        ``7_eco.odb``
``views``            34 s        Liberty at SS, FF and TT, LEF, SPEF, netlist,
                                 SDC, GDS
``early``            153 s       partial, every item passed
``floorplan-check``  30 s        16 passed, 0 failed
===================  ==========  ===============================================

The CI part (``ci-flow`` and ``equiv``) takes about a minute and a half, well
inside the 20 minutes that CI aims at. Setup slack was met at every stage
from placement on, with the worst hold slack between 5 and 9 ps.

The content stamps were checked in the same folder. A second ``make place``
did nothing, and neither did one after every RTL and flow script had been
touched. With the synthesis stamp removed, synthesis ran again and wrote a
netlist identical to the first, so the floorplan and placement were not
redone.

Scan chains at placement:

=====  ========  ======
Chain  Clock     Flops
=====  ========  ======
0      clk       989
1      clk       989
2      clk       989
3      clk       990
4      clk       989
5      clk       989
6      clk       989
7      ring_clk  199
=====  ========  ======

The four reset synchronizer flops stay off the chains. The four two-flop
synchronizers between the clocks are each stitched as a pair, first stage
then second stage, so no first stage drives anything but its second stage
and none ends a chain.
