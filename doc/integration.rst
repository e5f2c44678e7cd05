===========================
Arras-GFU integration notes
===========================

Arras-GFU is one flat ASAP7 block, ``arras_gfu``, built from one netlist in two outlines. A0 keeps the slot's
present outline, and B0 cedes an east strip to the growing load-store slot. Both outlines have the same ports, pin
order, constraints and targets, and the chip places either one as a hard block with pins on all four edges.

The present layouts of all five levels (A0, B0, the fast grade, B0 after ECO 1 and B0 after ECO 2) are those of
the closing runs s27, made after the AXI readies gained ``rst_n`` as sampled at their own edge and the macros'
setup and hold checks gained the 10% derate. A0, B0, the fast grade and B0 after ECO 1 are signed off by those
runs, with every own check passing; B0 after ECO 2 is not (section B0 after ECO 2). In s27 the worst setup and
hold slacks at SS and FF are +55.9 and +2.0 ps (A0), +64.4 and +5.6 ps (B0), +23.9 and +3.5 ps (fast grade) and
+63.7 and +5.6 ps (B0 after ECO 1), each worst hold at a macro input, and the worst drop is 1.73%, 1.76%, 1.84%
and 1.76%. Figures below that name an earlier run (s09, s10, s11) come from the layouts of release 1.0 and 1.1,
whose pins, floorplan, grid and chains the present layouts keep, and were not measured again unless s27 is named.
Each figure names the run in ``runs/``, the make target or the view that gave it. Figures that rest on the
typical-only SRAM models are marked as estimates, and what has not been measured is said to be so.

Outlines
========

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - A0
     - B0
   * - die (um)
     - 308.016 x 192.510
     - 269.676 x 192.510
   * - die area (um2)
     - 59,296
     - 51,915
   * - core (um), 1.08 um inside the die
     - x 1.080 to 306.936, y 1.080 to 191.430
     - x 1.080 to 268.596, y 1.080 to 191.430
   * - width to height
     - 1.60
     - 1.40
   * - starting utilization
     - 42.04% (s09)
     - 48.07% (s10)

B0 is A0 less its east strip of 38.340 um. The rest is the same or is rebuilt:

- The height, the rows and the core margin are the same.
- All 18 macros keep their places, because the lane band, the table row and the south band lie inside the span
  common to both outlines (x up to 263.676 um, the B0 width less 6 um).
- North, west and south pins keep their position and layer. East pins keep their order, layer and height, and
  stand on the B0 edge.
- In A0 the bypass registers for ``ls_byp_data`` are held in a region in the east strip. In B0 they are placed
  without a region.
- Placement, the clock tree and routing are done for each outline, so the two layouts differ in their timing. B0
  stitches A0's scan chains flop for flop, and its sign-off holds its ports, logic and pin order to A0's routed
  layout.

Pins
====

Every pin sits on the die edge, centred on a track of its layer (M4 and M5 every 0.048 um, M6 and M7 every
0.064 um). ``flow/pins.py`` places them by these rules:

- North and south pins lie inside the common span, x from 2.000 to 263.676 um, and alternate between M5 and M7.
  West and east pins use M4 and M6. The clocks are on M6, the resets on M4, and the dispatch and bypass pins
  alternate between the two.
- North pins run from lane 0 at the west end to lane 15, 48 pins a lane. Within a lane they take
  ``rf_src_a[i]``, ``rf_src_b[i]`` and ``rf_result[i]`` for each bit ``i`` from the lane's lowest.
  ``rf_result_valid`` stands between lanes 7 and 8. The pins are spread evenly at 0.340 um, and snapping to the
  tracks leaves 0.292 to 0.388 um between neighbours.
- West pins, from the south, are ``axi_rst_n``, ``rst_n``, ``axi_clk`` and ``clk`` about the die's mid-height
  (96.255 um), then the 39 dispatch pins upward in port order from ``disp_valid``, about 0.5 um apart.
- East pins run from ``ls_byp_data[0]`` at the south end to ``ls_byp_data[255]``, then ``ls_byp_valid``, spread
  over the height 4 um clear of the corners, 0.718 um apart on average (0.668 to 0.772 um on the tracks).
