Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported faults that they could show. A second review of the plan, also done
by reading alone, added the cases S1 to S5. The final revision changed the
architecture, so its specification and plan were reviewed again in the same
way, by a reviewer who had no part in them, which added the cases F1 to F5.
Release 1.2 makes the final revision take a header with a reserved bit set
as malformed. That change was worked through in the same way against its
RTL. None of the cases failed, and C1 records the cases worked. The
1.2 GHz grade, the one-lane derivative and the power recovery of the final
revision were each reviewed on their own, and their rows are in the
sections after the findings. Each row gives the failing case, its severity,
what the design does about it and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A DMA that never starves fills the input FIFO ahead of the issue
       stage, so a code beat waits there and its latency settles near 18.
     - serious
     - ``code_tready`` follows the issue schedule. A code beat is accepted
       only when its first pair can issue within two edges.
     - ``workload`` (``latency_cycles`` at most 12)
   * - R2
     - Rounding the sum and then the product rounds twice (0x3F81 + 0x3B7F
       at scale 0x3F80 gives 0x3F82 instead of 0x3F81), and an 8-bit
       intermediate exponent overflows on 0x7F7F + 0x7F7F at scale 0x3F00.
     - serious
     - Both values are multiplied by the scale exactly, the products are
       added exactly and rounded once. Exponents carry 10 bits.
     - ``arith``, lane unit test
   * - R3
     - In the final revision an outlier beat after the code beats holds
       their issue and adds a cycle of latency.
     - serious
     - The outlier beat follows the header. Its values join the lanes at
       the round stage.
     - final revision ``workload``, outliers in every block
       (``latency_cycles`` 11, limit 12)
   * - R4
     - A separate group header beat costs one cycle per group, so one-block
       groups with outliers run at 12.8 weights per cycle.
     - serious
     - Group fields ride in the first block header of the group.
     - final revision ``workload``, outliers in every block
       (``weights_per_kcycle`` 16000)
   * - R5
     - With one lane a code beat takes four issue cycles, so latency is
       exactly 12 and no stage is left for distance.
     - serious
     - ``LANES`` is chosen from trial synthesis with this cost in view.
     - ``workload`` latency figure at the chosen value
   * - R6
     - Only the lookahead started a copy, so after reset the first group's
       page was never copied and issue held forever. A page made stale by a
       fill hung the same way.
     - serious
     - At each group's first header its own page is checked, and a miss
       copies it and holds issue until the copy's last write.
     - ``groups`` (cold start), ``fill`` (resident page refilled)
   * - R7
     - A fill into page 3 during its copy into half B was written after the
       copy's reads, and B stayed valid with the old row.
     - serious
     - A fill into page p marks a copy of p in progress as stale, so it ends
       with its half invalid.
     - ``fill``
   * - R8
     - ``rst_n`` falls between edges while ``code_tready`` is high, the
       registered ready stays high to the next edge, and the DMA counts a
       beat that the reset drops. The same holds for ``fill_ready``,
       ``wt_valid`` and ``ring_out_valid``.
     - serious
     - These four outputs are gated by the asynchronously asserted output
       of their domain's reset synchronizer.
     - ``core_reset``, ``ring_reset``
   * - R9
     - With control held in both domains, a core reset alone restores the
       core's decode enable while the ring still reads the old value.
     - serious
     - Control lives in the core domain, and a ring read returns the core's
       snapshot.
     - ``core_reset``, ``ring``
   * - R10
     - A buffered trunk from the west edge reaches the east taps about
       230 ps late, so the west port registers lie far from the mean
       arrival.
     - serious
     - Port registers are held within 30 ps of the mean. As built, the tree
       builder's balanced tree stands in for the planned mid-strip trunk and
       holds them within 16 ps at SS.
     - sign-off clock and port skew items after the clock tree
   * - R11
     - A gather macro is 16.72 um wide, so M9 straps at a 20 um pitch can
       miss it.
     - serious
     - M8 straps of both rails cross the macro row and stack down to the
       macros' M4 strips.
     - sign-off grid and IR drop checks, floorplan check of macro supply
       pins
   * - R12
     - The credit loop is 11 edges, so twelve credits leave no room and
       spending a spare stage drops the rate.
     - serious
     - The credit count follows the loop length as built (see S1).
     - ``workload`` throughput, ``stall``
   * - R13
     - A fill into the copy's source page just before the copy starts
       delays the copy by a cycle and stalls the next group.
     - minor
     - Fills into that page wait from the copy's trigger to its last read.
     - ``fill``
   * - R14
     - Ring out was registered at the east edge, far from ``ring_clk``'s
       small tree.
     - minor
     - Ring out is registered in the input region and its route is timed
       against the 4 ns budget.
     - sign-off timing of the ring ports
   * - R15
     - For pages A, B, B, C the rule "the idle half served the previous
       group" picks the half still in use.
     - minor
     - The idle half is the one that the current group does not read.
     - ``groups``
   * - R16
     - M5 and M7 run north-south, so they carry no east-west bus over the
       macro row.
     - minor
     - Only M6 carries east-west buses over the row. Repeaters sit in the
       band.
     - global route congestion, see the run records
   * - R17
     - The budget table reversed the SRAM derate and left out OCV on the
       clock insertion.
     - minor
     - Corrected in the plan.
     - none needed
   * - S1
     - With more credits than the loop needs, a stall leaves results queued
       ahead of every new one, so latency stays at 13 or 14 after any
       stall.
     - serious
     - The credit count equals the unstalled loop length, and the output
       buffer has that many entries.
     - ``stall``
   * - S2
     - In the final revision, with an outlier beat in every block, a code
       beat that holds the issue register for two cycles blocks the pop of
       the next beat, and the rate falls to 12.8 weights per cycle.
     - serious
     - The unpacker pops one beat per cycle into a one-beat code register,
       and holds each block's scale until its last pair has issued. The
       base revision is built this way.
     - final revision ``workload`` at 16000 with the early B of F1
   * - S3
     - After a core reset in mid-block the unpacker reads a code beat as a
       header and stays misaligned by whole blocks.
     - serious
     - After a malformed header all beats up to the next ``code_tlast`` are
       discarded. After a core reset the stream restarts at a layer's first
       header.
     - ``malformed``, ``core_reset``
   * - S4
     - A second ring write to this node arrives while the first is still
       crossing, and is lost or corrupts the crossing data.
     - serious
     - One write waits in the node. A newer decode enable replaces it and
       error clear requests are merged.
     - ``ring``, ring node unit test
   * - S5
     - A core reset clears a snapshot while the ring side captures it, so a
       ring read returns a value that never existed.
     - serious
     - Only the handshake's control flops are reset. Payload registers are
       held until the far synchronizer has cleared the old request, and the
       minimum reset length covers that.
     - ``ring_reset`` (the simulator shows only clean values, so the
       capture window itself rests on the structure)
   * - F1
     - With outliers in every block and the base revision's ready rule, B is
       taken at the edge after A's second issue, so the next A waits behind
       the outlier beat and a block takes 5 cycles (12.8 weights per cycle).
       Taking B early only in blocks with outliers gives 14.2 on a stream
       that alternates counts of 0 and 1.
     - serious
     - In the final revision a code beat is taken when at most two pairs are
       left ahead of it, in every block, so the port takes a beat at every
       edge. B's latency becomes 11. The base rule is kept under a generate
       condition.
     - final revision ``workload`` (``weights_per_kcycle`` 16000 and
       ``latency_cycles`` at most 12), base equivalence with the frozen RTL
   * - F2
     - A side path that shifts only when a pair issues falls out of step with
       the lanes after any gap in issue, so the last block of a layer loses
       its outlier and takes the previous block's.
     - serious
     - The side path shifts at every edge like the lanes' valid bits, and the
       round register loads only for a valid pair. The plan states this.
     - final revision ``outliers``, ``stall`` and ``random`` runs
   * - F3
     - A beat lost in a layer's last block leaves that layer without
       ``wt_last`` and makes the next layer's first header malformed, so the
       claim that the stream resynchronizes at the next layer is false.
     - minor
     - The specification now says where resynchronization happens and that
       the next layer can be lost. No logic change.
     - ``malformed``
   * - F4
     - STATUS busy is unsettled while the block holds a header whose block
       has issued nothing, so software polling busy after clearing decode
       enable cannot be checked.
     - minor
     - The specification defines busy as a copy in progress or an issued
       pair's credit out, and says that held beats do not count. No logic
       change.
     - ``ring``
   * - F5
     - The plan's cell estimate for the round-stage replacement left out 48
       of the 64 compares and the 256 2:1 selects.
     - minor
     - Corrected in the plan, with the trial synthesis count of the final
       RTL.
     - trial synthesis of the final revision
   * - C1
     - In the final revision a beat taken in the header slot with any of
       bits [31:30] and [63:59] set enters the FIFO with bit 0 of its tag
       cleared, so both parse states see it as malformed. A group's first
       header with bit 59 set raises the format error and is discarded with
       every beat up to the next later ``code_tlast``, and one that carries
       its own ``code_tlast`` goes on discarding past it. Code and outlier
       beats with every reserved position set reach the FIFO unchanged,
       because the accept side is not in its header slot then. A reserved
       bit on a layer's last block discards through that block's B beat, so
       the layer ends without ``wt_last``, as with any malformed header
       there, and the next layer decodes.
     - none
     - None needed. The screen is a few gates ahead of the FIFO and adds no
       register, so latency, throughput and the ready rule are unchanged.
       It lengthens the paths from ``code_tdata`` to the FIFO and to the
       ready register, which the changed layout must meet within the
       450 ps input budget. From spare cells it missed that by over 200 ps,
       so four new cells carry the accept side's check (plan, *Reserved
       header bits*).
     - ``malformed`` (each reserved bit alone at four places in a layer,
       with and without outliers and with the header's own ``code_tlast``,
       in both revisions), ``ring`` and ``core_reset`` (ID),
       final revision ``workload`` (16000, at most 12), sign-off slack of
       the patched layout (+21.9 ps at SS on ``code_tdata[62]`` to
       ``code_ready_q``), the base revision's netlist equal to release
       1.1's

