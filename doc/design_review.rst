=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it: pin counts and areas against the
floorplan, budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Every
row below was shown with its failing case, and the specification carries the fix. Rows DR-1 to DR-9 come from the
first review, R2-1 to R2-3 from the second, and SP-1 to SP-3 were found while the specification was written.
Rows R3-1 to R3-4 come from a third review, of the changes made after RTL freeze: the request copy in the register
block, the registered read piece of the pattern table, and the scan pins' budget against ``axi_clk``. Rows FG-1
to FG-4 come from the review of the fast grade's plan, and rows ECO-1 to ECO-5 from the review of ECO 1 on B0, each
in a table of its own below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - North pins spread over 16 lane columns of the full A0 width put the 96 pins of lanes 14 and 15 at x = 268 to
       306 um, and the south AXI pins under a block reaching x = 306 um, all outside B0.
     - serious
     - Every north and south pin, and the lane, table and south bands, lie inside the span common to both
       outlines.
     - CI floorplan check of pin sides and the x bound, and the A0 to B0 pin comparison with no move on the north,
       west and south edges.
   * - DR-2
     - ``rst_n`` cleared the live-value table while the stream states were said to survive. A CRC state written to
       copy 1 was lost when the table pointed back at copy 0, and the next continue read an older state.
     - serious
     - ``rst_n`` abandons every operation in flight, and contexts and stream states are undefined after it until
       a start or seed step. Profile and pattern tables survive.
     - Bench run with interleaved CRC streams, ``rst_n`` in mid-traffic, then start steps and continues checked
       against the model, and an operation in the first cycle after the reset.
   * - DR-3
     - With a toggle handshake, ``axi_rst_n`` alone cleared the request toggle and the core made a write nobody
       asked for, and ``rst_n`` alone cleared the acknowledge toggle and the last write ran again.
     - serious
     - Four-phase level handshakes only, each side clearing its half while either reset is asserted, and the
       outcome of a transfer in flight at each reset stated in the interface document.
     - Bench runs asserting each reset alone after an odd number of completed transfers, during operations, with
       an access in the first cycle after each reset.
   * - DR-4
     - An AXI read of a profile set during a sustained syndrome workload waited for a cycle free of profile reads,
       none came, and the in-order AXI port hung.
     - serious
     - A table access that finds no free cycle within 64 core cycles ends with SLVERR and leaves the table
       unchanged. Register accesses never wait.
     - Bench run of table reads and writes during a workload using those tables: SLVERR within the bound, results
       undisturbed, and a STATUS read completing afterwards.
   * - DR-5
     - The shipped ``fakeram_256x64`` model ORs each write into the old word, so reloading a coefficient 0x0002 with
       0x0001 left 0x0003.
     - serious
     - The project has its own models of all three macro types, and read data is used only in the cycle after its
       read.
     - Bench cases: a profile reloaded with a different value and then used, and a stream continued three or more
       times at least four operations apart.
   * - DR-6
     - One clock gate per die-wide group: the P6 gate at the north-east tap reached lane 0's result registers
       291 um away, 130 to 160 ps after ungated flops, breaking the skew cap or the port-register rule.
     - serious
     - Each gated net goes to the tree builder, which gives it a balanced subtree of its own from a gate placed
       among its registers. The tile copies of the gates were not built: the skew in the case came from a gated
       net left unbalanced across the die, and a balanced subtree removes it in either outline.
     - ``make clock-check`` on the routed layout of A0 and of B0 at SS, TT and FF, with insertion at most 350 ps
       and skew at most 80 ps at every flop and macro clock pin, and sign-off's port-register check.
   * - DR-7
     - Pattern channels of about 12 um for 1,030 pins, where four macros of 521 signal pins each face every
       channel (2,084 pins) beside 600 to 880 um2 of stage logic and hold padding.
     - serious
     - Channels of about 28 um, towers of 189 x 94 um in all, the staged AXI word routed once per tower. Stage
       registers move north of the towers if global routing overflows.
     - Floorplan, global placement and global route of A0 and B0, with channel density and overflow at the channel
       mouths after hold repair at FF.
   * - DR-8
     - The distance-1 forward select came from ``gfu_dispatch`` at the west edge and took about 340 ps to lane 15,
       pushing the syndrome loop to about 940 ps against 870 ps usable.
     - minor
     - Each lane group registers its own copy of the P3 controls in its P2 bank.
     - Placed timing at SS from those registers through the forward mux, and the bench's back-to-back syndrome
       steps on one context.
   * - DR-9
     - At 8 lanes a GF operation takes two P3 passes, leaves in cycle 8, and a GF-only workload gives 500
       operations per 1,000 cycles, against 7 cycles and 1,000.
     - minor
     - Superseded by R2-3. The lane count is fixed at 16.
     - First synthesis at 16 lanes with its cell count in the run table, and the sustained-workload figures held
       to the limits.
   * - R2-1
     - A one-cycle ``rst_n`` pulse between two ``axi_clk`` edges cleared the core's acknowledge without the AXI
       side seeing any reset, and the core carried out the still-raised request again.
     - serious
     - The core reset is stretched to two ``clk`` cycles before the AXI side sees it, so every pulse covers an
       ``axi_clk`` edge.
     - Bench one-cycle ``rst_n`` pulses on both ``axi_clk`` phases, during AXI traffic.
   * - R2-2
     - The staged table word after an SLVERR or ``rst_n`` was not defined, so a driver could not tell whether to
       repeat only the failed commit or the whole word.
     - minor
     - Settled: staging is kept after SLVERR and ``rst_n`` and cleared only by ``axi_rst_n``, so the commit write
       alone can be repeated.
     - Bench case: staged pieces, a commit ending with SLVERR, ``rst_n``, then the commit write alone.
   * - R2-3
     - The 8-lane option puts GF results on the port in cycle 8, against the 7-cycle limit.
     - serious
     - Settled: the lane count stays 16 and the 8-lane option is removed, because 16 lanes are accepted at any
       cell count and 8 lanes would need 8 cycles.
     - The latency figure of every bench run and the first synthesis at 16 lanes.
   * - SP-1
     - The H-tree of 16 taps centred on the die has tile columns 76.5 um wide in A0 (67 um in B0), while lanes are
       16.4 um and lane groups 65.5 um wide over the common span. Lanes 4, 9 and 14 (x = 65.5 to 81.9 um, 147.4 to
       163.8 um and 229.3 to 245.6 um) straddle tile boundaries in A0, lanes 4, 8 and 12 in B0, and so do three of the four
       per-quarter gates. The CI check that each gated net stays in one tile fails in both outlines.
     - minor
     - The trunk ends at the centre of the common span and the tap columns sit at the lane-group centres, so tile
       columns coincide with lane groups in both outlines. The tower channels are placed inside tile columns 1 and
       2, and the A0 east strip hangs on the column-3 taps.
     - CI check of gated nets per tile in A0 and B0, and the clock-tree run at SS.
   * - SP-2
     - The B0 width is 1.708 x sqrt(17,600 + C) um for C um2 of cells. At C = 6,000, the low end of the estimate,
       B0 is 262.4 um wide and the south band as drawn (stream pair side by side 41 um, towers 189 um, AXI block
       32 um) fills it to the edge. At C = 5,000 B0 is 256.7 um and neither the 262 um north pin row nor the south
       band fits.
     - serious
     - The common span is set at RTL freeze to the B0 width less 6 um, and the stream-state pair is stacked in a
       23 um column, so the south band needs about 227 um plus the AXI block.
     - CI floorplan check of the x bound against the frozen outline, and the B0 floorplan with its pin comparison.
   * - SP-3
     - A POLY write is done at ``clk`` edge E-1 and acknowledged. ``rst_n`` is 0 at E alone and E+1 is an
       ``axi_clk`` edge. The AXI side first sees the stretched reset at E+1, so its request is still high before
       E+1, and a core half on the bare ``rst_n`` is out of reset at E+1 and writes POLY again. POLY then holds the
       written value after the reset instead of 0, and a timed-out table access replayed the same way leaves
       STATUS counting a time-out from before the reset.
     - minor
     - The core's half of the handshake and the table-access sequencer take the same stretched reset as the AXI
       side sees.
     - Bench one-cycle ``rst_n`` pulses on both phases during a POLY write and during a timing-out table access,
       checking POLY and the time-out count are 0 afterwards.
   * - R3-1
     - AW, W and AR are accepted at one edge ``A``. The write goes first, so a POLY read behind a commit whose macro
       is free at ``A+8`` answers at ``A+18``, 9 ``axi_clk`` cycles, against 8 for a register access; a table read
       behind a waiting commit answered at ``A+98`` against 48 cycles, and a read whose macro was free only from
       ``A+4`` to ``A+11`` ended with SLVERR where the time-out window promised OKAY.
     - serious
     - The interface counts the bounds and the time-out window of a read accepted with a write from the write's B
       handshake, which the request copy and the table read already follow.
     - Closed. ``+test=table_busy`` accepts AW, W and AR at one edge behind a waiting or timing-out commit: POLY
       and STATUS reads, and profile and pattern reads whose macro is free only inside the window counted from
       B. It fails on ``tests/cases/read_before_write.patch``, ``read_window_after_commit.patch`` and
       ``table_window_short.patch``. A read accepted with AW alone, before W, is not posted by the bench.
   * - R3-2
     - The specification said a table read takes one more ``clk`` cycle than a commit, against 8 and 6 in its own
       table.
     - minor
     - Corrected to one more ``axi_clk`` cycle (two ``clk`` cycles).
     - The table read span of the ``axi`` bench run.
   * - R3-3
     - No reset case reaches a table read in the two cycles after its macro read, where the request copy and the
       registered piece added states.
     - minor
     - None in the design: a scratch run of the register block with ``rst_n`` and ``axi_rst_n`` at every offset gave
       SLVERR, OKAY with the data, or no response as the interface states.
     - Closed. ``+test=core_reset`` sweeps one- and two-cycle ``rst_n`` pulses across profile and pattern reads
       on both phases, landing in the read-data cycle and the registered-piece cycle, and ``+test=axi_reset``
       does the same with ``axi_rst_n``, each with a read in the first cycle after the reset. They fail on
       ``tests/cases/core_reset_read_kept.patch`` and ``axi_reset_read_kept.patch``.
   * - R3-4
     - Comments in ``constraints/func.sdc`` and ``flow/stage.tcl`` still say the scan inputs carry no timed path in
       functional mode, or are timed against ``clk``, and the flow's port-register report leaves the scan ports out.
     - minor
     - Closed. The comments say that the scan data ports are timed against ``axi_clk`` in functional mode, and
       the flow's port-register report counts them (the scan enable, held constant, is left out).
     - Read-through. The report's counts (1,694 ``clk`` and 372 ``axi_clk`` port registers) did not change, as
       every chain's first and last flop is an AXI-block flop that another port already reaches.

