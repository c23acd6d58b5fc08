Layout runs
===========

Each run that decided something has a record of its own. Slacks are the
flow's own at SS (setup) and FF (hold), on estimated wires up to global
route and on extracted wires after it. Overflow counts global route edges
beyond their physical capacity, and DRC counts the router's faults left
after detailed routing. Area is cell and macro area without fill. All runs
used two-lane netlists of the RTL as it stood, 27,161 to 28,680 cells
before scan for the base revision, 30,529 for the final revision (30,340
with the macro gates of release 1.5, 30,231 with the page sequencing repair
of release 1.8) and 31,660 for the grade (31,787 with the gates of release
1.6, 31,601 with the repair), except the derivative's runs, with its
one-lane netlist of 18,816 cells (18,787 with the gates, 18,782 with the
repair).

=====================================  ===========  =========  =========  ========  ========  =========  ========
Run                                    Stage        WNS (ps)   TNS (ps)   Hold      Overflow  DRC        Area
                                                                          (ps)                           (um2)
=====================================  ===========  =========  =========  ========  ========  =========  ========
Placement without setup repair         place        -135.8     -3,514                                    27,620
Placement with setup repair            place        +21.6      0                                         27,635
Separate macro taps                    cts          met        0          +10.5
Macro lead by the tree builder         cts          met        0          +10.0
First grid, to GDS                     final        +23.4      0          +2.0      0         0          28,070
Denser M8, first sign-off              final        +28.6      0          +9.0      0         516 (M8)   28,070
Port buffers, scan_en repair           final        +27.5      0          +9.1      0         516 (M8)   28,360
Narrow M8 on the macro strips          final        +36.7      0          +7.7      0         0          28,140
Hold padding of missed ends only       final        +36.9      0          +4.2      0         0          27,984
M9 every 5.4 um                        final        +29.4      0          +4.3      0         0          27,967
M5 and M8 on the macros, V6 spacing    final        +25.1      0          +4.1      0         0          27,909
Make to GDS, current RTL               eco          +18.0      0          +4.5      0         0          28,002
Sign-off, first full run               sign-off     +30.3      0          +3.6      0         0          27,806
Sign-off, second full run (PASS)       sign-off     +30.3      0          +3.6      0         0          27,806
Final revision trial, base scripts     final        +51.0      0          +4.3      0         0          28,487
Final revision, first sign-off         sign-off     +59.5      0          +3.2      0         0          28,290
Release 1.0, base revision             sign-off     +30.3      0          +3.6      0         0          27,806
Release 1.0, final revision            sign-off     +59.5      0          +3.2      0         0          28,290
Release 1.1, base revision, spares     sign-off     +29.3      0          +4.3      0         0          27,863
Release 1.1, final revision, spares    sign-off     +25.2      0          +3.7      0         0          28,371
DRC seeds 1 to 6, base revision        drc                                                    0
DRC seeds 1 to 5, final revision       drc                                                    0
Release 1.2 patch, spares by header    patch        -302.4     -1,979     +4.1                0          28,371
Release 1.2 patch, spares mid-strip    patch        -234.5     -1,419     +4.1                0          28,371
Release 1.2 patch, spares from west    patch        -261.0     -1,660                                    28,371
Release 1.2 patch, four new cells      patch        +14.8      0          +4.0                0          28,372
Release 1.2, base revision             sign-off     +29.3      0          +4.3      0         0          27,863
Release 1.2, final revision, patch     sign-off     +21.9      0          +3.7      0         0          28,372
New placement of the 1.2 final RTL     eco          +30.6      0          +4.3                0
Grade start, release 1.2 RTL           place        -26.1      -26.4                                     28,337
Grade start, release 1.2 RTL           eco          +14.9      0          +4.3      0         0          28,709
Grade start, sign-off timing only      sign-off     +17.4      0          +4.6                           28,709
Grade RTL, input region, spares        eco          +7.4       0          +4.1      0         not kept   29,110
Grade, no SLVT registers               eco          +10.4      0          +4.1      0         17         28,927
Grade, region edge 10 um east          place        -48.4      -1,265                         20 after   28,564
(5 threads)                                                                                   route
Grade, incremental placement           eco          +14.5      0          +4.1      0         0          28,822
Grade, first whole sign-off            sign-off     +21.6      0          +1.8      0         0          28,626
Derivative trial, input units free     place        +33.0      0
Derivative trial, input units free     eco          +18.6      0          +4.1      0         0
Derivative, input region               place        +20.9      0
Derivative, input region               eco          +24.1      0          +5.8      0         0
Derivative, first whole sign-off       sign-off     +30.6      0          +4.6      0         0          20,475
Derivative, no SLVT registers          eco          +27.6      0          +4.1      0         0
Derivative, no SLVT registers          sign-off     +34.8      0          +3.8      0         0          20,501
Final, macro gates, mid-strip root,    cts          -233.8     -44,192    -682.3
tree below the root only
Final, macro gates, mid-strip root,    cts          -16.5                 -179.5
gated nets listed
Final, macro gates, first sign-off     sign-off     not kept   0          not kept  0         0          not kept
Final, macro and capture gates         place        +26.6      0                                         28,247
Final, macro and capture gates         grt          +21.5      0          +5.2
Final, macro and capture gates         eco          +30.4      0          +4.4      0         0
Release 1.5, final revision            sign-off     +36.7      0          +3.9      0         0          28,365
Grade, macro gates, DC gates           eco          -14.4      -14        +4.2      0         0
Grade, macro gates, no DC gates        place        -15.0      -26
Grade, macro gates, no DC gates        grt          +6.8       0          +5.2
Grade, macro gates, no DC gates        eco          +6.6       0          +4.4      0         0
Grade, macro gates, working sign-off   sign-off     +11.4      0          +2.4      0         0          28,617
Derivative, macro gates                place        +41.9      0
Derivative, macro gates                grt          +28.2      0          +5.3
Derivative, macro gates                eco          +31.5      0          +5.4      0         0
Derivative, macro gates, working       sign-off     +38.4      0          +6.1      0         0          20,634
sign-off
Final, designed clock, attempt 1       sign-off     +53.5      0          +2.4
Base, designed clock, attempt 2        route        +50.8      0          +4.1
Final, designed clock, attempt 2       route        +9.8       0          +4.1
Grade, designed clock, attempt 2       route        +24.8      0          +4.1
Derivative, designed clock, attempt 2  route        +34.9      0          +4.2
Base, designed clock, attempt 3        route        +5.3       0          +4.1
Final, designed clock, attempt 3       route        +4.3       0          +4.0
Grade, designed clock, attempt 3       route        +27.0      0          +4.1
Derivative, designed clock, attempt 3  route        +6.1       0          +4.1
Base, designed clock, attempt 4        route        +15.6      0          +4.1
Grade, designed clock, attempt 4       route        +28.6      0          +4.1
Derivative, designed clock, attempt 4  route        +17.0      0          +4.0
Release 1.8 repair, grade, port        sign-off     not kept   0          not kept            0          not kept
buffer lost
Release 1.8 repair, base, working      sign-off     +39.4      0          +2.0                0          27,903
Release 1.8 repair, final, working     sign-off     +36.2      0          +4.0                0          28,587
Release 1.8 repair, grade, working     sign-off     +20.6      0          +3.8                0          28,849
Release 1.8 repair, derivative,        sign-off     +38.3      0          +0.8                0          20,585
working
=====================================  ===========  =========  =========  ========  ========  =========  ========