Speed grade at 1.2 GHz
----------------------

The plan's section on the 1.2 GHz grade and its limits were reviewed by
reading, with the requirements, the plan, the limits and the records of
release 1.2, against the budgets, at limits and mode changes, and in
ordinary operation. Each finding was checked against the RTL and records and
fixed in the plan. The rows keep that review's identifiers S1 to S5, which
are distinct from the rows S1 to S5 above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan moved the exponent compare and swap into the scale stage,
       but ``cbd_lane_datapath`` already registers ``a_is_larger``, the
       shift distance and the exponent base there. At 0.833 ns the scale
       stage (+59.5 ps at 1.0 GHz) would land near -107 ps and the add stage
       (+25.2 ps) near -89 ps, so the named move gains nothing.
     - serious
     - One scale register per datapath beside its products, the zero masks
       and sticky bit formed in the scale stage, and each lane stage
       budgeted in ps (plan, *Speed grade at 1.2 GHz*).
     - setup of each lane stage at placement and at sign-off, against the
       start (run record *Release 1.3 grade*)
   * - S2
     - SLVT on whole lane stages breaks the 35% cap, since the lane
       datapaths are about 17,000 of 38,296 placed cells.
     - serious
     - SLVT only where synthesis and repair find a failing cone, never on
       registers, clock gates or clock buffers, and the share reported at
       synthesis and after layout.
     - the floorplan check's ``slvt`` and ``slvt_placement`` items on the
       grade's layout (run record *Release 1.3 grade*)
   * - S3
     - Limits that scaled the port budgets to 45%, 50% and 35% of 0.833 ns
       (375, 417 and 292 ps) were kinder than the tile's 450, 500 and 350 ps,
       which a faster block clock does not shorten.
     - serious
     - The grade keeps 450, 500 and 350 ps, and 500 ps on other ports. Only
       the period and the macro power change.
     - sign-off ``sdc``, ``constrained`` and ``slack`` of the grade
   * - S4
     - From the port, ``header_good`` was reached in 210 ps and
       ``code_ready_q`` 162 ps later, with about 60 ps more for the reserved
       bit patch: 432 ps against about 330 ps left at 0.833 ns.
     - serious
     - The accept side goes into a region beside the pins, the reserved-bit
       check is synthesized with the accept logic, and the path has its own
       budget of about 300 ps.
     - setup at SS of the code stream at placement and at sign-off, and the
       floorplan check's ``input_region`` item
   * - S5
     - A speed parameter set only at synthesis is invisible to sign-off,
       whose bench, coverage, mutants and ``rtl`` check would read the
       1.0 GHz RTL against a rebalanced netlist.
     - serious
     - ``SPEED_1G2`` takes its default from the macro ``CBD_SPEED_1G2``,
       set only in the grade's design description.
     - sign-off ``bench``, ``coverage``, ``mutants``, ``rtl`` and ``equiv``
       of the grade, the 1.0 GHz netlists byte-identical to release 1.2's,
       and the port trace against release 1.2's RTL

