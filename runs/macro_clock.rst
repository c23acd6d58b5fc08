Macro clock pins ahead of the registers
=======================================

The plan clocks the twelve macros about 50 ps before the mean register
arrival, so that the skew covers their 50 ps input hold. Two ways were tried
on the netlist of the current RTL, both at SS on estimated wires.

In the first, the macros were taken off the clock net before the tree was
built, and each got a BUFx4 or BUFx6f beside its clock pin, fed from the
tree buffer within 100 to 150 um whose arrival best matched the target.
The fakeram clock pin is 25 fF, so the tap alone takes 60 to 70 ps, and the
nearby tree offered few arrivals to choose from. Even with four passes that
moved each tap to a better source, the leads spread widely.

In the second, the macro clock pins were given a latency of -50 ps before
the tree was built with the tree builder's option that builds such a
latency as real skew (``clock_tree_options`` in the tool notes' hooks), and
the latency was removed afterwards.

==========================  =================  ==================
Figure                      Separate taps      Latency as skew
==========================  =================  ==================
Macro lead, least           13.8 ps            40.7 ps
Macro lead, most            97.8 ps            52.6 ps
Register mean arrival       375 to 383 ps      411 ps
Port registers from mean    within 28.6 ps     within 8.5 ps
Hold buffers after repair   1,207              1,439
==========================  =================  ==================

The flow keeps the tree builder's own skew. It costs 30 ps more
insertion delay, which the port budgets do not see because they count from
the mean arrival. The hold buffers are almost all on scan paths and fill
inputs, not into the macros. The leads are estimates, since the macros'
views are typical only.
