Release 1.4: one-lane derivative
================================

Release 1.4 adds the final revision's one-lane derivative, ``final_1l``, at
1.0 GHz in an outline of its own (plan, *One-lane derivative*). All layouts
below ran with ``THREADS=8``. Slacks are the flow's own at SS, on estimated
wires up to global route and on extracted wires after it, from
``reports/N_classes.rpt`` and, on sign-off's SPEF, ``scripts/class_slack.tcl``.

First synthesis
---------------

The RTL change is the macro ``CBD_LANES`` and the derivative's ID (commit
``758bc88``). At that commit the three released configurations synthesized to
netlists byte-identical to release 1.3's:

=============  ====================================
Netlist        md5
=============  ====================================
base           ``3c4e8b94e57141e5f19f6c7a8c5dec2c``
final          ``11f4263bc09f653b05a0647c9865ebe3``
1.2 GHz grade  ``f78b7d923a01e66df28db961b614958c``
=============  ====================================

The derivative's first synthesis gave 18,816 cells, 5,100 of them
registers, 2,877.5 um2 of standard cells and 4.3% SLVT, against an estimate
of 18,500 and a ceiling of 37,000. After the scan swap its cells take
3,249.0 um2, so the floorplan's formula gives a core of 395.280 x 99.360 um
(die 399.600 x 103.680 um, aspect 3.85, 51.0%). The macro row runs from
x = 32.184 to 296.064 um, which leaves 101.4 um of lane region and a band of
15.36 um under the macros.

Trial placement
---------------

The first layout had the floorplan above, scan flops, the lane's clock gates,
5% OCV and the uncertainty in, and left the input units free. Worst setup
slack by class, in ps (no failing endpoint at any stage):

=============================  ============  ============  ============  ============
Class                          placement     clock tree    global route  ECO
=============================  ============  ============  ============  ============
code stream                    +87.7         +52.9         +80.8         +80.0
page fill                      +184.2        +54.7         +91.2         +107.9
gather address and write       +552.9        +474.2        +483.1        +502.0
gather read                    +500.7        +533.1        +528.1        +545.4
copy                           +375.9        +424.7        +423.2        +432.4
lane scale                     +37.9         +18.8         +12.0         +26.6
lane add                       +33.0         +18.5         +11.8         +18.6
lane normalize                 +118.9        +98.9         +95.6         +120.1
lane round                     +203.0        +174.2        +168.8        +170.1
``wt_ready`` enable            +104.2        +63.5         +61.9         +84.9
output                         +99.0         +80.7         +116.7        +163.7
whole block                    +33.0         +18.5         +11.8         +18.6
=============================  ============  ============  ============  ============

The clock tree column is before the stage's repair. Timing closed from the
start, with its margin in the lane's scale and add stages as in the two-lane
revisions, so no fix was needed for setup. The detailed route of this layout
(run before the congestion below was read, which the flow's order does not
intend) left no violation.

Outline and global route
------------------------

The global route of the trial had no edge over its physical capacity, but
769 gcell edges over the adjusted capacity (774 before the stage's repair),
against 58 in the final revision's layout, 90 in the grade and 100 in the
base revision. By region
(``scripts/drop_regions.py``, the band being the part of each region below
the macro row):

================  =====  ===================  =====================
Region            Cells  Edges, trial layout  Edges, final layout
================  =====  ===================  =====================
input row         373    1                    4
input band        165    0                    12
library row       3,286  672                  46
library band      264    8                    172
gather row        5,072  65                   15
gather band       4,301  12                   86
lane region       5,636  0                    1
================  =====  ===================  =====================

The cell counts are the trial layout's, and the final layout is the one
after the fixes below. In the trial the band itself was not the
problem: 20 of the 769 edges lay in it. The edges over the library row are
horizontal, on M6, and the nets in them are the library's write data (the
fill bus into all four library macros), its read data and the copy register.
The placer had put the input FIFO and the unpacker into the first gather
channel and the ring node and the sequencer into the second library channel,
so the fill and copy buses ran over the library macros to reach them.

The fix binds the input FIFO, the unpacker and the ring node to the input
region west of the macro row during global placement and releases them for
an incremental placement, as the 1.2 GHz grade does (``flow/place.tcl``).
1,157 cells went into the region. That layout had 710 edges over the
adjusted capacity at the first global route and 135 after the stage's
repair and incremental route, all with free tracks. The worst setup at the
ECO stage went from +18.6 to +24.1 ps, and detailed routing left no
violation. Its code stream lost 67 ps at placement and was back to +51.1 ps
at global route.

SLVT off registers and clock gates
----------------------------------

That layout passed its first whole sign-off, but the plan bars SLVT from
registers, clock gates and clock buffers, and the floorplan check held that
only for the grade. With the check's ``slvt_placement`` item extended to the
derivative it failed::

  FAIL  slvt_placement: 61 registers, clock gates or clock buffers are SLVT: {...a_is_larger_scaled$_DFF_P_ (SDFHx3_ASAP7_75t_SL)} ...

