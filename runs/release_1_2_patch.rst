Release 1.2 patch
=================

Release 1.2 makes the final revision treat a header with a reserved bit set
as malformed and gives it the ID 0x43424403 (plan, *Reserved header bits*).
The change is a patch on the release 1.1 final layout, which make rebuilds
from commit ``bd31ad4``. The rebuilt DEF matched the checksum that
``flow/release_1_1_final.md5`` records, and its total wire (493,283 um at
detailed route) is the figure of the release 1.1 sign-off. The DEF of the
release 1.1 run itself was not kept, so the checksum was taken from this
rebuild and checked against those figures, not against that file. With one
digit of the recorded checksum changed, ``make REVISION=final release-1-1``
stopped with ``build/final/flow/7_eco.def: FAILED``, and with a commit that
the clone lacks it stopped with ``release-1-1: FAIL, commit 0123abc of
release 1.1 is not in the history of this clone``.

All layouts below came from ``flow/patch.tcl`` on that rebuild, with
``THREADS=8``. Slacks are the flow's own on extracted wires unless a line
says sign-off.

Spare cells alone
-----------------

The accept side's path from the code stream through the tag compare to
``u_unpacker.code_ready_q`` had 86 ps of setup slack at SS in release 1.1,
and ``header_good`` of the accept side leaves the tag compare at 1,041 ps of
that 1,289 ps budget. The reserved bits reach the middle of the strip as
late as the tag bits do, over repeater chains that were sized for the FIFO
alone. Three layouts built the whole check from spare cells:

==========================================  ================  ==================  =================
Where the reserved-bit check was built      header_good path  FIFO tag bit 0      Cause
                                            (ps, SS)          (ps, SS)
==========================================  ================  ==================  =================
``gather_channels_0``, next to the header   -302.4            -172.0              last repeater of
logic, bits taken after their last                                                bit 61 (INVx1)
repeaters                                                                         took 130 ps with
                                                                                  the new branch;
                                                                                  AO22x1 100 ps
``page_sequencer_0``, at the bits' middle   -234.5            -107.9              INVx1 repeater
repeaters                                                                         110 ps, INVx2 and
                                                                                  AO22x1 driving
                                                                                  70 and 40 um
                                                                                  back, 65 and
                                                                                  138 ps
``west_1`` beside the input buffers, two    -261.0            -134.3              each spare BUFx2
spare buffers carrying the result east                                            hop of about
                                                                                  80 um took 105 to
                                                                                  114 ps
==========================================  ================  ==================  =================

The worst of them, from the first layout::

    450.0  830.6 ^ input external delay
    51.6   890.6 ^ input4765/Y (BUFx2_ASAP7_75t_L)
    ...
    130.0 1138.7 ^ rebuffer732/Y (INVx1_ASAP7_75t_SL)
    86.2  1224.9 v spare_gather_channels_0_AOI21x1_0/Y (AOI21x1_ASAP7_75t_R)
    46.4  1271.3 ^ spare_gather_channels_0_NAND2x1_1/Y (NAND2x1_ASAP7_75t_R)
    53.1  1324.4 v spare_gather_channels_0_AOI22x1_0/Y (AOI22x1_ASAP7_75t_R)
    99.9  1424.3 v spare_gather_channels_0_AO22x1_0/Y (AO22x1_ASAP7_75t_R)
    ...
    -302.4   slack (VIOLATED)

Seven bits need at least three levels of two-input spare gates and an AND
into ``header_good``, about 100 ps before any wire, and the nearest cluster
is 43 um from the header logic. The check therefore cannot be built from
spares within the 86 ps, and release 1.2 is not metal-only. The FIFO's tag
screen, with about 250 ps, and the ID bit, on the 10 ns ring clock, stayed on
spare cells.

New cells for the accept side
-----------------------------

Four SLVT cells do the check: two ``NAND3x2`` and a ``NOR3x2`` halfway along
the strip at x = 159.5 um, where each reserved bit passes a repeater and the
channel has free sites, and an ``AND2x4`` next to the cell that makes
``header_good``. The first tree target, at the bits' first repeaters at
x = 80 um, had no free site, and the placer moved the cells 73 um east. The
script takes out the fill within 2 um and one row of each new cell (164 fill
cells), locks every other cell for the detailed placer, and fills the gaps
again (131 fill cells). During the route of the 28 changed nets every other
net is special, so the router cannot move it. Without that, a first route
moved three neighbouring nets near ``gather_channels_0``.