Fast grade
==========

These rows come from the review of the fast grade, B0 closed again at 1.2 GHz, before its first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - FG-1
     - ``rst_n`` reached the dispatch P1 flops with +36.5 ps and the pattern macros with +65 ps in A0's sign-off
       (s06). With the 415.2 ps west budget at 833.3 ps a west input path loses 55.3 ps, so the flop ends would
       fall to about -18.8 ps. ``rst_n`` can't be registered, because an operation in P5 would still leave a
       valid result, and moving the macro clocks later costs the hold at the macro inputs.
     - serious
     - A buffer tree designed from the west pin was tried and lost 5.4 ps against the tree that synthesis and
       the repair stages build (r03), so the grade keeps the latter. The slack of these paths follows the clock
       arrival at the pattern macros more than the buffering. The macro clock arrivals were not moved, so the
       hold at the macro inputs is as timed at FF by the flow and by sign-off.
     - Every stage's report and ``make worst-paths`` list the ``rst_n`` paths at SS (p08 -7.7 ps before repair,
       r02 +36.6 ps, r04 +27.0 ps routed). Sign-off ``slack`` at SS and FF in s11.
   * - FG-2
     - The starting point (-61 ps over 221 endpoints) was measured on A0, while the grade is B0, whose bypass
       registers, east budget and strip differ.
     - minor
     - Restated from the released B0 layout timed at 833.3 ps: -48.1 ps over 333 endpoints, led by the
       permutation network's P4 registers (185) and the stream unit (84), with the ``rst_n`` paths at +8.4 ps.
     - The first placement of the grade (p08), whose failing ends are recorded by unit.
   * - FG-3
     - Only the die area held the outline, so a 280.0 x 185.4 um die would pass and be no drop-in. The port
       window was written as 41.7 ps, rounded the kind way.
     - minor
     - Goals on die width and height (269.676 x 192.510 um) stand in the grade's limits, and the configuration
       freezes ports, pins, pin order and outline against B0's routed layout. The window is 41.66 ps.
     - ``goals`` and ``frozen`` in every whole run (s11), and ``make pin-compare`` against B0 on all four edges,
       which fails on ``tests/cases/pins_b0_fast_east_moved.def``.
   * - FG-4
     - Everything in B0's drop scales with frequency, so VSS goes from 12.25 to about 13.9 mV (1.98%), 0.13 mV
       under the limit, and the worst pin lies at a stream-state macro.
     - minor
     - The first fast layout read 14.1 mV on VSS at stream-state macro 0, most of it on M8 between the pair and
       the nearest VSS bump column. The pair got M5 straps every 2.4 um for the fast grade (r04), which gave
       12.9 mV on VDD and 12.5 mV on VSS, inside the 13.0 mV aim. No stream logic was added.
     - ``--only grid,ir`` on the routed layouts of r02 and r04 with the drop split by layer before and after
       (r04), and ``ir`` in s11. The same run on the placed layout can't judge the drop, because sign-off
       extracts routed wires for it (r02).

