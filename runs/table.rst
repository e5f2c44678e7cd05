Runs
====

Every run below is A0 unless marked B0 or fast (the fast grade, B0's outline at 833.3 ps), at the slow corner (SS,
0.63 V, 100 C) with the functional constraints, 5% derates and 28 ps of setup uncertainty. Placement timing uses
ideal clocks and wires estimated from the placement. Area is the placed design area less the 17,598 um2 of macros.
From r01 on, hold is the worst at FF in both modes, r01's slack is the flow's own and s02's is the sign-off
command's with extracted parasitics, and DRC counts the router's markers (r01) or the kit deck's (s02). Hold is
not timed before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 12 12 8 12 8 14

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - GR overflow
     - DRC
     - cell area (um2)
   * - `s01`_
     - a5e1d7c
     - synthesis
     - +52
     - 0
     - n/a
     - n/a
     - n/a
     - 6,669
   * - `p01`_
     - before a5e1d7c, LVT only
     - placement
     - -388
     - -19,400
     - n/a
     - 0
     - n/a
     - not recorded
   * - `p01`_ B0
     - before a5e1d7c, LVT only
     - placement
     - -317
     - -22,700
     - n/a
     - 0
     - n/a
     - not recorded
   * - `p02`_
     - a5e1d7c
     - placement
     - -69.8
     - -505
     - n/a
     - 0
     - n/a
     - not recorded
   * - `p03`_
     - 3997fdd
     - placement
     - -38.7
     - -683
     - n/a
     - 0
     - n/a
     - 7,883
   * - `p04`_
     - dd4eff6
     - placement
     - -3.9
     - -3.9
     - n/a
     - 0
     - n/a
     - 8,105

   * - `p05`_ B0
     - a7cab4d
     - placement
     - -12.8
     - -12.8
     - n/a
     - 0
     - n/a
     - 8,105
   * - `r01`_
     - 3f86b7b
     - GDS
     - +4.0
     - 0
     - -0.3
     - 0
     - 0
     - 8,629
   * - `s02`_
     - d84c0b1
     - sign-off
     - +1.8
     - 0
     - +5.0
     - 0
     - 26 deck markers
     - 8,629
   * - `s03`_
     - 7efd700
     - grid, ir, drc
     - +2.1 (flow)
     - 0
     - +1.7 (flow)
     - 0
     - 0 (deck)
     - 8,629
   * - `s04`_
     - d34aff9
     - grid, ir, drc
     - +0.4 (flow)
     - 0
     - +9.6 (flow)
     - 0
     - 0 (deck)
     - 8,564
   * - `p06`_
     - d34aff9
     - placement
     - +3.7
     - 0
     - n/a
     - 0
     - n/a
     - 8,126
   * - `h01`_
     - working copy before 4c9530b
     - GDS, timing
     - +4.4
     - 0
     - +1.6
     - 0
     - 0 (router)
     - 8,204
   * - `s05`_
     - 32d287c
     - sign-off
     - -1.1
     - -3.7
     - +6.0
     - 0
     - 0 (deck)
     - 8,384
   * - `s06`_
     - f722cf1
     - sign-off, PASS
     - +36.5
     - 0
     - +2.8
     - 0
     - 0 (deck)
     - 8,303
   * - `s07`_ B0
     - d4367bc
     - sign-off, PASS
     - +18.5
     - 0
     - +1.5
     - 0
     - 0 (deck)
     - 8,262
   * - `p07`_
     - f722cf1
     - placement
     - -41.5
     - -365.5
     - n/a
     - 0
     - n/a
     - 8,123
   * - `s08`_
     - 537f358
     - route; sign-off grid, ir
     - +42.0 (flow)
     - 0
     - +6.1 (flow)
     - 0
     - n/a
     - 8,404 (flow)
   * - `s08`_ B0
     - 537f358
     - route; sign-off grid, ir, drc
     - +62.0 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0 (deck)
     - 8,487 (flow)
   * - `s09`_ closing
     - 537f358
     - sign-off, PASS
     - +44.1
     - 0
     - +1.1
     - 0
     - 0 (deck)
     - 8,179
   * - `s09`_ release
     - 2b927f1
     - sign-off, PASS (release)
     - +44.1
     - 0
     - +1.1
     - 0
     - 0 (deck)
     - 8,179
   * - `s10`_ B0 closing
     - 537f358
     - sign-off, PASS
     - +65.1
     - 0
     - +5.8
     - 0
     - 0 (deck)
     - 8,283
   * - `s10`_ B0 release
     - 2b927f1
     - sign-off, PASS (release)
     - +65.1
     - 0
     - +5.8
     - 0
     - 0 (deck)
     - 8,283
   * - `p08`_ fast
     - b18fe76
     - placement
     - -189.9
     - -7,418
     - n/a
     - 0
     - n/a
     - not recorded
   * - `r02`_ fast
     - b18fe76
     - GDS
     - +36.6 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0 (router)
     - 8,473 (flow)
   * - `r03`_ fast
     - working copy, not kept
     - GDS
     - +31.2 (flow)
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - `r04`_ fast
     - 70331c8
     - GDS
     - +11.1 (flow)
     - 0
     - +8.1 (flow)
     - 0
     - 0 (router)
     - 8,510 (flow)
   * - `s11`_ fast closing
     - 5cb4719
     - sign-off, PASS
     - +25.8
     - 0
     - +4.8
     - 0
     - 0 (deck)
     - 8,305
   * - `s12`_ release
     - 18f20ab
     - sign-off, PASS (release)
     - +44.1
     - 0
     - +1.1
     - 0
     - 0 (deck)
     - 8,179
   * - `s12`_ B0 release
     - 18f20ab
     - sign-off, PASS (release)
     - +65.1
     - 0
     - +5.8
     - 0
     - 0 (deck)
     - 8,283
   * - `s12`_ fast release
     - 18f20ab
     - sign-off, PASS (release)
     - +25.8
     - 0
     - +4.8
     - 0
     - 0 (deck)
     - 8,305
   * - `e01`_ B0 ECO 1
     - before eaad531
     - route (14 router faults), then GDS
     - -269.1
     - -1,527
     - +8.1
     - n/a
     - 14 (router)
     - 8,283
   * - `e02`_ B0 ECO 1
     - 2aa23df
     - GDS, flow
     - +46.1
     - 0
     - +8.0
     - n/a
     - 0 (router)
     - 8,283
   * - `s13`_ B0 ECO 1
     - f034827
     - sign-off, FAIL (grid, frozen, goals, record)
     - +51.0
     - 0
     - +5.8
     - n/a
     - 0 (deck)
     - 8,283
   * - `s14`_ B0 ECO 1 closing
     - 2aa23df
     - sign-off, OPEN (goals)
     - +51.0
     - 0
     - +5.8
     - n/a
     - 0 (deck)
     - 8,283
   * - `s15`_ release
     - 9239008
     - sign-off, PASS (release)
     - +44.1
     - 0
     - +1.1
     - n/a
     - 0 (deck)
     - 8,179
   * - `s15`_ B0 release
     - 9239008
     - sign-off, PASS (release)
     - +65.1
     - 0
     - +5.8
     - n/a
     - 0 (deck)
     - 8,283 (8,282.8)
   * - `s15`_ fast release
     - 9239008
     - sign-off, PASS (release)
     - +25.8
     - 0
     - +4.8
     - n/a
     - 0 (deck)
     - 8,305
   * - `s15`_ B0 ECO 1 release
     - 9239008
     - sign-off, FAIL (goals, release)
     - +51.0
     - 0
     - +5.8
     - n/a
     - 0 (deck)
     - 8,283
   * - `e03`_ B0 ECO 1
     - 2f3cb08
     - GDS, flow (terms on register outputs)
     - +62.0
     - 0
     - +8.1
     - n/a
     - 0 (router)
     - 8,284
   * - `e04`_ B0 ECO 1
     - a471f70
     - GDS, flow
     - +62.0
     - 0
     - +8.1
     - n/a
     - 0 (router)
     - 8,284
   * - `s16`_ B0 ECO 1
     - 6ea4783
     - sign-off, FAIL (stale pending row)
     - +63.4
     - 0
     - +5.8
     - n/a
     - 0 (deck)
     - 8,284
   * - `s17`_ release
     - c7e6f9d
     - sign-off, PASS (release)
     - +44.1
     - 0
     - +1.1
     - n/a
     - 0 (deck)
     - 8,179
   * - `s17`_ B0 release
     - c7e6f9d
     - sign-off, PASS (release)
     - +65.1
     - 0
     - +5.8
     - n/a
     - 0 (deck)
     - 8,283
   * - `s17`_ fast release
     - c7e6f9d
     - sign-off, PASS (release, second run)
     - +25.8
     - 0
     - +4.8
     - n/a
     - 0 (deck)
     - 8,305
   * - `s17`_ B0 ECO 1 release
     - c7e6f9d
     - sign-off, PASS (release)
     - +63.4
     - 0
     - +5.8
     - n/a
     - 0 (deck)
     - 8,284

   * - `s18`_ B0 with spares
     - 283a59e
     - sign-off, PASS (own clock check failed, mended)
     - +57.3
     - 0
     - +2.7
     - n/a
     - 0 (deck)
     - 8,402
   * - `s18`_ fast with spares (s19)
     - b7ab548
     - sign-off, FAIL (drop)
     - +33.7
     - 0
     - +4.1
     - n/a
     - 0 (deck)
     - 8,492
   * - `s18`_ B0 ECO 2 (s21)
     - 3b6a37f
     - sign-off, FAIL (equiv undecided, views)
     - +48.9
     - 0
     - +2.7
     - n/a
     - 0 (deck)
     - 8,403

   * - `s22`_ B0 ECO 1 on spares
     - 99def13
     - sign-off, PASS
     - +57.3
     - 0
     - +2.7
     - n/a
     - 0 (deck)
     - 8,403
   * - `s22`_ B0 ECO 2 (s23)
     - ef6c375
     - sign-off, FAIL (frozen M1)
     - +51.9
     - 0
     - +2.7
     - n/a
     - 0 (deck)
     - 8,403
   * - `s22`_ B0 ECO 2 (s24)
     - ceccd08
     - sign-off, OPEN (equiv, tool row)
     - +51.9
     - 0
     - +2.7
     - n/a
     - 0 (deck)
     - 8,403
   * - `s22`_ fast with rail-end rule (s25)
     - 8f4c497
     - sign-off, PASS
     - +24.3
     - 0
     - +5.3
     - n/a
     - 0 (deck)
     - 8,438
   * - `s26`_ release 1.4, A0
     - 0f64ab6
     - sign-off, PASS (release)
     - +44.1
     - 0
     - +1.1
     - n/a
     - 0 (deck)
     - 8,179
   * - `s26`_ release 1.4, B0
     - 0f64ab6
     - sign-off, PASS (release; first run killed, out of memory)
     - +57.3
     - 0
     - +2.7
     - n/a
     - 0 (deck)
     - 8,402
   * - `s26`_ release 1.4, fast
     - 0f64ab6
     - sign-off, PASS (release)
     - +24.3
     - 0
     - +5.3
     - n/a
     - 0 (deck)
     - 8,438
   * - `s26`_ release 1.4, B0 ECO 1
     - 0f64ab6
     - sign-off, PASS (release)
     - +57.3
     - 0
     - +2.7
     - n/a
     - 0 (deck)
     - 8,403
   * - `s26`_ release 1.4, B0 ECO 2
     - 0f64ab6
     - sign-off, FAIL (release; equiv, tool row)
     - +51.9
     - 0
     - +2.7
     - n/a
     - 0 (deck)
     - 8,403
   * - `s27`_ A0
     - c4f43ab
     - sign-off, PASS
     - +55.9
     - 0
     - +2.0
     - n/a
     - 0 (deck)
     - 8,233
   * - `s27`_ B0
     - 7fddb72
     - sign-off, PASS
     - +64.4
     - 0
     - +5.6
     - n/a
     - 0 (deck)
     - 8,339
   * - `s27`_ fast
     - 7fddb72
     - sign-off, PASS
     - +23.9
     - 0
     - +3.5
     - n/a
     - 0 (deck)
     - 8,476
   * - `s27`_ B0 ECO 1
     - 0d622f0
     - sign-off, PASS
     - +63.7
     - 0
     - +5.6
     - n/a
     - 0 (deck)
     - 8,341
   * - `s27`_ B0 ECO 2
     - 422a324
     - sign-off, OPEN (equiv, tool row)
     - +48.8
     - 0
     - +5.6
     - n/a
     - 0 (deck)
     - 8,341