One-lane derivative
-------------------

The plan's section on the one-lane derivative and its limits were reviewed
by one reviewer, with the requirements, the plan, the limits, the RTL and
the specification of release 1.3, looking for faults in ordinary operation,
at limits and mode changes, and against the budgets. Three faults were
found, and each was fixed in the plan. The acceptance rule, the credit loop,
the outlier positions, the layer ends, the copy hiding, the pin counts, the
power and the cell estimate were traced and held.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The derivative's outline and pins were never held. Its limits carry
       only the die aspect (3.6 to 4.4), so any outline of that shape and any
       pin order would have passed sign-off.
     - serious
     - The outline and pin order are fixed at the derivative's own RTL
       freeze, and the floorplan check holds its die and pin order. Each of
       the two items was seen to fail once.
     - floorplan check of the derivative (items die and pin order), seen
       failing in the derivative's record (run record *Release 1.4: one-lane
       derivative*, section *Floorplan check*)
   * - D2
     - The plan said that the derivative used the same scripts, which found
       the macros by query. That was untrue. The floorplan script stopped
       unless it found 4 library and 8 gather macros, and it held the
       two-lane areas (4,762 and 22,408 um2) as constants, which would have
       rebuilt the two-lane core around the derivative at about 37%
       utilization. The floorplan check and the spare plan expected twelve
       macros and two lanes.
     - serious
     - The scripts take the areas from the scan-inserted netlist, and the
       macro count, the pairs and the row from the query and from
       ``LANES``, with no second set for the derivative. The three released
       layouts rebuild to the same DEF.
     - DEF checksums of the released layouts after the change, in the
       derivative's run record (run record *Release 1.4: one-lane
       derivative*, section *Shared scripts*)
   * - D3
     - The outline arithmetic confused the core with the die, took the die
       width for the length of the macro row, and counted 14 um for the
       16 um pin channels. Its stated range of outlines reached a die aspect
       of 3.50, outside the limits, and the band of 15 to 20 um that it
       promised under the macros is out of reach within them.
     - serious
     - The outline is derived with the flow's formula (plan, *One-lane
       derivative*, *Derived outline*). The core is 395.280 x 99.360 um,
       the macro row ends at x = 296.064 um, the lane region is 101.4 um
       long and the band 15.36 um high. At 51% no core on the 2.16 um step
       that keeps the die aspect at 3.6 or more gives a band above 17.52 um.
       Congestion is judged on that outline at global route.
     - the derivative's floorplan record and global-route congestion map
       (run record *Release 1.4: one-lane derivative*, section *Outline and
       global route*)