ECO 1 on B0
===========

These rows come from the review of ECO 1, the STATUS write added to B0's routed layout. The review worked cases
through the ECO's description, the released interface notes, register block and AXI slave, and B0's sign-off
configuration. The function held, since the clear is taken from the core side's copy of the request and the
count's increment after a time-out can't share an edge with it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ECO-1
     - B0's final database has filler in every free site, because the finishing stage fills before writing it. The
       ECO places its new cells with every start cell locked, so no site is free and none of them can be
       legalized.
     - serious
     - All filler is removed before the edits and put back after routing. The ECO's ``[frozen]`` table excepts it,
       with the reason.
     - The ECO stage's log (716,328 filler cells removed, fill put back after routing, runs e02 and e04), and
       ``frozen`` in the ECO's whole run.
   * - ECO-2
     - A ``nets_rerouted`` goal set from the nets whose pins change fails on the first run, because the router
       also moves neighbouring wires and clock trunks, whatever their wire type. A moved trunk shifts clock
       arrivals far from ``u_regs``, and B0 has +5.8 ps of hold at FF in sign-off (s10). Sign-off's ``placement``
       check does not see wires.
     - serious
     - Only the changed nets are routed. In a session from the DEF every other wired net is held as special
       wiring, and the changed nets' wiring is spliced into the edited DEF. The goal counts every net that is
       created, deleted, or gains or loses a pin (31 for the patch at the register inputs), and hold at FF is
       judged on the whole design.
     - The routing step's check, which found 0 of 61,531 held nets changed (run e04). The ``nets_rerouted`` goal
       and whole-design hold at FF in the ECO's whole run.
   * - ECO-3
     - An assertion in the bench that a clear and an increment never meet would name signals inside the design,
       which the bench may not do, and the gate-level runs have no such scope, so their build would fail.
     - minor
     - The assertion is an immediate assertion in the patched ``gfu_regs.sv``.
     - The assertion, active in the patched bench's Verilator runs. ``+test=status_write`` issues clears right
       after time-outs, with the STATUS write accepted at the next ``axi_clk`` edge after the SLVERR is taken.
   * - ECO-4
     - A STATUS write whose clear is carried out at the first ``clk`` edge at which ``axi_rst_n`` is sampled 0
       gets no response, because the AXI side is reset there. The released interface notes named only POLY
       writes and commits as effects that can land under ``axi_rst_n``, so the notes and the model would keep
       the old count while the RTL gives 0.
     - minor
     - The STATUS write joins that rule. Its clear takes effect only if the core carried it out at or before the
       first edge at which ``axi_rst_n`` is sampled 0.
     - ``+test=status_write``, with the first edge at which ``axi_rst_n`` is sampled 0 at the edge that raises
       the request to the core, at the clear's edge and after it, for resets of one and two ``axi_clk`` cycles,
       and a STATUS read in the first cycle after each reset.
   * - ECO-5
     - B0's die-area goal stands only in B0's configuration, which the ECO's can't include. Its name, files,
       views and ``[frozen]`` table against A0, which keeps the logic, would clash, and frozen logic would fail
       on a functional change.
     - minor
     - The ECO's configuration carries the goal itself (``die_area_um2`` at most 51,916).
     - ``goals`` in the ECO's whole run.