Repair had swapped 50 scan flops (mostly the lane's scale and add stage
registers) and 11 clock gates to SLVT. The derivative now has the grade's
don't-use list for SLVT registers and clock gates (``flow/setup.tcl``). The
new layout has no SLVT register, clock gate or clock buffer and 6.0% SLVT
cells (4.2% before), and met timing at every stage. Its global route had
1,019 edges over the adjusted capacity at the first pass and 400 after the
repair, all with free tracks, mostly in the library band and the gather
band (table above), and detailed routing left no violation.

.. image:: images/derivative_congestion_first.png
   :alt: Gcells over their adjusted capacity in the trial layout, mostly over the library row

.. image:: images/derivative_congestion.png
   :alt: Gcells over their adjusted capacity in the final layout, in the bands under the library and gather rows

The two maps are ``scripts/congestion_map.py`` of the trial's and the final
layout's global route reports (yellow one track over the adjusted capacity,
orange two, red three or more). A taller outline was not tried. On the
2.16 um step the tallest core with a die aspect of 3.6 or more gives a band
of 17.52 um, and the demand lay over the library row first and is now
spread thinly along both bands with free tracks everywhere.

Final layout by class, in ps:

=============================  ============  ============  ============  ============  =============
Class                          placement     clock tree    global route  ECO           sign-off SPEF
=============================  ============  ============  ============  ============  =============
code stream                    +53.7         +24.7         +38.5         +41.1         +41.3
page fill                      +257.8        +117.8        +117.0        +130.7        +135.7
gather address and write       +539.5        +456.6        +478.0        +489.5        +508.1
gather read                    +476.5        +531.2        +537.8        +552.6        +561.4
copy                           +229.3        +270.5        +259.9        +292.7        +319.3
lane scale                     +44.0         +29.1         +16.2         +27.6         +34.5
lane add                       +71.8         +32.8         +26.9         +30.7         +36.8
lane normalize                 +38.8         +83.2         +70.2         +80.5         +86.9
lane round                     +183.4        +140.0        +114.7        +114.1        +127.3
``wt_ready`` enable            +97.5         +72.0         +82.1         +89.7         +95.0
output                         +120.3        +132.2        +201.3        +233.1        +232.2
whole block                    +38.8         +24.7         +16.2         +27.6         +34.5
=============================  ============  ============  ============  ============  =============

The flow's ECO stage fixed nothing, since nothing failed.

Shared scripts
--------------

The floorplan, placement, spare plan, floorplan check, placed checks, skew
and scan scripts take their counts from the layout and ``LANES`` (commits
``f7316d6``, ``f30a8ec`` and ``edffc5d``). The released layouts were rebuilt
with them in the development build and compared with release 1.3's builds:

=========================  ====================================  ========
Layout                     md5                                   Equal
=========================  ====================================  ========
base ``2_place.def``       ``3d284941e8e8f1445402d37530107928``  yes
base ``7_eco.def``         ``8bb6b4086d9cd4c7dcc6afcb9d4f514c``  yes
final ``8_patch.def``      ``6084033280a7718a95b10029a57f7726``  yes
grade ``2_place.def``      ``459490cb2fdec444457ac655d911dae2``  yes
grade ``7_eco.def``        ``d9f6c76981a1c9125d1ed3d1c7982628``  yes
=========================  ====================================  ========

The base floorplan DEF was also equal (``6873d7f9...``). The base netlist's
own area would now give a core one width step (0.432 um) wider, so the
two-lane outline is taken from the frozen record, as it has been since its
freeze. The floorplan check's reports on the three released layouts are the
same as before apart from its two new items, which pass.

Floorplan check
---------------

The derivative's outline and pins were fixed with its first passing
sign-off run. Two items of the floorplan check hold them: ``frozen_core``
compares the die and core with the frozen record of their lane count
(``flow/outlines.tcl``), and ``pin_record`` compares every signal pin's edge,
order, name, direction, layer and place with the committed pin order of its
lane count (``doc/pin_order_1l.csv`` for the derivative). Each was seen to
fail on a scratch DEF and is a sign-off fault of the derivative::

  FAIL  frozen_core: die 399.600 x 105.840 um ... but frozen for 1 lane as die 399.600 x 103.680 um
  FAIL  pin_record: ... 2 rows differ ...: west,115,code_tdata[0],... where the record has west,115,code_tdata[1],...

The first is the die grown 2.16 um north (``tests/faults/widen_die.py``), the
second two code pins swapped (``tests/faults/swap_pins.py``), which the
older ``pin_order`` item, holding only the order of the interfaces, passed.
``make pin-order`` compares the derivative's pins with the base revision's
by interface (``scripts/pin_order.py --against``): 398 west and 188 east
pins, in the base revision's order without ``wt_data[255:128]``.

Clock tree
----------

The tree is the tree builder's, as in the other revisions, reported by
``scripts/clock_tree.tcl`` and ``scripts/clock_skew.sh`` on sign-off's SPEF
of the final layout:

