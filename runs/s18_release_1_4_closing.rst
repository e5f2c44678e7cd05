Runs s18 to s21: release 1.4 closing runs, and the runs that decided the spare stage and ECO 2
================================================================================================

Layout runs (flow figures, extracted parasitics)
------------------------------------------------

- B0 with spares, first route: the M2 blockages over the spare input pins kept through the router's repair passes
  left 1,131 router violations (corner spacing, end of line, shorts against the blockages). Releasing the
  blockages right after the first detailed route gave 0 violations. Kept layout: setup +53.2 ps SS, hold +8.1 ps
  FF, ``rst_n`` paths +58.2 ps, ``clk`` insertion 253.0 to 295.5 ps, skew 42.5 ps; 1,374 spare cells, 138.1 um2;
  spare check: farthest register outside the channels 16.0 um, in the channels 67.6 um, 11,897 free M2 tracks over
  2,900 spare input pins, at least 2 over each.
- Fast grade with spares: its first spare plan failed (the request bank's median fell inside a channel), fixed by
  taking each bank's median over its registers outside the channels. Kept layout: setup +30.4 ps, hold +8.0 ps,
  ``clk`` 232.2 to 283.4 ps, skew 51.3 ps.
- ECO 1 again on B0 with spares: 12 cells, no spare taken, 31 nets, 593.3 um, 0 router violations, 61,236 held
  nets unchanged; setup +53.2 ps, hold +8.1 ps, ``rst_n`` +58.2 ps, all equal to B0's.
- ECO 2, first try: the ECO stage's proof of the edited netlist ended undecided (exit 2) after about 9 minutes,
  with the patched synthesis's stages as search hints; the same job without them proved equal in under 2
  minutes, so the ECO proof runs without them.
- ECO 2, second try: the branch of ``net8382`` was counted as 44 router violations: markers between the branch and
  its own old net while the two are apart. Counted apart, with the whole layout checked after the join: 0.
- ECO 2, third try: the splice refused ECO 1's ID gate output, left with one pin and no wiring; the splice now takes
  such a net. Kept layout: 8 spares from ``spare_wide3`` (5.2 to 17.2 um from their registers), 19 of 20 nets
  routed on M2 to M3 (218.9 um; the twentieth has one pin), 2 branches (8.8 um), 0 held nets changed, 0 rule
  violations; setup +43.7 ps SS against +53.2 ps before, the ``rst_n`` paths +43.7 ps against +58.2 ps (the
  asserted reset's net ``net8382`` gains 8 loads), hold +8.1 ps FF unchanged. The endpoints that moved by more than
  3 ps were not listed: ``make eco-slack`` was not run for ECO 2.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - level, commit
     - verdict
     - figures
   * - s18
     - B0, 283a59e (before 7f45022), ``--record``
     - SIGNOFF PASS, 31 passed; own clock check FAIL on 1,182 unannotated drivers, the spares' open outputs
     - setup +57.3 ps, hold +2.7 ps, SLVT 2.38% of 59,116 cells, utilisation 51.06%, pin compare 1,206 of 1,206
   * - s18b
     - B0, b7ab548: ``make clock-check VARIANT=b0`` after the clock check's fix
     - PASS at SS, FF and TT (1,182 drivers with no load, 0 on a net)
     - ``clk`` 253.0 to 295.5 ps, skew 42.5 ps at SS
   * - s19
     - fast grade, b7ab548, ``--record``
     - SIGNOFF FAIL on ``ir`` alone; every own check passes
     - setup +33.7 ps, hold +4.1 ps, drop 1.84% VDD and 2.20% VSS at ``clkbuf_leaf_2_clk`` (47.0, 48.1 um),
       SLVT 15.10%, power 158.4 mW
   * - s20
     - B0 after ECO 1
     - not run to the end: a second make rebuilt ECO 1's routing beside it and its final database was lost
     -
   * - s21
     - B0 after ECO 2, 3b6a37f with its configuration as in 83d660f, ``--record``
     - SIGNOFF FAIL on ``equiv`` (107 of 6,773 registers undecided, lane ``result_p4`` bits) and ``rebuilt`` (no
       committed views yet); 29 passed, every own check passes
     - goals 9 of 9 (0 cells added, removed, resized, moved; 20 nets), frozen 14 of 14; setup +48.9 ps, hold
       +2.7 ps, drop 1.63% VDD and 1.75% VSS, power 139.7 mW, coverage 99.30% and 98.56%, mutants 100% and 95%,
       faults 11 of 11

The clock check's new failing path (a driver on a net without parasitics) was tried on B0's database with one
routed net's wiring removed, and with one net made special: the extractor still annotated both, so the check
passed and its failure on a bad database was not seen.