The release 1.2 patch layouts route only their changed nets, so they have
no overflow figure. The hold and DRC figures of the third spare-only layout
were not read before it was replaced, and the new placement has no area
figure, because only the sign-off command gives this table's area and that
layout was not signed off. The mid-strip root trials ran only the clock tree
stage on the final revision's placement. The grade's placement row with
-15.0 ps is the reset path from ``rst_n`` to ``fill_ready`` under its
maximum delay, which the clock tree stage closed. The first sign-off of the final
revision's new layout with the macro gates alone (82.37 mW) failed on a port
without a buffer and on the recorded power, and its folder was overwritten
by the next run before its timing was read. The designed clock attempts'
route rows are the router's own figures on its extraction; only the first
attempt was signed off (``slack`` and ``power`` alone), and its overflow,
DRC and area were not read. The release 1.8 rows are sign-off's figures
from its own extraction. The grade's first run with the repair lost its
port buffer on ``ring_rst_n`` and failed ``electrical``, and its figures were
overwritten by the next run before they were read. Overflow was not read for
the release 1.8 runs.

Records, by title:

* *Placement without and with setup repair*
* *Macro clock pins ahead of the registers*
* *Hold margin and hold buffers*
* *Power grid and static drop*
* *First layouts against sign-off*
* *Make from synthesis to GDS with sign-off's layout and timing checks*
* *First full sign-off*, the first two full sign-off runs, from five failed
  checks to SIGNOFF PASS
* *Make driver from a clean build folder*
* *Trial synthesis at one and two lanes*
* *Final revision: what the drop cost*, base against final
* *Release 1.0 sign-off*, both revisions
* *Spare cells: what they cost*, both revisions with and without spares
* *DRC windows of further seeds*, the deck on more of the die than one
  sign-off run samples
* *Release 1.1 sign-off*, both revisions with spares
* *Release 1.2 patch*, the final revision's change on the release 1.1
  layout: three layouts from spares alone and the one with new cells
* *Release 1.2 sign-off*, both revisions, with the DRC windows of the patch
* *Release 1.3 grade*, the 1.2 GHz grade from the starting table to its
  first whole sign-off
* *Release 1.3 sign-off*, the three configurations
* *Release 1.4: one-lane derivative*, the derivative's trial, its input
  region and its first whole sign-off
* *Release 1.4 sign-off*, the four configurations
* *Release 1.5 power recovery*, the final revision's breakdown before and
  after, its macro enables, the logic read, the new layout, its clock tree
  and the mid-strip root trials
* *Release 1.5 sign-off*, the four configurations
* *Release 1.6 macro clock gates*, the grade's and the derivative's
  breakdown before and after, their macro enables, the library re-reads,
  the new layouts, their clock trees and the hold cells on macro inputs
* *Release 1.7 clock distribution*, the sink map and tap plan, the trial on
  the final revision and the attempts at a designed clock distribution,
  three on each configuration, with both trees' figures
* *Release 1.7 sign-off*, the four configurations with the tree builder's
  trees, equal to release 1.6's layouts
* *Release 1.8 page sequencing repair and sign-off*, the three faults and
  their cases, the reset bounds timed through the synchronizers, the port
  buffer lost in the grade, the working sign-offs and the release run
