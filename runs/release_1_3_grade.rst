Release 1.3 grade
=================

Release 1.3 adds a 1.2 GHz grade of the final revision, ``final_1g2``, with
the core clock at 0.833 ns and every port budget, pin and cycle unchanged
(plan, *Speed grade at 1.2 GHz*). All layouts below ran with ``THREADS=8``
unless a line says otherwise, and slacks are the flow's own at SS on
estimated wires up to global route and on extracted wires after it. The
class report is ``report_class_slack`` of ``flow/setup.tcl``, which every
stage now writes to ``reports/N_classes.rpt``, and ``scripts/class_slack.tcl``
gives the same table on a saved stage, also on sign-off's SPEF.

Starting point
--------------

Release 1.2's final RTL (the grade's RTL before any change) was synthesized
at 0.833 ns and taken through the present flow to the ECO stage, with the
grade's constraints and no other change. Synthesis gave 30,837 cells with
11.8% SLVT and estimated -174.6 ps. Worst setup slack by class, in ps, with
the failing endpoints in brackets:

=============================  ============  ============  ============  ============  ============
Class                          placement     clock tree    global route  ECO           sign-off SPEF
=============================  ============  ============  ============  ============  ============
code stream                    -26.1 (1)     -39.4 (4)     +5.4          +26.0         +26.1
page fill                      +59.8         -97.4 (1)     +11.4         +34.1         +34.3
gather address and write       +251.1        +181.7        +179.6        +231.4        +233.3
gather read                    +324.4        +351.8        +336.5        +358.6        +369.9
copy                           +228.6        +287.7        +265.2        +244.0        +247.1
lane scale                     -0.3 (1)      -42.2 (19)    +9.5          +14.9         +18.0
lane add                       +19.7         -5.7 (1)      +29.7         +38.8         +45.6
lane normalize                 +41.5         +27.2         +38.6         +38.4         +42.4
lane round                     +55.2         +47.1         +73.5         +70.1         +78.2
``wt_ready`` enable            +23.6         -1.1 (2)      +30.1         +47.4         +49.8
output                         +73.5         +36.9         +45.2         +89.7         +89.0
whole block                    -26.1 (2)     -97.4 (27)    +5.4          +14.9         +18.0
=============================  ============  ============  ============  ============  ============

The clock tree column is before the stage's repair. Sign-off's timing checks
on this layout (``--only parasitics,slack,clocks,electrical,sdc,constrained``)
passed, with setup +17.4 ps and hold +4.6 ps. The layout met the clock only
with 168 SLVT registers, which the grade's Vt plan bars, and none of its 771
accept-side cells lay west of the macro row: the code stream's logic sat at
mid-strip as in release 1.2. 12.7% of its cells were SLVT.

Fixes
-----

**RTL, input region and spares.** The scale register per datapath, the early
sticky bit and zero handling, the input region and the grade's spare clusters
went in together (commits ``a1effa9`` and ``ed4f1a2``). At placement the code
stream went from -26.1 to +27.0 ps and the scale stage from -0.3 to +16.6 ps,
with no failing endpoint. The routed layout ended at +7.4 ps, but the
floorplan check then counted 564 SLVT registers, because repair had swapped
registers to SLVT.

**SLVT off registers and clock gates.** The grade's repair now has SLVT
registers and clock gates on its don't-use list. At placement the code stream
kept +23.4 ps and the whole block +7.1 ps. The routed layout reached +10.4 ps
and had no SLVT register, but detailed routing left 17 violations, 14 of them
shorts, all between x = 31.5 and 32.1 um under the first library macro's
west edge, which is where the input region ended. The region packed its cells
against its east edge, and the sign-off views' extraction stopped with 27
faults of the layout. A region that ended 10 um further east moved the
congestion with it (20 violations) and lost 48 ps at placement.

**Incremental placement after the region.** The region now binds the first
and the timing-driven global placement and is then removed, and an
incremental global placement spreads the packed cells before the spares and
repairs go in. The router left no violation, the code stream reached +52.6 ps
at placement, and all 771 accept-side cells stayed within 5 um of the macro
row's west end. Only the unpacker's issue and outlier registers moved a few
microns east, towards the lanes that they feed.

**Scan tracing.** The first sign-off of that layout (``--record``) passed
every check but ``faults``. The scan shift fault's clean run stopped on
chain 5 after 159 of 1,136 flops, because repair had put a
``CKINVDCx20`` clock inverter on the scan path, which the chain tracing did
not follow as an inverter. The shift bench's chain list and the floorplan
check now count ``CKINV`` cells as inverters, and the shift of the routed
netlist passed on all eight chains.

Cycle behavior and the 1.0 GHz netlists
---------------------------------------

With the grade's RTL in place, synthesis of the base and final revisions
gave netlists byte-identical to release 1.2's (md5 ``3c4e8b94`` and
``11f4263b``, the latter from a synthesis of commit ``a7ba598``). Sign-off's
``bench``, ``coverage`` and ``mutants`` passed on the grade's own
configuration, with the bench unchanged. ``make port-trace`` compared every
port of the grade's RTL with release 1.2's final RTL at every rising edge of
``clk`` and ``ring_clk`` over the twelve bench runs, in Verilator with the
same options on both sides::

    test_workload: 7670 edges (6973 clk, 697 ring_clk), same
    ...
    test_random_seed_2: 18520 edges (16837 clk, 1683 ring_clk), same
    port_trace: pass, 12 of 12 runs the same, 183524 edges compared, every port the same at every edge, in 46 s