=====================================  ===================  ===================
Figure                                 Derivative           Final revision
=====================================  ===================  ===================
insertion at SS, mean (range)          306.6 ps (297 to     352.9 ps (340 to
                                       315)                 369)
register skew at SS                    18.3 ps              28.4 ps
levels to the registers                7 to 9               9 to 12
first buffers, west to east            (79.7, 40.6) and     (74.6, 59.8),
                                       (228.4, 40.6) um     (149.7, 58.2) and
                                                            (228.2, 59.5) um
macro clock pins ahead of the mean     37.6 to 56.1 ps      28.6 to 51.0 ps
lane stage skew at SS, largest         2.1 ps               5.0 ps
port registers from the mean at SS     8.5 ps               15.0 ps
=====================================  ===================  ===================

The four lane clock gates sit 1.1 to 7.9 um from their loads at levels 6 and
7. The ring clock's tree has 86.1 ps of insertion and 4.1 ps of skew. The
layout with SLVT registers had 295.5 ps of insertion, 7 to 10 levels, 4.8 ps
of lane stage skew and 12.8 ps at the port registers.

Sign-off
--------

The layout with the input region and SLVT registers gave SIGNOFF PASS in a
whole run (setup +30.6 ps on the lane's add stage, hold +4.6 ps at FF), after
one failed run, whose fault ``wt_last_without_reset`` failed because the
four-state reset bench still expected the two-lane 16 weight beats of its
four blocks (``traffic did not complete: 32 weight beats``); that bench now
takes the lane count from the netlist's weight port. The final layout, after
the SLVT fix, gave SIGNOFF PASS in a run with ``--record``, which wrote the
derivative's rows of ``runs/signoff.csv``. Lines from its report::

  PASS  slack        42 of 42 items passed
        setup/func/SS 0.034782 ns, u_gather_buffer.capture_scale[1] to ...g_datapath[6].u_datapath.product_b_scaled[14]
        hold/func/FF 0.003789 ns, u_gather_buffer.capture_valid to ...g_datapath[7].u_datapath.product_a_scaled[8]/SI
  PASS  ir           drop/VDD 0.42071 %, drop/VSS 0.396 %
  PASS  goals        8000 (at least 8000), 12 (at most 12), die_aspect 3.8542
  PASS  faults       8 of 8 items passed
  SIGNOFF PASS utrera_cbd_final_1l: 29 passed

The worst setup path is the lane's scale stage, from the capture stage's
scale register into a product register, and the worst hold path is a scan
input of a scale-stage register.

The derivative beside the final revision
----------------------------------------

Final revision figures are release 1.3's, from the same scripts on its
final layout.

==================================  ======================  ======================
Figure                              Derivative              Final revision
==================================  ======================  ======================
cells after synthesis               18,808                  30,337
placed logic cells                  23,966                  38,296
die                                 399.600 x 103.680 um    469.584 x 118.800 um
core                                395.280 x 99.360 um     465.264 x 114.480 um
utilization, own floorplan          51.40%                  52.27% of the base's
band under the macros               15.36 um                30.5 um
gcell edges over adjusted capacity  400, none over the      58, none over the
                                    physical capacity       physical capacity
wire                                361,719 um              493,711 um
setup at SS                         +34.8 ps                +21.9 ps
hold at FF                          +3.8 ps                 +3.7 ps
SLVT share                          6.0%                    5.5%
lane stage skew at SS               2.1 ps                  5.0 ps
clock insertion at SS               306.6 ps                352.9 ps
power at TT (workload run)          73.4 mW                 105.1 mW
static drop, VDD and VSS            0.42%, 0.40%            0.52%, 0.51%
latency                             12 cycles               11 cycles
throughput                          8,000 per 1,000 cycles  16,000 per 1,000
                                                            cycles
spare cells                         432 in 27 clusters      589 in 31 clusters
==================================  ======================  ======================

The slack per class on sign-off's SPEF is in the table above. Of the power,
62.6 mW is in the macros, whose figures are estimates from their views and
the 6 and 4 mW of the limits.

Worst paths
-----------

At SS on sign-off's SPEF the whole block's worst path starts at
``u_gather_buffer.capture_scale[1]`` and ends at ``product_b_scaled[14]`` of
datapath 6, the lane's scale stage, with 34.5 ps to spare. The add stage
ends at ``sum_added[19]`` of datapath 4 with 36.8 ps, and the code stream at
``code_ready_q`` with 41.3 ps.

Not done
--------

* The detailed route of the trial layout ran before its congestion map was
  read, out of the intended order, which changed nothing.
* A taller outline within the aspect limit was not tried. The final
  layout's bands hold 258 of its 400 gcell edges over the adjusted
  capacity, with free tracks on every edge and no router violation.
* The derivative's spares have not been used by a fix, so their mix rests
  on the release 1.2 patch's needs.
* The DRC deck ran on 88 of the die's 440 windows.
* As in the other revisions, the SRAM figures rest on typical-only views.

.. image:: ../doc/images/final_1l/final.png
   :alt: Final layout of the one-lane derivative
