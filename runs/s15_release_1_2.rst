s15: release runs of release 1.2
================================

Release 1.2 is commit 9239008. Its release runs were made in two fresh clones of that commit, each placed so that
``lock`` compares the locked limits, each with an empty build folder, two runs side by side. The first clone ran
``make signoff SIGNOFF_FLAGS=--release`` for A0 and then ``make signoff VARIANT=b0 SIGNOFF_FLAGS=--release``. The
second ran ``make signoff VARIANT=b0_eco1 SIGNOFF_FLAGS=--release`` and then the same with ``VARIANT=b0_fast``. Each
run built the layouts that it needs in its own clone.

A0
--

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 7 s
   PASS  faults       9 of 9 items passed, 253 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS arras_gfu: 31 passed; not applicable: frozen, antenna, levels

The whole target took 72 minutes, the build included. Every figure equals the record, and every own check passed:
``floorplan-check``, SLVT 3.28% of 57,272 placed cells, ``scan-sim``, ``xprop`` with inputs at 0 and at X,
``reset-state`` and ``clock-check`` at SS, TT and FF.

B0 after ECO 1
--------------

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 8 s
   PASS  frozen       7 of 7 items passed
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 213 (at most 170) [open: 213 nets against the goal of 170. ...]
   PASS  faults       10 of 10 items passed, 447 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL arras_gfu_b0_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

The release bars leave nothing open, so the pending row fails here, as expected: B0 after ECO 1 is not signed
off. Every other check passed, and every figure equals the closing run s14. The own checks passed:
``floorplan-check``, ``vt-check``, ``scan-sim`` (175,896 comparisons), ``xprop``, ``reset-state``, ``clock-check``
at SS, TT and FF and ``pin-compare`` (1,206 of 1,206 pins kept against A0). The whole target took 74 minutes, with
A0's and B0's layouts built first in the clone.

B0
--

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 9 s
   PASS  frozen       3 of 3 items passed, 986 s
   PASS  faults       9 of 9 items passed, 570 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS arras_gfu_b0: 32 passed; not applicable: antenna, levels

After A0's run, on B0's layout built in the same clone, in 77 minutes. Every figure equals the record, and the own
checks passed: ``floorplan-check``, SLVT 4.70% of 58,229 placed cells, ``scan-sim`` with 175,896 comparisons,
``xprop``, ``reset-state``, ``clock-check`` at SS, TT and FF and ``pin-compare`` (1,206 of 1,206 pins kept
against A0).

Fast grade
----------

.. code-block:: text

   PASS  faults       9 of 9 items passed, 481 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS arras_gfu_b0_fast: 32 passed; not applicable: antenna, levels

After the ECO's run, on the fast grade's own synthesis and layout built in the second clone, in 78 minutes. Every
figure equals the record, and the own checks passed: ``floorplan-check``, SLVT 13.92% of 58,658 placed cells,
``scan-sim`` with 175,896 comparisons, ``xprop``, ``reset-state``, ``clock-check`` at SS, TT and FF and
``pin-compare`` (1,206 of 1,206 pins kept against B0).

CI
--

``.ci/run`` with an empty home folder, in a fresh clone of 99dc3ac (release 1.2 and its run records), passed in 23
minutes while the B0 and fast-grade release runs ran beside it. At f034827, beside one sign-off run, it took 17
minutes.