With ``wt_last`` delayed by one cycle in a scratch copy
(``tests/faults/delay_port.py``), every run failed, the first at::

    test_workload: FAIL, 4881 edges (4438 clk, 443 ring_clk) the same; ... first difference at 4438500 ps, clk edge 4439: wt_last reference 1 grade 0
    port_trace: FAIL, 0 of 12 runs the same, 58436 edges compared, in 45 s

The same delay is the grade's sign-off fault ``weight_last_one_cycle_late``.

The grade's layout
------------------

.. image:: ../doc/images/final_1g2/final.png
   :alt: The grade's final layout: the accept logic in the west strip beside the pins, the lanes under the gather row and at the east end


=============================  ============  ============  ============  ============
Class                          placement     global route  ECO           sign-off SPEF
=============================  ============  ============  ============  ============
code stream                    +52.6         +8.2          +21.5         +21.2
page fill                      +91.1         +31.2         +44.4         +42.8
gather address and write       +260.7        +229.4        +237.6        +230.3
gather read                    +367.3        +412.0        +420.2        +429.2
copy                           +203.2        +242.6        +234.7        +239.3
lane scale                     +5.9          +10.4         +14.5         +20.5
lane add                       +5.6          +23.2         +22.4         +26.1
lane normalize                 +16.0         +10.7         +28.4         +34.6
lane round                     +43.4         +25.3         +41.3         +45.7
``wt_ready`` enable            +17.4         +26.2         +30.2         +36.4
output                         +49.8         +39.5         +88.7         +89.1
whole block                    +5.6          +8.2          +14.5         +20.5
=============================  ============  ============  ============  ============

Against the start the grade closes every class with no failing endpoint at
placement, and it needs no SLVT register for it. At the end the two layouts
lie within a few picoseconds of each other, because repair had closed the
start by SLVT registers and placement. The grade's margin comes from the
RTL and the floorplan instead, and leaves the spares and the Vt cap for a
late fix.

Sign-off's worst paths, from the ``--record`` run:

========================  ==========  ==================================================
Check                     Slack       Path
========================  ==========  ==================================================
setup, func, SS           +21.6 ps    ``code_tdata[33]`` to ``u_unpacker.code_ready_q``
hold, func, FF            +1.8 ps     ``fill_addr[3]`` to ``u_page_library.holding_addr_q[3]``
setup, shift, SS          +437.3 ps   ``ring_rst_n`` to ``ring_out_valid``; between
                                      registers +774.8 ps
port registers, SS        7.9 ps      from the mean arrival (limit 41.65 ps by sign-off,
                                      30 ps by the plan)
========================  ==========  ==================================================

The hold path is an input port straight into the fill holding register with
a minimum input delay of 0, so it has no margin to spare. It passes at every
corner and is the grade's tightest figure.

Clock tree
----------

``scripts/clock_tree.tcl`` on the ECO stage: the root buffer
(``BUFx16f``) sits at (79.7, 77.1) um and drives one buffer at (215.6, 63.6)
um, near mid-strip, which splits to the west and east halves. Registers sit
8 to 10 buffers deep (549, 6,131 and 1,337 at depths 8, 9 and 10). The eight
lane stage clock gates sit at depths 7 to 9, between 1.1 and 16.7 um from
the centre of their first loads. ``scripts/clock_skew.tcl`` on sign-off's
SPEF, at SS:

=========================  ================  ================
Lane stage                 Lane 0 (ps)       Lane 1 (ps)
=========================  ================  ================
scale (from capture)       +2.2              +1.6
add                        +2.4              +2.4
normalize                  -5.6              +1.0
round                      +4.3              +0.7
=========================  ================  ================

Each figure is the capturing group's mean clock arrival after the launching
group's. The register skew is 23.1 ps, the insertion 359.5 ps, and the
macros are clocked 45.9 to 60.9 ps ahead of the register mean. In release
1.0 the add stage lost 53 ps on one path between its clock gates. Here no
lane stage's mean capture arrival lies more than 5.6 ps from its launch, and
in the 1.0 GHz final revision of release 1.3 the same measure gives 5.0 ps
(run record *Release 1.3 sign-off*).

Figures against the 1.0 GHz final revision
------------------------------------------

=======================================  =================  =================
Figure                                   Final, 1.0 GHz     Final, 1.2 GHz
                                         (release 1.2)      grade
=======================================  =================  =================
Setup slack, func at SS (ps)             +21.9              +21.6
Hold slack, worst at FF (ps)             +3.7               +1.8
Cells after synthesis                    30,337             31,660
Placed cells                             38,296             39,407
Utilization of the final layout          53.63%             54.11%
SLVT share after synthesis               not recorded       6.8%
SLVT share after layout                  5.5%               11.9%
SLVT registers and clock gates           77                 0
Lane stage skew, worst mean (ps)         5.0                5.6
Port registers from the mean, SS (ps)    15.0               7.9
Power at TT (mW)                         105.1              126.0
Static drop VDD / VSS                    0.52% / 0.51%      0.72% / 0.68%
Wire length (um)                         493,711            495,858
Spare cells                              589 (RVT, x1)      736 (SLVT, x2
                                                            and x4)
=======================================  =================  =================

The grade costs 1,323 cells after synthesis (the sixteen scale registers and
the early sticky logic of each datapath, and faster mapping), 1,111 placed
cells, 0.5 points of utilization, 6.4 points of SLVT, and 20.9 mW, most of it
in the macros (107.6 of the grade's 126.0 mW), whose power grows with the
clock rate. The drop grows with the
power and stays far within 3%. Power and drop use the typical SRAM views
and are estimates.

Not checked here
----------------

The DRC deck ran on 113 of the die's 564 windows, as sign-off draws them.
The grade's spares have not been used by a fix, so whether they close the
accept path in a late change is an estimate from the release 1.2 patch.