- South pins take slots 0.336 um apart. Each chain's ``scan_in`` and ``scan_out`` stand side by side in one of
  the south band's four openings between macros, two chains to an opening. ``scan_en`` sits in tower A's
  channel, and the 120 AXI pins take the free slots at the east end of the span, under the AXI block, in port
  order.

The pin order files ``views/a0/arras_gfu_pins.txt`` and ``views/b0/arras_gfu_pins.txt`` list every pin with its
edge, index along the edge, layer and position. Indices run west to east on the north and south edges and south
to north on the west and east edges. By edge:

.. list-table::
   :header-rows: 1
   :widths: 9 7 15 21 21 14 13

   * - edge
     - pins
     - layers
     - first pin (um)
     - last pin (um)
     - A0 edge (um)
     - B0 edge (um)
   * - north
     - 769
     - M5 385, M7 384
     - ``rf_src_a[0]``, x 2.172
     - ``rf_result[255]``, x 263.484
     - y 192.510
     - y 192.510
   * - west
     - 43
     - M4 22, M6 21
     - ``axi_rst_n``, y 92.268
     - ``disp_pattern_idx[5]``, y 118.524
     - x 0
     - x 0
   * - east
     - 257
     - M4 129, M6 128
     - ``ls_byp_data[0]``, y 4.380
     - ``ls_byp_valid``, y 188.172
     - x 308.016
     - x 269.676
   * - south
     - 137
     - M5 69, M7 68
     - ``scan_in[0]``, x 21.328
     - ``s_axi_rready``, x 263.248
     - y 0
     - y 0

The clocks and resets on the west edge:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - pin
     - layer
     - y (um)
   * - ``axi_rst_n``
     - M4
     - 92.268
   * - ``rst_n``
     - M4
     - 93.276
   * - ``axi_clk``
     - M6
     - 95.248
   * - ``clk``
     - M6
     - 97.232
   * - ``disp_valid``
     - M4
     - 99.516

``rf_result_valid`` is at x 132.828 um on M5. The AXI pins run from ``s_axi_awaddr[0]`` at x 221.916 um to
``s_axi_rready`` at 263.248 um, around the scan pins of chains 6 and 7.

B0 against A0
-------------

``make pin-compare`` compares the pins of B0's routed layout with A0's:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 50

   * - edge
     - pins
     - kept
     - moved
     - held to A0
   * - north
     - 769
     - 769
     - 0
     - position and layer
   * - west
     - 43
     - 43
     - 0
     - position and layer
   * - south
     - 137
     - 137
     - 0
     - position and layer
   * - east
     - 257
     - 257
     - 0
     - order and layer, at the B0 edge

The east edge moved by -38.340 um, and all 257 east pins kept their height as well. The comparison passes with
1,206 of 1,206 pins kept.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 26 22 36

   * - clock
     - pin
     - period
     - relation
   * - ``clk``
     - west, M6, y 97.232 um
     - 943.4 ps (1.06 GHz)
     - core clock
   * - ``axi_clk``
     - west, M6, y 95.248 um
     - 1886.8 ps (530 MHz)
     - from the same source, rising with every other rising edge of ``clk``
   * - both, in shift
     - as above
     - 10 ns (100 MHz)
     - from one source, edge-aligned

Nothing in the block is asynchronous. Paths between the two clocks are timed as single-cycle paths at the core
period, and the block has no crossing logic or synchronizers. The chip must provide:

- ``clk`` and ``axi_clk`` from one source, edge-aligned at the two pins. The block balances ``axi_clk`` to
  ``clk`` inside, so an offset between the pins appears in full on every path between the domains.
- A driver of at least the strength of ``BUFx8_ASAP7_75t_L`` on each clock pin, which the constraints assume.
- The AXI master on ``axi_clk`` or its phase, since the AXI ports are timed against ``axi_clk`` at the boundary.
- A chip clock tree balanced to the block's insertion below. Every port budget counts from the mean clock
  arrival at the block's registers, so a neighbour whose registers are clocked earlier or later than that
  arrival loses the difference from the budget.
- In shift, both clocks at 100 MHz from one source, edge-aligned.

Insertion
---------

