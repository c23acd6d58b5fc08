Hold margin and hold buffers
============================

``repair_timing -hold -hold_margin M`` pads not only the ends that miss the
margin but also those that meet it narrowly, up to about twice the margin.
Behind the clock tree that padding is needed, because the scan paths, where
each flop's QN drives its neighbour's SI a few microns away, all start out
near zero hold slack and need a buffer anyway. Later in the flow the same
habit costs thousands of buffers for a handful of ends that miss by a
fraction of a picosecond.

On the current netlist, global route with ``-hold_margin 5`` found 59 ends
that missed by at most 0.094 ps and added 2,030 buffers and resized 755
cells to bring every end to 10 ps. The repair after detailed routing, with
a hold margin of 2 ps, found 21 ends that missed and added 2,088 buffers,
all of which had to be routed again.

The flow keeps ``-hold_margin 5`` behind the tree, and from global route on
its hold repair pads only the ends that miss (``hold_repair_options`` in the
tool notes' hooks). The routed
margin went up from 2 to 4 ps, because sign-off read hold 1 to 3.5 ps worse
than the flow on the layouts it timed.

===========================  ===================  ===================
Hold buffers added           Padding every end    Missed ends only
===========================  ===================  ===================
Clock tree, margin 5         2,186                2,186
Global route, margin 5       2,030                237
Detailed route               2,088 (margin 2)     26 (margin 4)
Worst hold slack at final    +7.7 ps              +4.2 ps
===========================  ===================  ===================

Setup slack at final was +36.7 ps before and +36.9 ps after. Sign-off's
hold at FF with its own extraction read 5.6 ps and 8.5 ps on two earlier
layouts that the flow had at 9.0 and 9.1 ps, which is why 4 ps are kept in
the flow. Sign-off has not yet timed a layout routed with the new margins.