Power recovery of the final revision
------------------------------------

The plan's section on the power recovery of the final revision was reviewed
by one reviewer, with the requirements, the plan, the limits, the macro
views and the RTL, testbench and records of release 1.4, looking for faults
in ordinary operation, at limits and mode changes, and against the budgets.
The gates' enable timing, read data after an idle cycle, reset, the
four-state check, scan shift, a fill and a copy in the same cycle, the ring
reads, the power breakdown (56.0, 32.3, 1.5 and about 15.3 mW) and the
outline, pin, SLVT, cell and drop figures were traced and held. Two faults
were found, and each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate built from ``cbd_clock_gate`` (``ICGx1``) driving one 25 fF
       macro clock pin takes about 135 ps at SS and gives an edge of about
       280 ps, past the views' 227 ps. The 50 ps lead that the clock tree
       gives the macro pins would sit behind the gate. The macro pins would
       then arrive about 90 ps late at SS and 12 ps late at FF, and 2,168
       macro inputs would need hold cells in the band, where hold at FF is
       +3.7 ps.
     - serious
     - The gate is an ``ICGx4``, sized for the pin (about 82 ps at SS and a
       138 ps edge). The 50 ps lead is held at the macro clock pin by
       placing the gate's clock input earlier on the tree by the gate's own
       delay. Each macro pin's lead at SS and FF and the hold cells on
       macro inputs are recorded beside release 1.4's (plan, *Power
       recovery of the final revision*, *Gate size and macro lead*).
     - the clock report's macro lead per pin at SS and FF, sign-off hold at
       FF and the count of hold cells on macro inputs, in release 1.5
       sign-off of ``utrera_cbd_final`` (run record *Release 1.5 power
       recovery*)
   * - P2
     - The saving (8 to 14 mW) and the target (96.0 mW) were first taken
       from the decode cycles only. Sign-off averages over the whole
       workload run of 6,973 cycles, with the fill of 1,024 writes and nine
       copies, where the gates save about 9.5 mW (library) and 13.2 mW
       (gather), about 82 mW in all. The library gates alone (95.6 mW)
       would have met 96.0 mW with every gather gate stuck open.
     - serious
     - The saving is counted from the enable counts of the run that
       sign-off measures. The target is at most 86.0 mW, which needs both
       sets of gates, and each macro's clock power in sign-off's
       per-instance report is checked against its enable count.
     - sign-off ``power`` of the final revision and the per-macro table of
       enable counts and clock power, in release 1.5 sign-off of
       ``utrera_cbd_final`` (run record *Release 1.5 power recovery*)