The block's own tree starts at each clock pin. ``make clock-check`` measured the routed A0 layout of run s27 at
each corner in its own session, on extracted parasitics with the 5% derates, at every flop and macro clock pin:

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - corner
     - clock
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - SS
     - ``clk``
     - 253.5
     - 285.0
     - 299.7
     - 46.2
   * - SS
     - ``axi_clk``
     - 283.4
     - 296.2
     - 303.1
     - 19.7
   * - TT
     - ``clk``
     - 190.1
     - 212.4
     - 223.3
     - 33.1
   * - TT
     - ``axi_clk``
     - 215.0
     - 224.0
     - 229.1
     - 14.1
   * - FF
     - ``clk``
     - 154.6
     - 171.8
     - 181.5
     - 26.9
   * - FF
     - ``axi_clk``
     - 174.4
     - 182.7
     - 188.1
     - 13.6

- The caps are 350 ps of insertion and 80 ps of skew, and every corner meets them. At SS the latest ``axi_clk``
  pin (``u_axi.g_piece[6].staged[26]``) is 3.1 ps past the plan's aim of 300 ps, and ``clk`` meets it.
- The macro clock pins arrive first (253.5 to 279.1 ps at SS) and set the minimum of ``clk``.
- The mean arrival of ``axi_clk`` lies 11.2, 11.6 and 11.0 ps after that of ``clk`` at SS, TT and FF.
- Registers on port paths lie within 20.2 ps of the mean arrival, against 47 ps allowed (run s09, sign-off's
  ``clocks`` check).
- The timing models carry the insertion of both clocks at each corner as clock-tree path arcs.
- B0 and both ECO levels, at SS in s27: ``clk`` 257.5 to 301.8 ps with 44.3 ps of skew, ``axi_clk`` 290.4 to
  303.4 ps with 13.0 ps, so both clocks are past the aim by 1.8 and 3.4 ps. The mean arrival of ``axi_clk`` lies
  11.7 ps after that of ``clk``. TT and FF meet the aims (``axi_clk`` at most 229.6 and 188.4 ps). B0's port
  registers lay within 10.4 ps of the mean arrival in run s10.

Resets
======