The review also noted that the new hold paths run from the core side's gated copy of the request into the ungated
count flops, not from the AXI side's request registers. They are timed with the rest, since hold at FF is judged
on the whole design. In run e04 the flow's timing gives +8.1 ps of hold at FF over the whole design, as on B0's
final layout.

Test weaknesses
===============

These rows come from the mutant and sign-off runs rather than from a review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T-1
     - A lane's ``valid_p3`` is stuck at 1 out of reset (the mutant of ``valid_p2`` at its reset mux, and the
       variant with ``valid_p2`` reset to 1). The lane's P3 clock gate then stays open, and every reader of the
       lane's result qualifies it with the dispatch valid pipeline, so no port shows the change and the
       sign-off bench cannot catch it.
     - minor
     - None in the design. A bench that looks inside the RTL checks the reset state instead. Sign-off's mutant
       run simulates a flattened copy of the design, where that bench can't be built, so the mutant still
       survives there.
     - ``make reset-state`` (CI and ``make signoff``): every pipeline valid bit is 0 after an edge with
       ``rst_n`` low, and each lane's valids follow dispatch. It fails on
       ``tests/cases/lane_valid_p3_stuck.patch``.
   * - T-2
     - The sign-off runs showed ``faults`` as not applicable, so no whole run showed that the bench still
       catches the bugs that its cases were written for.
     - minor
     - Each such bug is a ``[[fault]]`` of every sign-off configuration: the AXI commit guard, the two read
       windows and the read order of R3-1, the two read cancellations of R3-3, the two four-state reset cases
       and the lane valid above.
     - The ``faults`` check of every whole run.
   * - SP-1
     - Eight POLY 0 gates for ECO 2 should come from one set beside the POLY registers.
     - major
     - Register-width sets of 8 AND2 and 8 OR2 beside five register banks; ECO 2 takes all eight OR2 gates from
       the POLY bank's set, 5.2 to 17.2 um from their registers.
     - The ECO stage's log (``build/.../eco/netlist.txt``) and run s21's goals (0 cells added).
   * - SP-2
     - Spare inputs under held M2 wiring can't be reached in a metal-only change (run e01).
     - major
     - M2 blockages over every spare input column while B0 routes first, released before the repairs.
     - ``make spare-check``: 11,897 free M2 tracks over 2,900 spare inputs at B0's close, at least 2 over each; 0
       router violations in ECO 2's route (runs s18 to s21 record).
   * - SP-3
     - The asserted reset loads the ``rst_n`` tree, and a net routed again whole changes its delay to every load
       and every layer that its wires use.
     - major
     - The term is taken from a net off the pattern-macro branch (``net2032`` on the present base, five buffer
       levels below the asserted reset), and keeps its wiring with a new branch. A net that loses a pin is cut at
       it instead of being routed again, so ECO 2 changes M1, V1, M2, V2 and M3 alone; ``layers`` in ``frozen``
       lists every other layer.
     - ``make eco-slack`` (s27): ``net2032``'s worst setup +99.6 ps before and +94.2 ps after, 114 endpoint checks
       outside the patch move by at most 6.5 ps, all through ``net2032``; worst setup +63.7 ps (B0 after ECO 1) and
       +48.8 ps (B0 after ECO 2) at sign-off, at a POLY 0 register. ``frozen`` 22 of 22 in s27.
   * - SP-4
     - A taken spare must leave dont_touch before it is edited.
     - minor
     - The ECO stage clears dont_touch on each taken spare and takes it off its tie nets.
     - The ECO stage log of run s21's layout (8 spares taken).
   * - SP-5
     - No set may sit inside a macro channel, and a change there needs the base layers.
     - minor
     - Channels found by query; sets placed outside them; the specification gives the distance in a channel
       (67.6 um in B0).
     - ``make spare-check``, and its failing case without set general36 (25 registers beyond 20 um).
   * - SP-6
     - In the fast grade the spare cells take sites that its tree builder had used, so the tree is built anew,
       and two clock buffers land at a rail end that stops at a permute macro's halo, 9.9 um beyond the last VSS
       stack. The rail is fed from one side there, and VSS drops 2.20% (s19).
     - major
     - While the tree is built, each row end more than 5.4 um (half the strap pitch) beyond the last stack of
       either rail is blocked, in the fast grade only. B0's tree has no buffer there, and B0's layout is the
       same with the rule in place.
     - The fast grade's closing run s25.
