s17: release runs of release 1.3
================================

Release 1.3 is commit c7e6f9d. Its release runs were made in two fresh clones of that commit, each placed so that
``lock`` compares the locked limits, each with an empty build folder, two runs side by side. The first clone ran
``make signoff SIGNOFF_FLAGS=--release`` for A0 and then ``make signoff VARIANT=b0 SIGNOFF_FLAGS=--release``. The
second ran ``make signoff VARIANT=b0_eco1 SIGNOFF_FLAGS=--release`` and then the same with ``VARIANT=b0_fast``. Each
run built the layouts that it needs in its own clone.

B0 after ECO 1
--------------

.. code-block:: text

   eco: 12 cells added: 8 AND2x2_ASAP7_75t_L, 2 OA31x2_ASAP7_75t_L, 1 OR2x2_ASAP7_75t_L, 1 OR4x1_ASAP7_75t_L
   eco: 0 cells removed, 0 cells resized
   eco: 31 nets changed: 12 created, 0 deleted, 19 gain or lose a pin
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 8 s
   PASS  frozen       6 of 6 items passed, 584 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 463 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS arras_gfu_b0_eco1: 32 passed; not applicable: antenna, levels

B0 after ECO 1 is signed off. The ECO stage built the same patch in the clone, proved the edited netlist equal to
the patched RTL before placement, and routed the same 31 nets. Every figure equals the closing run s16, the goals
are met exactly (12, 0 and 31), and the own checks passed: ``floorplan-check``, ``vt-check`` (SLVT 4.70% of
58,241 placed cells), ``scan-sim`` (175,896 comparisons), ``xprop``, ``reset-state``, ``clock-check`` at SS, TT and
FF and ``pin-compare`` (1,206 of 1,206 pins kept against A0). The whole target took 72 minutes, with A0's and B0's
layouts built first in the clone.

A0
--

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 8 s
   PASS  faults       9 of 9 items passed, 259 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS arras_gfu: 31 passed; not applicable: frozen, antenna, levels

The whole target took 68 minutes, the build included. Every figure equals the record, and every own check passed:
``floorplan-check``, SLVT 3.28% of 57,272 placed cells, ``scan-sim``, ``xprop`` with inputs at 0 and at X,
``reset-state`` and ``clock-check`` at SS, TT and FF.

B0
--

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 8 s
   PASS  frozen       3 of 3 items passed, 637 s
   PASS  faults       9 of 9 items passed, 332 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS arras_gfu_b0: 32 passed; not applicable: antenna, levels

After A0's run, on B0's layout built in the same clone, in 54 minutes. Every figure equals the record, and the own
checks passed: ``floorplan-check``, SLVT 4.70% of 58,229 placed cells, ``scan-sim`` with 175,896 comparisons,
``xprop``, ``reset-state``, ``clock-check`` at SS, TT and FF and ``pin-compare`` (1,206 of 1,206 pins kept
against A0). B0's worst setup path at SS is ``rst_n`` to ``u_permute.g_macro[7]`` ``addr_in[2]`` at +65.1 ps, the
same path that is worst in B0 after ECO 1 at +63.4 ps.

Fast grade
----------

The first run, right after B0 after ECO 1 in the second clone and beside B0's run in the first, failed on a crash:

.. code-block:: text

   ERROR routing      4 of 5 items passed, 1384 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 79 STEP 2428 ;; see .../routing/tile17-1.log
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL arras_gfu_b0_fast (not signed off): 31 passed; failed: routing; not applicable: antenna, levels

The kernel's log shows the process killed when memory ran out (11.4 GB resident), while B0's run took the rest.
Every other check and every own check of that run passed. The same target was run again alone in the same clone,
on the layout already built there:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 8 s
   PASS  frozen       4 of 4 items passed, 441 s
   PASS  routing      5 of 5 items passed, 1453 s
   PASS  faults       9 of 9 items passed, 404 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS arras_gfu_b0_fast: 32 passed; not applicable: antenna, levels

It took 40 minutes. Every figure equals the record, and the own checks passed: ``floorplan-check``, SLVT 13.92% of
58,658 placed cells, ``scan-sim`` with 175,896 comparisons, ``xprop``, ``reset-state``, ``clock-check`` at SS, TT
and FF and ``pin-compare`` against B0 (1,206 of 1,206 pins kept).

Result
------

From one commit, A0, B0, the fast grade and B0 after ECO 1 give SIGNOFF PASS under the release bars, each with
every figure equal to the record and every own check passing. ``signoff/pending`` holds no row. Runs of this size
need more memory than two can share here when both reach the routing check at once. DRC judged a drawn sample of
windows in each run (108 of 540 in B0 after ECO 1).