Patched paths, before (release 1.1 rebuild) and after, worst path from the
code stream or ring ports to each group of registers:

==========================================  ==============  ==============  ==============  ==============
Registers                                   Setup SS        Setup SS        Hold FF         Hold FF
                                            before (ps)     after (ps)      before (ps)     after (ps)
==========================================  ==============  ==============  ==============  ==============
``u_unpacker.code_ready_q``                 +86.1           +25.0           +80.6           +88.5
``u_unpacker.accept_state_q[*]``            +125.7          +65.6           +63.9           +71.9
``u_input_fifo.entry[*][0]``                +257.1          +74.3           +41.5           +58.1
``u_ring_node.out_flit[0]`` (ring clock)    +5,005.7        +4,925.3        +121.8          +122.3
==========================================  ==============  ==============  ==============  ==============

Sign-off measured the first of them at +21.9 ps at SS, which is now the
block's worst setup path::

    PASS  slack        42 of 42 items passed
        setup/func/SS: 0.021914 ns (at least 0), code_tdata[62] to u_unpacker.code_ready_q$_DFF_P_/D

The patch
---------

==============================  =================================================  ================================
Part                            Cells                                              Nets
==============================  =================================================  ================================
Accept side header check        new ``patch_set_30_31_59_gate``,                   7 reserved-bit repeater nets,
                                ``patch_set_60_61_62_gate`` (``NAND3x2``),         ``header_good`` (now only into
                                ``patch_reserved_clear_gate`` (``NOR3x2``),        the AND2), 4 new
                                ``patch_header_good_gate`` (``AND2x4``)
FIFO tag bit 0                  ``gather_channels_0``: ``NAND2x1_0``,              tag bit 0 at its last repeater,
                                ``NOR2x1_0``, ``INVx2_0``, ``AOI21x1_0``           3 ``QN`` nets of
                                                                                   ``accept_state_q``, 4 new
ID bit 0                        ``gather_channels_0``: ``OAI22x1_0``,              address bits 32 and 33
                                ``OAI21x1_0``; inverter ``_53946_`` tied low       inverted, address 39:34
                                                                                   ORed, 2 read-data nets, 2 new
==============================  =================================================  ================================

The tie-low net of ``gather_channels_0`` is the 28th changed net. ``make
spare-list`` marks the six spares as used in ``doc/spares.csv``, and
``doc/spares_left.csv`` gives the counts left by region and type.

The wires of the 28 nets grew from 685 to 1,113 um (by layer, M2 21 to 21,
M3 20 to 74, M4 104 to 78, M5 65 to 164, M6 458 to 605, M7 16 to 171). They
lie on M1 to M7 with vias V1 to V6, before and after, so those masks change.
Every base layer changes at the four new cells and the refilled gaps. V7,
M8, V8 and M9 are held. Sign-off's frozen check from the release 1.1 layout
reported::

    PASS  frozen       8 of 8 items passed
    cells_added 4, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

The equivalence check of the patched netlist against the resynthesized RTL,
``tools/equiv.sh`` on the patched database, ended ``EQUIVALENT (exit 0)``,
and sign-off's ``equiv`` and ``rtl`` passed on it.

Picture
-------

``doc/images/final/patch.png`` shows the patch's nets in yellow over the
placement, with the spare clusters in green.

.. image:: ../doc/images/final/patch.png

What a new placement would have cost
------------------------------------

The release 1.1 flow, run from its own scripts on the release 1.2 RTL
(``make REVISION=final eco`` in a scratch tree of commit ``bd31ad4`` with
``rtl/`` of this release, ``THREADS=8``), placed and routed the final
revision anew:

==============================  ==================  ==================
Figure (flow's own)             Patch               New placement
==============================  ==================  ==================
Worst setup SS (ps)             +14.8               +30.6
Worst hold FF (ps)              +4.0                +4.3
Design area (um2)               28,568              28,569
Wire (um)                       493,710             490,951
Masks changed                   see above           all
==============================  ==================  ==================

A new placement meets timing with more margin, but every mask changes and
the layout would be new to sign-off. That layout was not signed off.

Not checked
-----------

The patch's DRC windows are counted in the record *Release 1.2 sign-off*.
The three spare-only layouts were not signed off, and their figures are the
flow's own.
