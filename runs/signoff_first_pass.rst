First full sign-off
===================

``make signoff`` ran twice on a fresh clone. It rebuilds synthesis,
the layout to GDS, the ECO stage, the views and the pictures, and then runs
every check of the sign-off command in both modes at SS, TT and FF. The
first run (layout of commit ``9dbb733``) failed five checks, all for causes
outside the layout. The second (commit ``8503d3b``, recorded into
``runs/signoff.csv``) passed every check.

First run
---------

=============  ===================================================================
Check          What failed
=============  ===================================================================
gatesim        12 of 24: every run on the final netlist, ``BENCH FAIL scan_out
               is e0 in functional mode``
power, ir      could not run: the workload fails on the final netlist for the
               same reason
crossings      ``936 crossings with no [[crossing]] entry``
slack          3 of 42: ``setup/shift/*``, ``rst_n`` to ``wt_valid`` at -3.44 ns
record         ``runs/signoff.csv has no row``
=============  ===================================================================

The bench held ``scan_out`` to 0 in functional mode, which only the RTL
does. Once the layout stitches the chains, each ``scan_out`` shows the last
flop of its chain. The interface now gives ``scan_out`` no function in
functional mode, and the bench no longer checks it.

The crossings were real and all of the expected kinds: the four handshake
synchronizers, the three held payloads, the two reset synchronizers, and
the synchronously reset flops behind each reset synchronizer. They are now
listed in the sign-off configuration with their reasons.

The reset bound of 1,000 ps from ``rst_n`` applied in both modes, while the
shift mode gives the gated outputs a 4,000 ps output budget, so no path
could meet it::

    Startpoint: rst_n (input port)
    Endpoint: wt_valid (output port clocked by clk)
        0.4444   data arrival time
        1.0000   max_delay
       -4.0000   output external delay
       -3.4444   slack (VIOLATED)

The bound is now one core period of the mode (1,000 ps in ``func``,
10,000 ps in ``shift``).

Second run
----------

::

    PASS  slack        42 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_weights_per_kcycle=16000 bench_latency_cycles=10 synth_cells=27745
      die_area_um2=55787 core_area_um2=53263 power_mw=103.6 setup_slack_ns=0.030266
      hold_slack_ns=0.003647 die_aspect=3.9527
    SIGNOFF PASS utrera_cbd: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
      levels, faults, record

The clone stood outside the project's usual folder, so the lock comparison
had nothing to compare there. It was run on its own in the working tree and
passed. The project's own checks of the final layout, run by ``make
final-checks`` on the same database, also passed.

=========================================  ==========  ==========
Figure                                     First run   Second run
=========================================  ==========  ==========
Checks passed                              22          27
Setup slack, func SS (ps)                  +30.3       +30.3
Hold slack, FF (ps)                        +3.6        +3.6
Setup slack, shift SS (ps)                 -3,444      +762
Static drop VDD / VSS (%)                  not run     0.53 / 0.62
Power on the workload (mW)                 not run     103.6
=========================================  ==========  ==========

Key lines of the second run:

::

    setup/func/SS    +0.030266 ns  g_lane[1]...a_is_larger_scaled to ...sum_added
    hold/func/FF     +0.003647 ns  g_lane[1]...weight[5] to u_output_buffer.g_entry[3].value_q[255]
    port_skew/func/SS/clk  0.015733 ns (at most 0.05), 0 of 814 port registers over
    drop/VDD   0.52586 % (at most 3), 3.68 mV
    drop/VSS   0.61971 % (at most 3), 4.34 mV
    lines      99.309 % (at least 90), 575 of 579 covered
    branches   98.814 % (at least 90), 250 of 253 covered
    mutants    30 of 30 caught; control 18 of 20 caught

What is thin or unchecked: the hold slack at FF is 3.6 ps. The macros'
timing and power rest on their typical-only views with a 10% derate, so the
figures that involve them are estimates. The static drop is the block's own,
fed at its M9 straps, and leaves out whatever the chip's grid adds above it.
The DRC deck ran on its sample of windows, as the command does for a die of
this size.