Both resets enter at the west edge, and both are synchronous and active low. ``rst_n`` is sampled by ``clk`` and
``axi_rst_n`` by ``axi_clk``, and the block has no reset synchronizer, so each must come from logic on its own
clock and meet the west input budget. At power-up both are applied together for at least one ``axi_clk`` cycle.
A port accepts nothing while the logic behind it is in reset, apart from the one AXI transfer that the interface
document's Resets section allows at the start of ``rst_n`` (it ends with SLVERR and has no effect). Each reset
alone does this (the interface document's Resets section):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - state
     - ``rst_n`` alone
     - ``axi_rst_n`` alone
   * - operations in flight
     - abandoned, no result appears
     - carry on
   * - dispatch
     - ignored while ``rst_n`` is 0, accepted in the first cycle after
     - accepted
   * - POLY registers and time-out counter
     - POLY registers set to their values after ``rst_n`` (interface document, Address map), time-out counter
       cleared to 0
     - kept
   * - contexts and stream states
     - undefined until each is started or seeded
     - kept
   * - profile and pattern tables
     - kept, apart from a commit in flight
     - kept
   * - staging word
     - kept
     - cleared to 0
   * - AXI transfers in flight
     - end with SLVERR, never take effect twice
     - get no response
   * - ``rf_result``, ``ls_byp_data``
     - hold, with both valids at 0
     - hold

- The core reset is stretched by one ``clk`` cycle before the AXI side sees it, so even a one-cycle ``rst_n``
  pulse reaches an ``axi_clk`` edge.
- ``axi_rst_n`` drops every AXI transfer in flight without a response, so the chip resets the AXI master and its
  interconnect together with it.
- After a scan shift, both resets are applied and the tables are loaded again before functional use.

Port budgets
============

Each budget is the time left to the chip outside the block, counted from the mean clock arrival at the block's
registers. The hand-off constraints give each one against the clock pin of the register nearest that mean
arrival. What the block keeps, after 28 ps of setup uncertainty and the 5% derate, is derived in the
specification's Timing budget section.

.. list-table::
   :header-rows: 1
   :widths: 9 28 11 11 11 16 14

   * - edge
     - ports
     - clock
     - outside (ps)
     - inside (ps)
     - driver assumed
     - load assumed
   * - north
     - ``rf_src_a``, ``rf_src_b``
     - ``clk``
     - 425
     - 467
     - ``BUFx4_ASAP7_75t_L``
     -
   * - north
     - ``rf_result``, ``rf_result_valid``
     - ``clk``
     - 380
     - 510
     -
     - 4 fF
   * - west
     - ``disp_*``, ``rst_n``
     - ``clk``
     - 470
     - 424
     - ``BUFx4_ASAP7_75t_L``
     -
   * - west
     - ``axi_rst_n``
     - ``axi_clk``
     - 470
     - 1,323
     - ``BUFx4_ASAP7_75t_L``
     -
   * - west
     - ``clk``, ``axi_clk``
     -
     -
     -
     - ``BUFx8_ASAP7_75t_L``
     -
   * - east
     - ``ls_byp_data``, ``ls_byp_valid``
     - ``clk``
     - 520
     - 377
     -
     - 6 fF
   * - south
     - ``s_axi_*`` inputs
     - ``axi_clk``
     - 750
     - 1,056
     - ``BUFx4_ASAP7_75t_L``
     -
   * - south
     - ``s_axi_*`` outputs
     - ``axi_clk``
     - 750
     - 1,056
     -
     - 4 fF
   * - south
     - ``scan_en``, ``scan_in``
     - ``axi_clk``
     - 750
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - south
     - ``scan_out``
     - ``axi_clk``
     - 750
     -
     -
     - 4 fF

- Every hold budget is 0 ps, so each input must hold its value until the mean clock arrival, and each output
  changes no earlier than that arrival.
- In shift every port has 750 ps each way at the 10 ns period, on ``clk`` or on ``axi_clk`` for the AXI ports and
  ``axi_rst_n``.
- The A0 sign-off met every budget in both modes at SS, TT and FF, with a worst setup slack of +55.9 ps and a
  worst hold slack of +2.0 ps over the whole block (run s27). The slack at the ports of each edge was not
  recorded by edge.
- In functional mode the scan pins carry no data, and they take the south edge's budget against ``axi_clk``. Each
  chain begins and ends at an ``axi_clk`` flop.
- B0 met every budget in both modes with a worst setup slack of +64.4 ps and a worst hold slack of +5.6 ps
  (run s27).

Supply
======

The block has one supply pair, VDD and VSS. Its grid is built by ``flow/pdn.tcl``:

- M1 and M2 rails follow the standard-cell rows.
- M7 straps of 0.16 um run north-south in VDD and VSS pairs every 10.8 um, with one more strap of each net along
  every macro halo edge in the table row, as tall as the macro's halo and 1 um more at each end.
- M8 (east-west) and M9 (north-south) carry power alone. Their straps are 1.68 um wide, in VDD and VSS pairs
  every 5.4 um, with 1.02 um between the nets. M8 meets M9 and every M7 strap at each crossing.
- The supply pins are the M9 straps, which run the full core height (y 1.071 to 191.439 um). A0 has 56 VDD and
  57 VSS straps (``views/a0/arras_gfu.lef``).

Static drop is judged with the core's supply bumps as sources, each a 16 um pad fed at three points on every M9
strap of its net under it. The bumps are assumed at these positions, from the die's lower left corner:

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 18 18

   * - rail
     - columns, x (um)
     - rows, y (um)
     - A0 bumps
     - B0 bumps
   * - VDD
     - 25 + 50k (25 to 275)
     - 25 + 50k (25 to 175)
     - 6 x 4 = 24
     - 5 x 4 = 20
   * - VSS
     - 50 + 50k (50 to 300)
     - 25 + 50k (25 to 175)
     - 6 x 4 = 24
     - 5 x 4 = 20

The bumps of each rail are 50 um apart, so VDD and VSS columns alternate every 25 um along x. The power taken is
the sustained workload's, with 2.0 mW for each single-port macro and 1.2 mW for each two-port one, that is
14 x 2.0 + 4 x 1.2 = 32.8 mW for the 18 macros. The workload's power is 138.6 mW at TT, 99.6 mW of it in the
macros (run s09, an estimate).

.. list-table::
   :header-rows: 1
   :widths: 16 22 30 32

   * - rail
     - A0 drop
     - worst pin
     - margin to 2% (14 mV at 0.7 V)
   * - VDD
     - 1.57% (11.0 mV)
     - context macro 0
     - 3.0 mV
   * - VSS
     - 1.75% (12.3 mV)
     - stream-state macro 0
     - 1.7 mV

These come from run s09, which gave the same drop as s04. B0's drop is 1.63% on VDD and 1.75% on VSS (run s10). The
block's figure takes the bumps as ideal sources right above it and spends the whole 2% as its own. At the top the
drop limit is shared between the levels, because the chip's drop from its bumps to the block's M9 straps adds to
the block's own. If the chip holds the sum to 2%, its part may be at most the block's margin above. The share given
to the block is set at the top, and a share below the block's measured drop means the block's grid must be
reworked. Bumps placed other than as assumed call for the drop to be run again.

Layers and keep-outs
====================

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - layer
     - use in the block
     - pins
   * - M1, M2
     - cell rails, and signals from M2
     -
   * - M3
     - signals
     -
   * - M4
     - signals, macro pins and macro supply bars
     - west and east
   * - M5
     - signals, macro supply straps
     - north and south
   * - M6
     - signals, clock trunk nets
     - west and east, both clocks
   * - M7
     - signals, clock trunk nets, 0.16 um supply straps
     - north and south
   * - M8
     - power only
     -
   * - M9
     - power only
     - VDD, VSS

Signals and clocks route on M1 to M7 (the router from M2 to M7), and M8 and M9 carry power alone. Supply shapes
may take at most 5% of the tracks of any layer from M3 to M7. Run s04 measured 1.97% on M3, 0.71% on M4, 4.87%
on M5, 0.94% on M6 and 4.27% on M7.

The abstract marks M1 to M9 and the four threshold-voltage implant layers as obstructed over the whole die.
Nothing of the chip routes or is placed over the block on any layer, and each signal pin is reached from outside
the die edge on its own layer. The block's rows start 1.08 um inside the die edge.

Hand-off views
==============

``make handoff`` writes the views of one outline from its routed layout (``VARIANT=b0`` for B0), and ``make
handoff-all`` writes both. They go to ``build/arras_gfu/handoff/`` for A0 and ``build/arras_gfu_b0/handoff/``
for B0. ``make handoff-views`` copies the committed ones into ``views/a0/`` or ``views/b0/``, and the whole
sign-off holds each committed copy equal to a fresh build.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 28

   * - view
     - file
     - kept in
     - contents
   * - abstract
     - ``arras_gfu.lef``
     - ``views/``
     - outline, pins, M9 supply pins, obstructions
   * - timing models
     - ``arras_gfu_SS.lib``, ``arras_gfu_TT.lib``, ``arras_gfu_FF.lib``
     - ``views/``
     - functional mode, one a corner
   * - pin order
     - ``arras_gfu_pins.txt``
     - ``views/``
     - edge, index, layer and position of every pin
   * - GDS
     - ``arras_gfu.gds``
     - build only
     - the merged layout
   * - layout
     - ``arras_gfu.odb``, ``arras_gfu.def``
     - build only
     - the routed database
   * - netlists
     - ``arras_gfu.v``, ``arras_gfu_physical.v``
     - build only
     - without taps and fillers, and with every cell and supply connection for LVS
   * - parasitics
     - ``arras_gfu.spef``
     - build only
     - one extraction, which serves every corner
   * - constraints
     - ``arras_gfu_func.sdc``, ``arras_gfu_shift.sdc``
     - build only
     - each mode with every value resolved

- The pin order is checked against the routed layout before it is copied (``make pin-order-check`` runs the same
  check alone).
- Each timing model is written in a session of its own with only that corner's libraries loaded. With several
  corners loaded, every model would take the slow corner's clock-to-output and hide hold misses at the top.
- The models are written from the functional constraints without their input drivers, so that the clock port's
  driver is not counted into every arc. The chip applies its own drivers. Whether the models already include
  the block's uncertainty and derates has not been checked.
- The constraint files are written with all three corners loaded, so that each budget refers to the register
  nearest the mean clock arrival at every corner, as sign-off picks it.

Estimates
---------

The SRAM Liberty models are typical-only (0.7 V, 25 C). They serve at every corner, and the constraints derate
their delays by 10% early and late and lengthen their setup and hold checks by 10%. These figures are therefore
estimates:

- Every slack on a path that starts or ends at a macro, and so the block's worst setup and hold slack above.
- The arcs of the timing models that involve a macro, and the macro clock pins' share of the insertion.
- The workload power's macro share, and the drop, which also takes the macro powers assumed above.

Scan
====

Every flop is a scan flop in one of 8 chains. ``flow/scan_insert.tcl`` turns each flop into an ``SDFH`` of the
same drive, and ``flow/scan_stitch.tcl`` stitches the chains by location after A0's global placement. B0 takes A0's
chains flop for flop, so both outlines have one chain report (``build/arras_gfu/place/scan_chains.txt``), and
each chain begins and ends at the ``axi_clk`` flop nearest its pins.

.. list-table::
   :header-rows: 1
   :widths: 10 24 24 14 28

   * - chain
     - ``scan_in``, x (um)
     - ``scan_out``, x (um)
     - flops
     - lockup latches
   * - 0
     - 21.328, M7
     - 21.660, M5
     - 845
     - 2
   * - 1
     - 24.656, M7
     - 25.020, M5
     - 845
     - 2
   * - 2
     - 90.876, M5
     - 91.216, M7
     - 845
     - 2
   * - 3
     - 102.972, M5
     - 103.312, M7
     - 846
     - 2
   * - 4
     - 189.660, M5
     - 189.968, M7
     - 845
     - 2
   * - 5
     - 201.756, M5
     - 202.064, M7
     - 845
     - 2
   * - 6
     - 249.104, M7
     - 249.468, M5
     - 845
     - 2
   * - 7
     - 257.532, M5
     - 257.872, M7
     - 846
     - 2

``scan_en`` is at x 96.924 um on M5. The pin positions hold in both outlines. The counts are those of run s09,
6,762 flops and 16 lockup latches in all: each chain passes from ``axi_clk`` to ``clk`` after its first flop and
back before its last.

- ``SDFH`` has only a QN output, so the chain inverts at every flop. The chain report marks each position true
  or inverted. A chain with an odd count of flops ends in an inverter and an even one in a buffer, so
  ``scan_out`` repeats ``scan_in`` exactly as many shifts later as the chain has flops.
- A lockup latch (``DLLx1``) sits wherever a chain passes from one clock to the other. It is transparent while
  the launching clock is low, so it adds no shift.
- Clock gates pass their clock while ``scan_en`` is 1, through their test enable.
- The macros are not scanned, and their contents are undefined after a shift.

To shift, both clocks run at 100 MHz from one source, edge-aligned, with ``scan_en`` held at 1. ``scan_in``
changes after the rising edge and ``scan_out`` is sampled before the next, within the 750 ps budgets of the
shift constraints (``constraints/shift.sdc``). No functional input or reset is needed during the shift.
``scan_en`` is a constant in each mode's constraints (0 in ``func``, 1 in ``shift``), so its change between modes
is not timed.

``make scan-sim`` shifts loads of address bits through every chain of the placed netlist, or of the routed one in
the whole sign-off, with every functional input unknown, and compares every flop and every ``scan_out`` with
what it should hold. On the routed A0 netlist of run s09 it made 175,896 comparisons without a mismatch.
On the routed B0 netlist of run s10, on the same chains, it made as many comparisons without a mismatch.

Fast grade
==========

The fast grade, ``arras_gfu_b0_fast``, is B0 closed again with ``clk`` at 1.2 GHz, for SoCs whose DSP core runs at
that clock. It is a drop-in for B0:

- The die is B0's, 269.676 x 192.510 um, and every pin keeps B0's place, layer and order on all four edges.
  ``make pin-compare VARIANT=b0_fast`` found 1,206 of 1,206 pins kept against B0's layout (run s11), and the
  sign-off configuration freezes ports, pins, pin order and outline to B0's routed layout.
- The function, the latency of 7 cycles, the throughput of one operation a cycle, the modes and the port names
  are B0's. The netlist is synthesized again from the same RTL at the new period, so the cells, placement,
  clock tree, grid over the stream-state pair and routing differ from B0.
- The scan chains are stitched on the grade's own placement: 8 chains of 845 or 846 flops with 16 lockup
  latches, each beginning and ending at an ``axi_clk`` flop, as in A0 and B0. The chain order is in the grade's
  own chain report (``build/arras_gfu_b0_fast/place/scan_chains.txt``).

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - item
     - B0
     - fast grade
   * - ``clk``
     - 943.4 ps
     - 833.3 ps (1.2 GHz)
   * - ``axi_clk``, edge-aligned, half the core clock
     - 1886.8 ps
     - 1666.6 ps (600 MHz)
   * - scan shift, both clocks
     - 10 ns
     - 10 ns
   * - north input (``rf_src_a``, ``rf_src_b``)
     - 425 ps
     - 375.5 ps
   * - north output (``rf_result``, ``rf_result_valid``)
     - 380 ps
     - 335.7 ps
   * - west input (``disp_*``, ``rst_n``, ``axi_rst_n``)
     - 470 ps
     - 415.2 ps
   * - east output (``ls_byp_*``)
     - 520 ps
     - 459.4 ps
   * - south, each way, in ``func`` (``s_axi_*``, scan pins)
     - 750 ps
     - 662.5 ps
   * - port registers from the mean clock arrival
     - 47.2 ps
     - 41.66 ps

The budgets count from the mean clock arrival at the block's registers, with the same drivers and loads as
B0's. In shift every port keeps 750 ps each way at 10 ns. The constraints are the same two files, with the
period and the budgets set for the grade (``CLOCK_PERIOD_PS`` and the five budget variables), and the hand-off
constraints of the grade hold them resolved.

The closing run of the grade (s27) met every budget in both modes at SS, TT and FF, with a worst setup slack of
+23.9 ps at SS and a worst hold slack of +3.5 ps at FF. ``make clock-check`` measured its routed layout at each
corner in its own session:

.. list-table::
   :header-rows: 1
   :widths: 12 16 18 18 18 18

   * - corner
     - clock
     - min (ps)
     - mean (ps)
     - max (ps)
     - skew (ps)
   * - SS
     - ``clk``
     - 247.2
     - 273.3
     - 290.4
     - 43.2
   * - SS
     - ``axi_clk``
     - 260.1
     - 264.8
     - 268.8
     - 8.8
   * - TT
     - ``clk``
     - 183.9
     - 205.9
     - 218.2
     - 34.4
   * - TT
     - ``axi_clk``
     - 198.3
     - 201.3
     - 205.6
     - 7.3
   * - FF
     - ``clk``
     - 148.8
     - 168.6
     - 180.3
     - 31.6
   * - FF
     - ``axi_clk``
     - 162.0
     - 165.2
     - 169.7
     - 7.7

- The largest insertion at SS is 290.4 ps (``clk``) and 268.8 ps (``axi_clk``), inside the plan's aim of 300 ps,
  against B0's 301.8 and 303.4 ps, so a chip that swaps B0 for the fast grade balances its clock tree to these
  figures.
- The mean arrival of ``axi_clk`` lies 8.5 ps before that of ``clk`` at SS, 4.6 ps before it at TT and 3.4 ps
  before it at FF.
- Registers on port paths lay within 19.9 ps of the mean arrival at SS, against 41.66 ps allowed (sign-off's
  ``clocks`` check in s11).

Supply and views
----------------

The supply pins, bumps and layers are B0's. The drop is judged with 2.27 mW for each single-port macro and 1.36
mW for each two-port one, and the workload runs at 833.3 ps. The workload's power is 158.3 mW at TT, 112.6 mW of it in the macros, an
estimate (run s11). The drop is 1.84% on VDD (12.9 mV, at context macro 3) and 1.78% on VSS (12.5 mV, at a cell
rail in the east part of the die), inside the grade's aim of 13.0 mV a rail. The stream-state pair has M5 straps
every 2.4 um in this grade alone, which took its VSS drop from 14.1 to 10.2 mV (run r04). Supply shapes take at
most 4.43% of the tracks of M3 to M7 (M5, ``make floorplan-check``). The margin to 2% is 1.1 mV on VDD and 1.5 mV
on VSS, and it bounds the share of the drop that the chip may take above the block, as for A0 and B0.

``make handoff VARIANT=b0_fast`` writes the grade's views to ``build/arras_gfu_b0_fast/handoff/``, and the
committed abstract, timing models at SS, TT and FF and pin order are in ``views/b0_fast/``. The abstract equals B0's
but for its title line, and the pin order equals B0's. The timing models differ from B0's, so the chip's timing must use the
grade's own.

B0 after ECO 1
==============

B0 after ECO 1, ``arras_gfu_b0_eco1``, is B0 with a late change in its register block, in which a STATUS write
clears the table time-out count. A0 and the fast grade keep release 1.1's function.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - part
     - ID (0x0000)
     - STATUS (0x0004)
   * - A0, the fast grade and B0 of release 1.1
     - 0x47465501
     - read-only, and a write ends with SLVERR
   * - B0 after ECO 1
     - 0x47465502
     - a write is answered OKAY, and with ``s_axi_wstrb[1]`` at 1 it clears the time-out count (``[15:8]``)

Software tells the parts apart by the ID's low byte, 0x01 for release 1.1 and 0x02 for B0 after ECO 1. The
interface document gives the rules of the write in its section STATUS write (B0 after ECO 1).

B0 after ECO 1 is a drop-in for B0:

- The die is B0's, 269.676 x 192.510 um, with B0's pins, pin order and layers on every edge.
- The clocks, port budgets, latency of 7 cycles and throughput of one operation a cycle are B0's.
- The placement and clock tree are B0's apart from the patch, which adds 12 gates at the inputs of the changed
  registers, removes none and routes 32 nets again. Every other net keeps B0's wiring. The ``clk`` insertion at SS
  is 257.5 to 301.8 ps with 44.3 ps of skew, as in B0's final layout (``make clock-check``).

``make eco VARIANT=b0_eco1`` builds the ECO's layout from B0's final layout, which carries spare cells. ``make
handoff-views VARIANT=b0_eco1`` then builds its hand-off views and copies the abstract (``arras_gfu.lef``), the
timing models at SS, TT and FF and the pin order into ``views/b0_eco1/``.

The closing run s27 gave SIGNOFF PASS with 31 checks passed, among them timing in both modes at SS, TT and FF
(setup +63.7 ps, hold +5.6 ps at FF), the static drop (1.76%), DRC, LVS, equivalence to the patched RTL and its
synthesis, the bench with the STATUS write run, all planted faults, ``frozen`` against B0 and the patch's goals
(12 cells added, none removed, 32 nets rerouted).

B0 after ECO 2
==============

B0 after ECO 2, ``arras_gfu_b0_eco2``, is B0 after ECO 1 changed again in the metal layers alone. POLY 0 resets to
0x001D100B and the ID reads 0x47465503; everything else behaves as in B0 after ECO 1. The interface document gives
the reset values by release.

It is a drop-in for B0 after ECO 1 in every view but the masks it changes:

- Die, pins, pin order, clocks, port budgets, latency and throughput are B0's.
- Every cell, filler and spare stays where it is. The patch takes eight OR2 spares of the set beside the POLY
  registers and adds, removes, resizes and moves no cell.
- ECO 2 changes five layers: M1, V1, M2, V2 and M3. Sign-off's ``frozen`` check of closing run s27 found 0 changes
  on the base layers and on V0, V3 to V9, M4 to M9 and Pad. M1 changes only through the enclosures of the V1 vias
  added and removed, all of which lie within the pins' own M1, so the drawn M1 is the same; a chip team that
  counts drawn shapes can reuse the M1 mask, one that counts vias on both layers remakes it.
- The worst setup slack is +48.8 ps at SS in s27 (B0 after ECO 1: +63.7 ps), on a POLY 0 register through its
  new gate. Hold at FF is +5.6 ps.

``make eco VARIANT=b0_eco2`` builds the layout from B0 after ECO 1's final layout, and ``make handoff-views
VARIANT=b0_eco2`` its views into ``views/b0_eco2/``. The closing run s27 passed 30 checks, among them ``frozen``,
the goals (0 cells added, removed, resized or moved, 20 nets rerouted), DRC, LVS and the drop (1.76%). Its
sign-off equivalence left one stream register undecided at the check's fixed SAT limit; the flow's own proof of
the final netlist against the patched RTL passes, and the level is listed as not signed off in ``signoff/pending``.

Not yet measured
================

- The port slack of each edge, which sign-off met but did not record by edge.
- Whether the timing models hold the block's uncertainty and derates.
