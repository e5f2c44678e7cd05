Runs s22 to s25: ECO 1 closed on the base with spares, ECO 2 cut at its lost pins, the fast grade's drop, and
the checks seen failing
================================================================================================================

This machine was new, so A0, B0, B0 after ECO 1 and B0 after ECO 2 were rebuilt from main (0d5b2b2) first. B0's and
ECO 1's flow figures came out as in the s18 record (B0 setup +53.2 ps, hold +8.1 ps, ``rst_n`` +58.2 ps; ECO 1 12
cells, 31 nets, 593.3 um, 0 router violations). No two makes shared a build folder: each level's sign-off ran alone
in its folder, ECO 1's and ECO 2's sign-offs were started 12 minutes apart, and the ECO 2 make that runs ECO 1's
make for its base started only once ECO 1's layout stood.

ECO 1 on the base with spares
-----------------------------

``make signoff VARIANT=b0_eco1 SIGNOFF_FLAGS=--record`` at 99def13, after its views were rebuilt (c10c9ab: the
timing models changed with the layout, the abstract did not). It ran beside ECO 2's ``--only equiv`` runs and, from
its 13th minute, beside ECO 2's closing run s23.

::

    PASS  frozen       6 of 6 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 297 s
    PASS  routing      5 of 5 items passed, 861 s
    PASS  drc          3 of 3 items passed, 974 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 229 s
    SIGNOFF PASS arras_gfu_b0_eco1: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - s16 (B0 without spares)
     - s22 (B0 with spares)
   * - setup at SS, hold at FF
     - +63.4 ps, +5.8 ps
     - +57.3 ps, +2.7 ps
   * - cells added, nets rerouted
     - 12, 31
     - 12, 31
   * - drop
     - 1.75%
     - 1.75% (12.3 mV)
   * - power at TT on the workload
     - 139.7 mW
     - 139.7 mW
   * - cell area
     - 8,284 um2
     - 8,403 um2 (the spares)
   * - coverage, mutants
     - 99.30% and 98.56%, 100% and 95%
     - 99.30% and 98.56%, 100% and 95%

Own checks in the same run, all passing: ``floorplan-check``, ``vt-check`` (SLVT 6.19% of the synthesized and
2.38% of the placed cells), ``scan-sim``, ``xprop``, ``reset-state``, ``clock-check`` at SS, FF and TT, and
``pin-compare`` (1,206 of 1,206 against A0).

ECO 2: cuts at lost pins
------------------------

s21's layout routed every net that lost a pin again whole, and ``make eco-layers`` counted every layer of a net
whose DEF statement differed, so ECO 2 changed M1 to M7 and V1 to V6. The ECO stage now cuts an old net at the pin
that it loses (``scripts/eco_cut.py``) and routes a branch where it also gains one. Layout trials, each from the
ECO stage on B0 after ECO 1:

.. list-table::
   :header-rows: 1

   * - trial
     - cut rule
     - result
   * - e05
     - pieces on the lost pin, then every piece left hanging, back to a junction
     - 8 minimum-area markers on M2, each the enclosure of a V1 via left alone on a driver's pin
   * - e06
     - as e05, and a via on a kept pin with nothing above it
     - 8 old D nets lost all their wiring (each ran from its driver to the D pin alone) and could not take a branch
   * - e07
     - as e06, a net without wiring routed whole
     - routed with 0 violations; the splice refused the two cut-only nets, which the router writes in its own
       order, until it compared them piece by piece. Changed V1, M2, V2, M3, V3 and M4: removing the via above the
       stub of bit 3's D net, which ran on M4, changed V3 and M4
   * - e08 (kept)
     - vias and pieces on the lost pin, then vias and patches left with one side; the wire that reached the pin
       stays
     - 10 nets cut (27 pieces, 0.63 um), 2 held, 1 routed whole, 9 branches (79.5 um); 18 nets routed, 227.3 um, 0
       router and 0 rule violations; the final stage's wiring check reports 53 faults, and the 20 that it prints
       are dead ends of cut nets; setup +43.7 ps, hold +8.1 ps

