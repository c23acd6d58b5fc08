Placement without and with setup repair
=======================================

The first placement of the two-lane netlist (27,646 cells, synthesized from
RTL commit ``c066899``) ran global placement, scan stitching,
``repair_design`` and detailed placement, but no setup repair. It missed the
1.0 ns clock at SS by 136 ps. The worst paths all run through the scale
stage of the lanes, from ``u_gather_buffer.capture_scale`` into the 8 x 8
significand products:

.. code-block:: text

   end                                                  slack   logic  buffer
   g_lane[1]...g_datapath[3]...product_a_scaled[14]/D  -135.8   800.6   183.2
   g_lane[1]...g_datapath[1]...product_b_scaled[15]/D  -125.4   749.1   218.4
   g_lane[1]...g_datapath[3]...product_b_scaled[14]/D  -122.8   772.9   183.2
   wt_valid (from rst_n)                                -40.4    74.1   423.2
   u_unpacker.code_ready_q/D (from code_tdata[3])       -34.9   281.6   116.0

Of the 1,000 ps, the multiplier takes 750 to 800 ps of logic, and one
``capture_scale`` bit fans out to all 32 products of both lanes, which costs
another 140 to 220 ps of buffers because lane 1 sits 100 um further east.
The path ``code_tdata`` to ``code_ready_q`` goes through logic before its
first register, and the placer pulled that register 200 um away from the
west pins.

The placement stage now runs ``repair_timing -setup`` between
``repair_design`` and detailed placement. On the same netlist it resized and
swapped flavours of
5,302 cells, rebuilt 375 cones and added 143 buffers for 152 removed, and all
ends met.

============================  =========  ==========
Figure at SS after placement  Before     After
============================  =========  ==========
WNS                           -135.8 ps  +21.6 ps
TNS                           -3,514 ps  0
Cell area with macros         27,620     27,635 um2
SLVT share                    not kept   4.1%
============================  =========  ==========

The multiplier stage stays the tightest stage of the block. Should it miss
again after an RTL change, the fix belongs in the RTL: a copy of the scale
register for each lane, placed beside its products, saves the 140 to
220 ps of fan-out buffering. The placement numbers rest on estimated wires
and ideal clocks.