Macro clock gates across the family
-----------------------------------

The plan's section on carrying the macro clock gates into the 1.2 GHz grade
and the one-lane derivative was reviewed by one reviewer, with the
requirements, the plan, the locked limits and the RTL, Makefile and records
of release 1.5, looking for faults in ordinary operation, at limits and
mode changes, and against the budgets. The gates' enables in the grade
(each a register or a short cone from registers, about 640 ps of budget at
0.833 ns, none from a port), scan shift, reset, stalls, the pin references
of the frozen layouts, the clock pin figures, the base estimate, the enable
counts, the spare counts, utilization and the SLVT rule were traced and
held. Two faults were found, and each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The plan gated the base revision too. The gated base netlist fails
       the proof against the RTL of the freeze, which CI runs on the laid-out
       base netlist: its macro clock pins are gated, and the 528 capture
       flops hold on 3,901 of the run's 6,973 cycles. Proving a netlist
       built with the define at 0 instead would tie the shipped base
       revision to its freeze only by a port trace.
     - serious
     - The base revision is not gated. It stays the frozen fallback,
       byte-identical to release 1.4, with its power recorded. Gating it is
       a change after the freeze, for the day that it is chosen to ship
       (plan, *Macro clock gates across the family*).
     - the base revision's netlist and final DEF checksums against release
       1.4, and its proof against the RTL of the freeze in CI and in
       release 1.6 sign-off of ``utrera_cbd`` (run record *Release 1.6 sign-off*)
   * - F2
     - The derivative's target of 61.0 mW was sized for a range of run
       lengths, but its workload run is 9,973 cycles (release 1.4 sign-off),
       where the estimate is about 57.1 mW and the final revision's margin
       gives 59.6 mW. A layout with one half's gather gates stuck open
       (about 60.3 mW) would have passed. The grade's 103.2 mW was the final
       revision's target scaled by the clock, not taken from its own run of
       7,058 cycles (about 98.0 mW estimated, 102.3 mW with the margin).
     - serious
     - The targets come from each configuration's own run and enable
       counts, with the final revision's margin of 4.4%: at most 102.3 mW
       for the grade and at most 59.6 mW for the derivative.
     - sign-off ``power`` of ``utrera_cbd_final_1g2`` and
       ``utrera_cbd_final_1l`` and each record's per-macro table of enable
       counts and clock power, in release 1.6 sign-off (run record
       *Release 1.6 macro clock gates*)