``make eco-layers`` on e08, piece by piece::

    eco layers: 20 nets change their wiring, 409 pieces added or removed
    eco layers: changed M1 (49 pieces) V1 (49 pieces) M2 (324 pieces) V2 (168 pieces) M3 (253 pieces)
    eco layers: unchanged V0 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad
    eco layers: via enclosures covered by unchanged pieces or pins M1 (49) M2 (21)

Its first version counted a via's metal layer only where the enclosure was not covered, and gave V1, M2, V2 and M3.
Closing run s23 held M1 in ``frozen.layers`` and failed there, since the check counts a via on both its metal
layers::

    FAIL  frozen       22 of 23 items passed, 282 s
            fail layer/M1: 19 changes: _038007_ (VIA12 new at 189.513 109.701), _038008_ (VIA12 new at 187.299
            106.803), _038010_ (VIA12 new at 188.865 111.321), _038722_ (VIA12 new at 177.795 104.985), _039441_
            (VIA12 new at 218.781 103.797) and 14 more

``make eco-layers`` now counts a via the same way and lists the covered enclosures apart, and the ``frozen`` table
holds V0, V3 to V9, M4 to M9 and Pad (0897f26). s23 passed every other check, DRC and LVS on the cut ends included:
DRC 3 of 3, LVS 7 of 7, routing 5 of 5 (no open; the hanging wires are not opens), goals 9 of 9. Sign-off has no
antenna rules for this kit (N/A); the final stage's own antenna check found 0 violations.

Closing run s24 at ceccd08, ``--record``, beside B0's ``--only ir`` run and the fast grade's trials in clones of their own::

    PASS  frozen       22 of 22 items passed, 282 s
    OPEN  equiv        5 of 6 items passed, 572 s
    PASS  drc          3 of 3 items passed, 1119 s
    PASS  ir           2 of 2 items passed, 1189 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       11 of 11 items passed, 225 s
    SIGNOFF OPEN arras_gfu_b0_eco2 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

Figures: setup +51.9 ps at SS, hold +2.7 ps at FF, drop 1.63% VDD and 1.75% VSS, power 139.7 mW, coverage 99.30%
and 98.56%, mutants 100% and 95%; 0 cells added, removed, resized or moved, 20 nets rerouted. Every own check
passed, ``final-equivalence`` among them.

ECO 2: sign-off equivalence
---------------------------

``signoff run signoff/arras_gfu_b0_eco2.toml --only equiv`` on e08's layout, in its own folder, left one register
undecided where s21 had left 107::

    OPEN  equiv        5 of 6 items passed, 338 s
            error registers: 1 of 6773 registers' next states are undecided: u_stream.result_p4[9]

The check's command line (``equiv/abc.log.cmd``) runs its SAT steps with a fixed conflict limit of 50,000. A copy
of the configuration with ``patience = 4`` gave the same command line and the same point in 331 s, so the point
does not run out of time. The lanes' and the stream's RTL is the same in ECO 1 and ECO 2, but the patched synthesis
builds their cones anew: summed over cell types, its cell counts differ from ECO 1's synthesis by 4,428 cells,
against 1,319 between ECO 1's and B0's. Both syntheses use the same script, settings and file order. The pending row
is a 'tool:' row, and the flow's own proof of the final netlist against the patched RTL (``make final-equivalence``,
now part of ``make signoff`` for an ECO) stands in: equivalent in 34 s.

ECO 2: slack before and after
-----------------------------

``make eco-slack VARIANT=b0_eco2`` on e08's layout (B0 after ECO 1 against B0 after ECO 2, each on its own
extracted wires). Outside the changed registers five endpoints moved by more than 3 ps, all on setup, and each has
an ``rst_n`` path through ``net8382``, whose driver ``rebuffer8381`` gains the eight OR2 inputs (``report_checks
-through net8382`` finds one to each; the first three have their worst path there):

