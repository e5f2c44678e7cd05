s06: A0 closing run
===================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit f722cf1 with an empty build folder: synthesis,
the layout to GDS, the hand-off views, the supply feed points, the whole sign-off at eight jobs and the project's
own checks, in 58 minutes. The run wrote ``runs/signoff.csv``, committed as 5480e10.

::

    PASS  slack        36 of 36 items passed, 1276 s
    PASS  ir           2 of 2 items passed, 1983 s
    PASS  drc          3 of 3 items passed, 2222 s
    PASS  routing      5 of 5 items passed, 2945 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS arras_gfu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``lock`` had nothing to judge in that clone, which lies outside the folder that holds the locked copy;
``signoff lock`` in the working checkout passes. ``frozen`` applies to B0 alone, the kit has no antenna rules,
the block has no hardened levels or listed faults, and ``record`` wrote the figures instead of comparing them.

.. list-table::
   :header-rows: 1

   * - figure
     - s05 (32d287c)
     - s06 (f722cf1)
   * - setup slack at SS, func
     - -1.1 ps
     - +36.5 ps
   * - hold slack at FF, func and shift
     - +6.0 ps
     - +2.8 ps
   * - clock latency, skew, port skew (sign-off)
     - 266.2, 29.2, 13.6 ps
     - 273.4, 35.7, 15.9 ps
   * - synthesized cells, placed cells, cell area
     - 48,618, 60,648, 8,384 um2
     - 48,336, 58,020, 8,303 um2
   * - power at TT on the workload (macros)
     - 139.9 mW (99.6 mW)
     - 139.6 mW (99.6 mW), an estimate
   * - IR drop VDD, VSS
     - 1.57%, 1.75%
     - 1.57%, 1.75% (12.2 mV)
   * - DRC, router violations, global-route overflow
     - 0, 0, 0
     - 0, 0, 0
   * - coverage, mutants
     - 99.29% / 98.53%, 100% / 95%
     - 99.30% / 98.55%, 100% / 95%

Own checks in the same run, all passing:

- ``floorplan-check``: starting utilization 42.04%, power on M3 to M7 at most 4.87% (M5), 8 chains of 845 or
  846 flops, 16 lockup latches, every scan flop and clock gate on ``scan_en``.
- ``vt-check``: SLVT 9.91% of 58,020 placed cells.
- ``scan-sim``: 175,896 comparisons through all eight chains of the routed netlist, no mismatch.
- ``xprop``: no control output unknown after reset, inputs at 0 and at X.
- ``clock-check``: insertion at most 313.3 ps (``clk``) and 301.1 ps (``axi_clk``) at SS, skew 44.9 and 20.2 ps;
  TT and FF within both caps and aims.

The placed WNS at SS was -41.5 ps (the pattern read piece into its register beside the towers), within the
47 ps allowed at that stage. Static drop, power and every path through a macro rest on the typical-only SRAM
views and are estimates. The signal power figure excludes glitches, since the activity comes from a run without
cell delays.