Designed clock distribution
---------------------------

The plan's section on a designed clock distribution was reviewed by one
reviewer, with the requirements, the plan, the earlier findings and the
flow, clock scripts, records and README of release 1.6, looking for faults
in ordinary operation, at limits and mode changes, and against the budgets.
Port registers within 30 ps of the mean, a double-width trunk on M6 in the
band, the range of the builder's latency option, the macro pin edges, the
derivative's counts by query, ``ring_clk``, shift mode through the gates,
the scan crossings and the tap spread of 5 ps were traced and held. Five
faults were found, and each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix in the plan
     - Covered by
   * - T1
     - A macro clock pin sits at the macro's north end, 85 to 100 um up its
       channel from the band, and its ``ICGx4`` takes about 82 ps at SS. A
       gate fed from a band tap two or three levels above the registers
       puts the macro pin 10 to 40 ps after the registers instead of 50 ps
       ahead, the release 1.5 case with 2,168 macro inputs needing hold
       cells.
     - serious
     - Each macro gets its own branch, fed early from the distribution and
       matched among the macros, ending at its gate beside the pin (at the
       pin in the base revision).
     - the clock report's macro pin leads at SS: 40.6 to 65.2 ps in the
       final revision's second attempt, 50.0 to 69.2 ps in the others (run
       record *Release 1.7 clock distribution*)
   * - T2
     - Building each tap's net on its own repeats release 1.5's mid-strip
       trial: separately built nets are not balanced against each other
       (332 ps apart, port registers 133 ps from the mean, 3,561 hold
       misses), each build replaces the trees that it names, and most sinks
       sit behind gates.
     - serious
     - The script says how every branch is balanced (one build, then pads
       matched in levels and trimmed in delay), the hand-placed cells are
       dont_touch before the build, ``ring_clk`` is built with the rest, and
       the build is shown first on the final revision's placement.
     - the trial on the final revision's placement in the run record
       *Release 1.7 clock distribution*: tap spread, register means of
       every branch and port registers at the clock tree stage and on
       extracted wires
   * - T3
     - The insertion target of 85% was derived from 30 ps a level, but the
       records show 36 to 45 ps a level, and a distribution point at the
       sinks' centroid near x = 300 um makes every path about 585 um long.
     - serious
     - The distribution point sits at the midpoint of the taps' span, and
       the insertion target is below release 1.6's.
     - the insertion at SS against release 1.6, by the clock report and the
       router's own report: missed by 6 to 62 ps in every attempt, so every
       configuration keeps the tree
       builder's tree (run record *Release 1.7 clock distribution*)
   * - T4
     - The clock report's targets would fail a configuration that the ship
       rule sends back to the builder's tree, and ``make final-checks`` runs
       inside sign-off, so the fallback could not sign off. Hold at FF "no
       worse" compares figures set by where the hold repair stopped.
     - serious
     - The ship rule decides the tree. A designed tree is held to the
       targets, a builder's tree keeps release 1.6's clock checks, and hold
       is compared by class before the repair and as hold cells after it.
     - the clock report on each configuration's shipped tree in release 1.7
       sign-off, and its failure on the final revision's first designed
       attempt (run record *Release 1.7 clock distribution*)
   * - T5
     - Laying out every configuration again breaks the checks that held the
       base and final revisions to release 1.5's DEFs, which covered F1.
     - serious
     - F1 rests on the base netlist and its proof against the RTL of the
       freeze. The base revision is laid out again from that netlist, its
       floorplan stage equal to release 1.6's, and gets its own full
       sign-off.
     - the base netlist (``3c4e8b94``) and its proof against the freeze in
       CI, the floorplan and final DEF checksums of all four, and release
       1.7 sign-off of ``utrera_cbd`` (run record *Release 1.7 sign-off*)