.. list-table::
   :header-rows: 1

   * - endpoint
     - before (ps)
     - after (ps)
   * - ``u_result.rf_result_valid``
     - 120.4
     - 115.0
   * - ``u_result.ls_byp_valid``
     - 127.9
     - 122.5
   * - ``u_regs.core_reset_last``
     - 197.1
     - 192.7
   * - ``u_regs.timeouts[2]``
     - 151.1
     - 147.0
   * - ``u_regs.timeouts[6]``
     - 124.6
     - 121.5

``net8382`` itself: its other loads' worst setup went from 82.3 to 79.6 ps and hold from 63.6 to 64.6 ps. The
changed POLY 0 registers lost up to 70 ps of setup (bit 20: 114.8 to 44.8 ps), which the OR2 and the reset path
take; ``ack_rdata[0]``, back on its released net, gained 27.7 ps. ``doc/layout_b0_eco2_area.png`` (``make
eco-picture``) shows the spares, the registers and the changed nets.

Checks seen failing on a bad input
----------------------------------

- Clock check: ``make clock-check VARIANT=b0 CLOCK_CHECK_CORNERS=SS CLOCK_CHECK_SPEF=...`` on B0's hand-off SPEF
  with the section of ``clknet_leaf_2_clk`` (driver ``clkbuf_leaf_2_clk``) taken out::

      clock-check: 1182 unannotated drivers with no load (open outputs), 1 on a net
      clock-check: SS FAIL 1 drivers on a net without full parasitics, first clkbuf_leaf_2_clk/Y (bare)

  and on the whole hand-off SPEF: ``clock-check: SS PASS``, ``clk`` 253.0 to 295.5 ps, skew 42.5 ps.
- ECO stage, wrong patch: ECO 2's patch with a ninth OR2 on ``u_poly.poly[0][2]``, a bit that resets to 0, run
  through the stage's netlist step (``scripts/eco_netlist.py`` as ``flow/eco.mk`` calls it, outputs outside the
  build folder) stops before anything is placed::

      eco: the patch's registers differ from the changed ones: not patched [], not changed ['u_poly.poly[0][2]']

- ECO cut: a pin file with the lost D pin of ``_038007_`` moved by 5 um::

      eco_cut: refused: net _038007_ has no wiring on its lost pins ['u_poly.poly[0][0]$_SDFFE_PP0P_/D']

- Final-netlist proof: ECO 2's final netlist with ``spare_wide3_or2_6``'s B input moved from ``net8382`` to its A
  net: ``Verdict: NOT-EQUIVALENT (exit 1)``.

Fast grade: the static drop
---------------------------

s19 failed on VSS drop alone, 2.20% at ``clkbuf_leaf_2_clk``, where s11, before the spares, gave 1.78%. Both
layouts were built again in clones of their own (5cb4719 and 0d5b2b2, ``make final VARIANT=b0_fast``, figures
equal to their records) and compared:

- Synthesis, floorplan and placement are byte for byte the same. The spare stage alone differs: 1,374 firm cells
  and 5,190 M2 blockages over their inputs.
- The trees differ: s11's has 628 buffers in 8 levels, the new one 620 in 7. The tree builder places every buffer
  on a free site. The unchanged tree script on the spare stage's database with the spare cells taken out gave
  s11's tree exactly, every buffer's name and place; with the blockages taken out and the cells kept it gave the
  new tree. So the spare cells' sites changed the tree as a whole. Only 14 of s11's 710 clock-buffer sites hold
  a spare now, none near the drop.
