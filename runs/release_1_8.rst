Release 1.8 page sequencing repair and sign-off
===============================================

Three faults of the page sequencer broke the rules of *Utrera-CBD
interface*, "Page sequencing" and "Fills", in every configuration. The reset
bounds of the integration notes were not timed to the outputs, and the flow
called commands of the layout tool's own outside ``tools/``. The repair,
the constraint, the flow change and a new layout of each configuration went
in together.

Faults and repair
-----------------

All three faults came from one layer of four 2-block groups (pages 0, 2, 2
and 3, naming pages 2, 3, 1 and none), with page 1 in half 0 and page 2 in
half 1 before it. Group 4 misses, so page 3 is copied into half 0 behind a
looked-ahead copy of page 3 and one of page 1.

* The sequencer made a group ready when any valid copy of its page completed
  into its half. Group 4 started on the first copy of page 3 and read half 0
  while the copies of page 1 and page 3 were still queued into it. It now
  keeps the queue slot of the copy that it waits for (its miss copy, the
  newest copy into the half it holds, or the repeat after a stale copy),
  and the unpacker's code register keeps the same slot for its beat.
* The newest group counted as a reader of its half until the next group's
  first header, even after ``code_tlast`` had closed the stream. The copies
  queued into group 4's half then waited for that header, and a fill of
  page 1 waited behind them for as long as it was watched. The unpacker now
  gives the stream's open state, and a closed stream releases the half.
* At a header one edge after a fill's transfer, the holding test read
  ``slot_stale``, which the held fill sets one edge later, while the
  completion test already counted the held fill. The group then took the
  stale looked-ahead copy as holding its page. The holding test now counts
  the held fill as well.

The testbench's three new cases, in the groups and fill runs, fail on the
RTL before the repair in all four configurations, for example::

  BENCH FAIL own copy behind a queued copy: page 3 group's first weights 530 cycles after the layer's first header, before four copies could end
  BENCH FAIL copies without a header: STATUS reads 00003570 2000 cycles after the last weights, busy 0 expected

and pass after it (testbench notes, *Queued copies and the holding rule*):

=================================  ===================  ===================
Case                               Before the repair    After the repair
=================================  ===================  ===================
own copy behind a queued copy      first weights at     first weights at
                                   530 cycles (538 at   1,042 cycles (1,050
                                   one lane)            at one lane)
copies without a header            busy 1 at rest,      busy 0 at rest,
                                   fill not written     ``fill_ready`` high
                                                        2 cycles after the
                                                        fill
fill one edge before the header    2 copies,            3 copies,
                                   ``fill_ready`` at    ``fill_ready`` at
                                   258 cycles           514 cycles
=================================  ===================  ===================

The bench counts the first weights from the edge that transfers the
layer's first header. A header at the fill's own transfer edge, instead of
one edge later, gives two copies on the RTL before and after the repair,
and the copy count from the ports agrees: a header at that edge still finds
the copy, so *Utrera-CBD interface* now says that a header after that edge
finds none.

The repair leaves a group that ends without ``code_tlast`` counted as a
reader of its half until the next group's first header, since until then
the block cannot know that the group has ended. The interface states this.

Reset bounds
------------

In func mode the only path from ``rst_n`` to ``code_tready``, ``fill_ready``
and ``wt_valid``, and from ``ring_rst_n`` to ``ring_out_valid``, runs through
the clear-to-output arc of the synchronizer's second flop. OpenSTA skips
preset and clear arcs unless ``sta_preset_clear_arcs_enabled`` is set, so the
``set_max_delay`` bounds ended at the clear pins. On the synthesized netlist
a report from ``rst_n`` to ``fill_ready`` found its path through the
synthesized test-mode select only, at 148.3 ps, and with the arcs enabled
the path through the flop, at 210.4 ps against 500 ps allowed. The common
constraints now set the variable, and sign-off's own setup report then
begins with the reset paths in the path-delay group, for example (base
revision, func, SS)::

  Startpoint: rst_n (input port)
  Endpoint: fill_ready (output port clocked by clk)
  ...
     2    1.0954    0.0253    0.0682    0.1180 ^ u_core_reset.second_stage$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_SL)
  ...
                                          0.1663   slack (MET)

