First layouts against sign-off
==============================

The current netlist (27,815 cells) went through every stage to GDS, and
sign-off's layout, timing and deck checks ran on the results, a group at a
time. Each run took about 3 minutes for the whole flow on 8 threads.

The first layout passed the placement, grid, macros and routing checks. The
timing checks passed setup and hold in the functional mode at SS, TT and FF,
and the clock check, with the port registers within 8.5 ps of the mean
arrival. Two checks failed:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 9 pins over; worst u_page_library.u_fill_gate.u_icg/SE
              0.4355 ns (at most 0.32), rebuffer434/Y 0.4243 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: wt_ready
   FAIL  slack        39 of 42 items passed
         fail output_setup/shift/SS: -3.497 ns (at least 0), rst_n to wt_valid

The slews are on the scan_en tree. The functional constraints hold scan_en
at 0, so the flow's timer sees no slew on it and the repair left INVx1
drivers on long nets, while sign-off checks the slew anyway. The flow now
frees scan_en and test_mode for its electrical repairs and reads the
constraints again afterwards. ``wt_ready`` drives the output register's load
enable directly, and sign-off wants a buffer at every port that switches, so
every port now gets one at placement (372 inputs and 317 outputs).

The shift-mode miss is in the constraints, not in the layout. The reset's
bound of 1,000 ps from ``rst_n`` holds in both modes, and in shift mode the
output budget of ``wt_valid`` is 4,000 ps, which leaves -3,000 ps for the
path. The path itself takes 434 ps. It stays open until the shift
constraints bound the reset to the shift period.

=====================  ===========  ===========
Check                  First        After fix
=====================  ===========  ===========
electrical             10 of 13     13 of 13
slack                  39 of 42     39 of 42
hold at FF             5.6 ps       8.5 ps
worst setup (func)     met          met
lvs                    not run      7 of 7
routing                6 of 6       6 of 6
=====================  ===========  ===========

The DRC deck and the grid that passes it are in the run record *Power grid and static drop*. Not yet
checked: the static drop (it needs the workload run), and everything in the
function and logic groups, which other runs cover.