- At (47, 48) um s11 has filler. The new tree puts ``clkbuf_leaf_2_clk`` (``BUFx12f``) in row 173 and its driver
  ``clkbuf_2_0__f_clk`` (``BUFx8``) in row 174 there, at the east end of a row segment that stops at the halo of
  ``u_permute.g_macro[2]``. The last VSS stack on that rail is at x 37.71 um, since the next strap place falls in
  the halo, so both buffers draw through 9.9 um of rail fed from one side.
- The weakness is not new: s11's own worst VSS point is a row end beside permute macro 5, 10.1 um beyond the last
  stack, next to another ``BUFx12f`` leaf. 141 clock buffers of the new layout lie within 3 um of a row end at a
  macro or halo (147 in s11). B0's tree puts none at this place.

``signoff run signoff/arras_gfu_b0_fast.toml --only ir`` on each layout, and on two trials of the fix:

.. list-table::
   :header-rows: 1

   * - layout
     - VDD
     - VSS, worst point
     - setup, hold (``--only slack``)
   * - s11
     - 1.84%
     - 1.78% (12.5 mV) at ``rebuffer7315``
     - s11: +25.8 ps, +4.8 ps
   * - with spares (s19's)
     - 1.84%
     - 2.20% (15.4 mV) at ``clkbuf_leaf_2_clk``
     - s19: +33.7 ps, +4.1 ps
   * - rail-end reach 2.7 um
     - 1.84%
     - 1.59% (11.1 mV) at ``rebuffer5410``
     - +17.2 ps, +3.3 ps
   * - rail-end reach 5.4 um (kept)
     - 1.84%
     - 1.68% (11.7 mV) at ``clkbuf_leaf_74_clk``
     - +24.3 ps, +5.3 ps

The fix (1e3c115) blocks, while the tree is built, each row end more than the reach beyond the last M2 to M7
supply stack of either of its rails, and removes the blockages after it, so no other cell moves. Half the strap
pitch, 5.4 um, was kept: 2.7 um gained 0.6 mV more and cost 7 ps of setup. The setting is keyed on the grade and
empty for the base grade; with it A0's and B0's tree stages ran again and wrote the same databases byte for byte,
so nothing after them was redone. A strap at those row ends was considered and not built: it would redo the grid
from the floorplan and take M5 and M7 tracks. A rule keeping spare sets off the tree's sites would not help, as no
set took one of them.

Closing run s25: ``make signoff VARIANT=b0_fast SIGNOFF_FLAGS=--record`` at 8f4c497 (the fix, the pending row
removed in c5e4b19, views rebuilt), alone on the machine but for a CI check in its first nine minutes::

    PASS  frozen       4 of 4 items passed, 257 s
    PASS  ir           2 of 2 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1126 s
    SIGNOFF PASS arras_gfu_b0_fast: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - s19
     - s25
   * - setup at SS, hold at FF
     - +33.7 ps, +4.1 ps
     - +24.3 ps, +5.3 ps
   * - drop VDD, VSS
     - 1.84%, 2.20% (15.4 mV)
     - 1.84% (12.8 mV), 1.68% (11.7 mV) at ``clkbuf_leaf_74_clk``
   * - ``clk`` insertion, skew at SS (``make clock-check``)
     - 232.2 to 283.4 ps, 51.3 ps (flow)
     - 241.4 to 294.7 ps, 53.3 ps
   * - power at TT on the workload
     - 158.4 mW
     - 157.8 mW (112.6 mW in the macros), an estimate

Own checks in the same run, all passing: ``floorplan-check``, ``vt-check`` (SLVT 15.31% of placed cells),
``spare-check``, ``scan-sim``,
``xprop``, ``reset-state``, ``clock-check`` at SS, FF and TT, ``pin-compare`` (1,206 of 1,206 against B0).

Not run
-------

- Release runs of the five levels from a clean clone: see the README for where they stand.
- A0's own closing run: its layout is release 1.3's, rebuilt here byte for byte the same, and was not signed
  off again outside the release runs.
- The clock check's other failing cases (a database without parasitics) remain unseen; the SPEF case above is
  the one shown.
