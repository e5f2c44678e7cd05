s07: B0 closing run
===================

``make signoff VARIANT=b0 SIGNOFF_FLAGS=--record`` in a fresh clone of commit d4367bc, after s06 had built A0 in the
same clone (B0 is frozen against A0's final layout and stitches A0's chains), with an empty B0 build folder:
the B0 layout to GDS, its views and feed points, the whole sign-off at eight jobs and the own checks, in 51
minutes. The run added B0's figures to ``runs/signoff.csv``.

::

    PASS  frozen       3 of 3 items passed, 613 s
    PASS  slack        36 of 36 items passed, 840 s
    PASS  ir           2 of 2 items passed, 1964 s
    PASS  drc          3 of 3 items passed, 2412 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS arras_gfu_b0: 29 passed; not applicable: lock, antenna, levels, faults, record

    FAIL  power on M5: 5.10% of the track length inside the core
    FLOORPLAN CHECK FAIL (1)
    PIN COMPARE PASS (1206 of 1206 pins kept)

.. list-table::
   :header-rows: 1

   * - figure
     - A0 (s06)
     - B0 (s07)
   * - setup slack at SS, hold slack at FF
     - +36.5 ps, +2.8 ps
     - +18.5 ps, +1.5 ps
   * - clock latency, skew, port skew (sign-off)
     - 273.4, 35.7, 15.9 ps
     - 275.9, 23.7, 12.0 ps
   * - insertion max, skew at SS (``clk``), ``make clock-check``
     - 313.3 ps, 44.9 ps
     - 307.7 ps, 42.3 ps
   * - placed cells, cell area, utilization at the end
     - 58,020, 8,303 um2, 44.9%
     - 57,731, 8,262 um2, 51.2%
   * - IR drop VDD, VSS
     - 1.57%, 1.75%
     - 1.63%, 1.74%
   * - power at TT on the workload
     - 139.6 mW
     - 140.1 mW, an estimate
   * - power on M5 (``make floorplan-check``)
     - 4.87%
     - **5.10%, over 5%**
   * - pins kept against A0 (``make pin-compare``)
     -
     - 1,206 of 1,206
   * - placed WNS at SS
     - -41.5 ps
     - -52.8 ps

The other own checks passed: SLVT 10.58% of placed cells, ``scan-sim`` with 175,896 comparisons on A0's chains,
``xprop``, and ``clock-check`` at SS, TT and FF (insertion at most 307.7 ps, skew at most 42.3 ps).

The command signs B0 off, but the floorplan check holds the power grid to 5% of the M3 to M7 tracks, and M5 is
0.10 points over in B0. The M7 straps that run along the table row's halo edges are full-height straps, and each
puts a stack from M2 to M7 at every rail that it crosses outside the macros; in A0 they cost 1.3 points of M5.
B0's core is 12% narrower and has as many of them. The fix to try next is to end those straps at the table row's
band, which keeps them where the rails end at the halos. It stands in ``signoff/pending`` as
``b0_power_tracks_m5``, so B0 is not closed.