.. _s01: s01_first_synthesis.rst
.. _p01: p01_first_placement.rst
.. _p02: p02_slvt_offered.rst
.. _p03: p03_reset_crossing.rst
.. _p04: p04_no_full_adders.rst
.. _p05: p05_b0_placement.rst
.. _r01: r01_first_route.rst
.. _s02: s02_first_signoff.rst
.. _s03: s03_power_grid.rst
.. _s04: s04_power_mesh.rst
.. _p06: s05_second_signoff.rst
.. _h01: h01_hold_repair.rst
.. _s05: s05_second_signoff.rst
.. _s06: s06_a0_closing.rst
.. _s07: s07_b0_closing.rst
.. _p07: p07_read_paths.rst
.. _s08: s08_halo_strap_ends.rst
.. _s09: s09_a0_release.rst
.. _s10: s10_b0_release.rst
.. _p08: p08_fast_first_placement.rst
.. _r02: r02_fast_first_route.rst
.. _r03: r03_reset_tree.rst
.. _r04: r04_fast_stream_grid.rst
.. _s11: s11_fast_closing.rst
.. _s12: s12_release_1_1.rst
.. _e01: e01_eco_first_route.rst
.. _e02: e02_eco_layout.rst
.. _s13: s13_eco1_first_signoff.rst
.. _s14: s14_eco1_closing.rst
.. _s15: s15_release_1_2.rst
.. _e03: e03_eco_register_inputs.rst
.. _e04: e04_eco_register_layout.rst
.. _s16: s16_eco1_register_inputs_closing.rst
.. _s17: s17_release_1_3.rst
.. _s18: s18_release_1_4_closing.rst
.. _s22: s22_release_1_4_eco.rst
.. _s26: s26_release_1_4.rst
.. _s27: s27_core_reset_readies.rst
