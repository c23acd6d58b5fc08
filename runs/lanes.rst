Trial synthesis at one and two lanes
====================================

The plan sizes the block by ``LANES`` and keeps the value whose synthesis
lands nearest 48,000 cells. The RTL of commit ``c066899`` was synthesized
twice with ``make lanes``, which overrides ``LANES`` at synthesis only, at
the slow corner against the functional constraints with a 1,000 ps clock.
The settings are those of the flow's own synthesis (``make synth``), so the
counts compare directly.

======  ======  ====================  =========  ==========  ==========
LANES   Cells   Without buffers       Registers  Cell area   SLVT share
                and ties                         (um2)
======  ======  ====================  =========  ==========  ==========
1       16,587  16,578                4,357      2,534       4.8%
2       27,815  27,806                7,127      4,262       8.7%
======  ======  ====================  =========  ==========  ==========

Cell area counts standard cells only. Both netlists meet the clock by the
synthesis estimate of the layout, with 0 ps (one lane) and 3 ps (two lanes)
to spare.

Two lanes are nearer 48,000, short by about 20,200 cells against 31,400
for one lane, so ``LANES`` stays at 2. Note that both counts lie well under
the plan's estimate. The scan swap adds no cells, but the placed design at
two lanes holds about 37,500 instances once taps (6,731) and the placer's
repair buffers and inverters (about 3,200) are counted. The outline follows
from the placed area at 51% utilization, so it shrinks with the count and
the planned ratio of 4:1 still holds.

Nothing of the netlists is kept: they are rebuilt by ``make lanes`` under
``build/lanes/``.
