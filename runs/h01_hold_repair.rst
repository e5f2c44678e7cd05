h01: hold repair by cause
=========================

r01's repairs added about 5,100 hold buffers against the specification's estimate of 2,900, with a repair
margin of 10 ps over the constraints' 8 ps of hold uncertainty. We classified the cells that the hold passes
added on one build (the baseline below, the netlist before the request copy on the first grid), fixed the
causes, and rebuilt. The builds were made in a working copy, and ``signoff run --only timing`` was run on each
routed layout. The changes landed in commit 4c9530b.

Classification
--------------

Each repair cell was traced to the ends that it delays and classed by the end's hold slack at FF before that
stage's repair. "Meets the margin" means the end already met it.

.. list-table::
   :header-rows: 1
   :widths: 40 11 11 11 11 16

   * - ends (mode, pin, clocks)
     - ends
     - cells
     - missed
     - meets the margin
     - cause
   * - SI, clk to clk (shift)
     - 1,815
     - 2,101
     - 41
     - 1,223
     - chain neighbours with almost no wire; padding of ends that met
   * - D from input ports under the north and west pins
     - 536
     - 1,005
     - 648
     - 323
     - inputs may change at the mean clock arrival; 20 to 40 ps short at FF
   * - D, clk to clk
     - 206
     - 257
     - 0
     - 184
     - padding
   * - macro pins, ``axi_clk`` to ``clk`` (staged write word)
     - 204
     - 231
     - 7
     - 208
     - padding
   * - SI, ``axi_clk`` to ``axi_clk``
     - 138
     - 149
     - 1
     - 59
     - as for ``clk``
   * - macro pins, ``clk`` to ``clk``
     - 129
     - 148
     - 0
     - 144
     - padding
   * - D from AXI input ports
     - 64
     - 87
     - 71
     - 16
     - as for the north inputs
   * - the rest (outputs, ``clk`` to ``axi_clk``, scan inputs, untraced)
     - 69
     - 96
     - 14
     - 59
     -
   * - all
     - 3,161
     - 4,074
     - 782
     - 2,220
     -

More than half of the cells went to ends that already met the margin, because the repair pads ends that pass
narrowly. Macro pins needed little: their clock arrives about 20 ps ahead of the flops, and a flop's 45 ps
clock-to-output covers the 50 ps of hold. The specification's estimate of 2,900 cells on macro inputs does not
hold. In the baseline, chains 6 and 7 began at ``axi_clk`` flops while both modes time the scan ports on
``clk``, and their first paths missed hold by 45 to 62 ps.

Changes
-------

- Hold repair pads only the ends under its margin (``repair_hold`` in the layout hooks).
- ``HOLD_MARGIN`` 10 to 5 ps: on one netlist, hold at FF fell from the placement estimate to the extracted
  wires by at most 10.5 ps, and by more than 5.5 ps at 1% of the ends near failing. ``ROUTED_HOLD_MARGIN`` 5 to
  6 ps: sign-off read hold up to 5.7 ps worse than the flow on extracted wires, mostly through delay cells.
- The constraints are read once the clock nets have wires, since the register that sets the port budgets'
  reference is chosen as they are read. Chosen on bare nets it lay 6 ps off the mean at FF.
- Each input buffer ahead of a hold miss becomes the shortest delay cell that covers it with 100 ps of setup
  left (``delay_inputs``). The scan inputs are timed at 750 ps of the core period in functional mode, which
  leaves a window of 7 to 25 ps between setup at SS and hold at FF, so their buffers are sized in pairs for the
  most slack on the worse side.
- Chains start and end at the ``clk`` flops nearest their pins.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - after
   * - cells added by hold repair (tree / global route / routed)
     - 4,135 (1,919 / 1,914 / 302), 266 um2
     - 1,296 (654 / 530 / 112), 87 um2
   * - all delay cells, swapped input buffers included
     - 4,711, 304 um2
     - 1,774, 145 um2
   * - final cells and cell area
     - 60,407, 8,337 um2
     - 57,716, 8,204 um2
   * - routed setup at SS, hold at FF in both modes (flow)
     - +0.1, +3.7 ps
     - +3.0, +1.0 ps
   * - sign-off hold at FF, func and shift
     - +1.3, +1.3 ps
     - +1.6, +1.6 ps
   * - sign-off setup at SS
     - +6.8 ps
     - +4.4 ps

What did not help: balancing the scan inputs after the tree and at global route (the window drifts several ps
between stages: routed hold -2.8 ps); changing one cell at a time on extracted wires (steps too coarse,
+0.2 ps); a first version left one scan input at -0.25 ps in sign-off while the flow read 0.0.

The scan inputs remain the tightest hold and setup ends in functional mode, by a few ps either way. Their
paths carry no data while ``scan_en`` is 0, but the limits give the south pins a 750 ps budget in both modes,
so they are timed as they are.