That is the report of the first working sign-off below. In shift mode the
synchronizers are bypassed, and the ring reset's 1,000 ps to
``ring_out_valid`` after its output budget is the block's worst setup path
there.

First working sign-off, and the held port nets
----------------------------------------------

``make signoff`` with ``THREADS=6`` in the working tree at commit ``b76e8ec``
(repair, patches and constraints) laid out all four configurations and ran
the base revision's and the grade's sign-off. Both failed the ``record``
check, whose figures had moved with the new layouts, and the grade also
failed ``electrical``::

  FAIL  electrical   12 of 13 items passed, 1021 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n

The grade's clock tree stage had taken the buffer of ``ring_rst_n`` out in
its setup repair and hung both synchronizer flops on the port net, next to a
new slew buffer. The placement stage already gives a bare port its buffer
back, but later stages did not. Every input and output port net is now
``dont_touch`` from the end of placement. The run was stopped there.

Second working sign-off
-----------------------

The same command at commit ``8d4c31c`` (the held port nets and the new
testbench) gave these results. The ``record`` check failed in all four on
the moved figures, and nothing else failed::

  SIGNOFF FAIL utrera_cbd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF FAIL utrera_cbd_final_1g2 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL utrera_cbd_final (not signed off): 29 passed; failed: faults, record; not applicable: antenna, rebuilt, levels
  SIGNOFF FAIL utrera_cbd_final_1l (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The final revision also failed ``faults``. Two of the project's fault builds
trace ``wt_last`` back to its register through buffers and inverters, and in
the final revision's new layout a ``CKINVDCx16_ASAP7_75t_L`` pair drives the
port, which the builds did not take for an inverter::

  error wt_last_without_reset: the fault's build failed, which is no catch (...): rewire_register: rebuffer1214 (CKINVDCx16_ASAP7_75t_L) drives wt_last and has no pin D
  error late_port_register_clock: the fault's build failed, which is no catch (...): slow_port_clock: wt_last comes from *80533 (CKINVDCx16_ASAP7_75t_L), not a register

Both builds now trace through clock buffers and inverters as well, and on
this run's netlist and SPEF they plant their faults on
``u_output_buffer.wt_last``. The figures of this run went into
``runs/signoff.csv``. The port traces (197,868 edges for the final revision
and the grade, 217,259 for the derivative), the ungated netlists (md5
``81d07037`` and ``0d6207a0``, each equal to release 1.4's RTL with the
patch), the weight comparison (905,152 weights), the pin orders, spare lists
and abstracts passed.

The layout tool's hooks of the flow change were merged after this run. With
them, the base revision's seven stage DEFs equal this run's (``7_eco.def``
md5 ``384c1107``), and so did every stage DEF of release 1.7's base revision
before the repair with and without them.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` ran with ``THREADS=6``, the thread
count of the working sign-off, in a clone of commit ``72ca6ff`` made in an
empty folder beside the locked limits, with its ``build/`` linked to an empty
cache folder. It built the four configurations from their RTL to GDS, made
their views and pictures, built the derivative's ungated floorplan, checked
both ungated netlists, ran the three port traces and the weight comparison,
ran the sign-off command at the release bars two configurations at a time,
ran the project's own checks of each final layout, and compared the pin
orders, spare lists and abstracts. A first start of the same command, at
commit ``3319ab4`` before the final revision's and the derivative's figures
were recorded, was stopped in its first sign-off runs, since four sign-off
runs at once left under 6 GB of memory free. The run took 118 minutes
(19:23 to 21:21), with the CI command beside it for 38 of them.

Every final DEF equals the working sign-off's (``7_eco.def`` md5
``384c1107``, ``a7e7adff``, ``b0ab63bd`` and ``f172daba``), and so every
figure above is this run's too. The floorplans are ``ae4db719``,
``a0bd114d``, ``1a0b2aae`` and ``b88dfeb7``, the derivative's ungated
floorplan ``646819bc``, and the base netlist ``567a6bdc``.

::

    ungated-netlist: PASS, final_1g2 without gates is the netlist of release 1.4's RTL with the RTL patches (81d070379af6b712ecb79f160686d1ff)
    port_trace: pass, 12 of 12 runs the same, 197868 edges compared, every port the same at every edge, in 98 s
    SIGNOFF PASS utrera_cbd_final_1g2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS utrera_cbd: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    port_trace: pass, 12 of 12 runs the same, 197868 edges compared, every port the same at every edge, in 104 s
    SIGNOFF PASS utrera_cbd_final: 31 passed; not applicable: antenna, rebuilt, levels
    ungated-netlist: PASS, final_1l without gates is the netlist of release 1.4's RTL with the RTL patches (0d6207a0413002c79fb62eee70d398c0)
    port_trace: pass, 12 of 12 runs the same, 217259 edges compared, every port the same at every edge, in 98 s
    weight_trace: pass, 12 of 12 runs the same, 905152 weights compared, every weight and wt_last in the same order, in 120 s
    SIGNOFF PASS utrera_cbd_final_1l: 31 passed; not applicable: antenna, rebuilt, levels

The CI command (``.ci/run``) ran on a clean clone of ``c63d0b2``, which adds
only the equivalence netlist's change to the released commit, with
``THREADS=4`` beside the release run, and passed its 26 steps in 2,308 s.
An earlier CI run on ``ace1cb4`` had failed the equivalence of all four
configurations on the held scan output nets (ODB-0372), which that change
mends.

Figures
-------

Release 1.7 against release 1.8, at SS for setup and FF for hold with 5% OCV,
power at TT on the workload run:

======================================  ==============================  ==============================
Figure                                  Release 1.7 (base / final /     Release 1.8
                                        grade / derivative)
======================================  ==============================  ==============================
Cells after synthesis                   27,745 / 30,340 / 31,787 /      27,161 / 30,231 / 31,601 /
                                        18,787                          18,782
Cell area (um2)                         5,455 / 5,957 / 6,209 / 3,844   5,495 / 6,179 / 6,441 / 3,795
Wire (um)                               455,440 / 492,008 / 498,207 /   463,377 / 494,251 / 504,839 /
                                        362,505                         361,091
Setup at SS, func (ps)                  +29.3 / +36.7 / +11.4 / +38.4   +39.4 / +36.2 / +20.6 / +38.3
Hold at FF (ps)                         +4.3 / +3.9 / +2.4 / +6.1       +2.0 / +4.0 / +3.8 / +0.8
Setup at SS, shift (ps)                 +381.1 / +571.6 / +388.7 /      +463.3 / +458.0 / +361.6 /
                                        +625.7                          +488.8
``rst_n`` to outputs, func SS (ps)      not timed to the outputs        +147.8 / +166.1 / +77.6 / +156.2
Power at TT (mW)                        103.6 / 81.8 / 97.9 / 57.6      103.5 / 82.7 / 99.0 / 57.8
Drop VDD / VSS (%)                      0.57/0.45, 0.55/0.37,           0.48/0.68, 0.41/0.53,
                                        0.56/0.54, 0.47/0.38            0.52/0.57, 0.42/0.36
``clk`` insertion at SS (ps)            335.6 / 360.7 / 351.5 / 318.6   373.3 / 414.9 / 388.0 / 328.7
Port registers from the mean, SS (ps)   15.6 / 12.4 / 8.5 / 13.3        9.9 / 14.1 / 6.7 / 16.2
Hold cells on macro inputs              0 / 4 / 1 / 1                   0 / 1 / 1 / 1
======================================  ==============================  ==============================

The ring reset's path to ``ring_out_valid`` had 461.7, 457.1, 359.8 and
487.1 ps to spare at SS in func mode by the class report on sign-off's
parasitics, and it is the worst setup path of shift mode in every
configuration (the shift row above).

Not checked
-----------

* The flow on OpenROAD alone stops at the clock tree stage in OpenROAD's
  own hold repair (ODB-1200 on a full adder's output), and its global and
  detailed route stages were tried only from the layout tool's DEFs, the
  detailed route ended by hand after 31 minutes. OpenROAD's forms of the
  repair after routing, the final stage and the ECO stage never ran on a
  layout routed by OpenROAD (tool notes).
* The reset bounds in shift mode are met by sign-off, but only the ring
  reset appears among the reported paths there.
