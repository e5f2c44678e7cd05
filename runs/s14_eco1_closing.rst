s14: closing run of B0 after ECO 1
==================================

``make signoff VARIANT=b0_eco1 SIGNOFF_FLAGS=--record`` at commit 2aa23df, after the fixes of s13, on the ECO's
layout rebuilt with the filler's supplies connected. The whole target took 46 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 483 s
           note: placement: frozen.except allows 43 changes
   PASS  grid         7 of 7 items passed, 505 s
   PASS  equiv        6 of 6 items passed, 677 s
   PASS  slack        36 of 36 items passed, 718 s
   PASS  lvs          7 of 7 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 804 s
   PASS  ir           2 of 2 items passed, 1852 s
   PASS  mutants      2 of 2 items passed, 1937 s
   PASS  drc          3 of 3 items passed, 2025 s
           note: the deck ran on 108 of the die's 540 windows; --seed draws others
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 213 (at most 170) [open: ...]
   PASS  faults       10 of 10 items passed, 410 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN arras_gfu_b0_eco1 (not signed off): 30 passed; open: goals; not applicable: antenna, levels, record

Every check passed but the goal on rerouted nets, which stands in ``signoff/pending`` (s13). The run wrote the
level's 16 rows of ``runs/signoff.csv``. The own checks of ``make signoff`` all passed.

.. list-table::
   :header-rows: 1

   * - figure
     - B0 (s10)
     - B0 after ECO 1 (s14)
   * - setup slack, worst of both modes and three corners
     - +65.1 ps
     - +51.0 ps (SS)
   * - hold slack
     - +5.8 ps (FF)
     - +5.8 ps (FF)
   * - cells added, removed, resized, moved (``frozen``)
     -
     - 53, 43, 0, 0
   * - nets rerouted (``frozen``)
     -
     - 213, goal 170 (open)
   * - placed cells, cell area
     - 58,229, 8,282.8 um2
     - 58,239, 8,283.5 um2
   * - static drop VDD, VSS
     - 1.63%, 1.75%
     - 1.63% (11.4 mV), 1.75% (12.2 mV)
   * - power on the workload at TT (estimate)
     - 139.7 mW
     - 139.8 mW, 99.5 mW in the macros
   * - port registers from the mean arrival
     - 10.4 ps
     - 10.4 ps
   * - wire length
     - 1,048,880 um
     - 1,050,136 um
   * - coverage, lines and branches
     -
     - 99.30%, 98.56%
   * - mutants, all and control
     -
     - 100%, 95%
   * - planted faults caught
     - 9 of 9
     - 10 of 10
   * - ``clk`` insertion and skew at SS (``make clock-check``)
     - 300.3 ps, 44.1 ps
     - 300.3 ps, 44.1 ps
   * - SLVT share (``make vt-check``)
     - 4.70%
     - 4.69% of 58,239
   * - power share of M3 to M7 (``make floorplan-check``)
     - 4.11% (M5)
     - 4.11% (M5)
   * - pins against A0 (``make pin-compare``)
     - 1,206 of 1,206 kept
     - 1,206 of 1,206 kept
   * - scan shift (``make scan-sim``)
     - 175,896 comparisons
     - 175,896 comparisons, no mismatch

``xprop`` (inputs at 0 and at X) and ``reset-state`` passed on the patched RTL. The mutant that survives is the
same lane-valid mutant as in the other levels (row T-1 of the review table), which ``make reset-state`` catches.
The setup slack falls from B0's +65.1 ps to +51.0 ps at SS, on ``rst_n`` to ``g_lane[11].u_lane.valid_p3``. That
flop hangs on a branch of the ``rst_n`` buffer tree that now also feeds the new clear logic, so the branch was
routed again with one more load (+106.9 ps before, +46.1 ps after in the flow's timing, run e02). The worst hold at
FF is +5.8 ps, from ``u_stream.state_p4[31]`` into stream-state macro 1, which the patch does not touch.
