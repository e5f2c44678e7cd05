s13: first whole sign-off of B0 after ECO 1
===========================================

``make signoff VARIANT=b0_eco1`` on the layout of e02, at commit f034827. The sign-off command took about 43
minutes and the whole target 47, with the ECO's layout, GDS and views brought up to date first.

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 699 s
           fail pins: 1432612 supply pins are on no net of their kind (global_connect ties cells that were added
           late): FILLER_0_1555/VDD, FILLER_0_1555/VSS, FILLER_0_1557/VDD, FILLER_0_1557/VSS, FILLER_0_1559/VDD and
           1432607 more
   FAIL  frozen       6 of 7 items passed, 721 s
           fail listed: 1 frozen.except names that match no change: FILLER_*
           note: placement: frozen.except allows 43 changes
   PASS  equiv        6 of 6 items passed, 831 s
   PASS  slack        36 of 36 items passed, 870 s
   PASS  rtl          7 of 7 items passed, 1086 s
   PASS  ir           2 of 2 items passed, 1899 s
   PASS  drc          3 of 3 items passed, 2260 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 213 (at most 170)
   PASS  faults       10 of 10 items passed, 330 s
   SIGNOFF FAIL arras_gfu_b0_eco1 (not signed off): 28 passed; failed: frozen, grid, goals, record

``record`` failed because ``runs/signoff.csv`` had no rows for the level yet. Of the own checks, ``vt-check``
(4.69% SLVT), ``scan-sim``, ``xprop``, ``reset-state``, ``clock-check`` at SS, TT and FF and ``pin-compare`` (1,206
of 1,206 pins kept against A0) passed. ``floorplan-check`` did not run, since its DEF was named by a variable that
was not yet set where the make rule was read.

Causes and fixes
----------------

- ``grid``: the finishing session of the ECO reads the spliced DEF, and the supply rules that ``global_connect``
  follows live in the database, not in the DEF. The new filler was left with its supply pins on no net. The
  session now gives the two rules again before ``global_connect``, and the filler's pins are all connected (716,306
  cells, none with an open supply pin, read back from the database).
- ``frozen``: the placement check does not count filler, so the entry for it matched nothing and was removed.
- ``floorplan-check``: its DEF is named directly. On the routed DEF it then failed ``signal layers`` (signals on
  M1), because the check took every point of a path for a wire, and the routed nets land their vias on M1 at the
  pins. A path of one point with a via is no longer taken for a wire on its layer. A DEF with one M1 segment added
  to a net still fails the item (``FAIL signal layers: signals on M1``), and B0's and the ECO's routed DEFs pass.
- ``goals``: 213 nets counted against the goal of 170. The goal was derived from the 170 nets that the patch routes
  again and left out the 43 nets that it deletes together with the gates left without loads. Those nets' pins
  changed too, and sign-off counts them. The goal stays at 170 and the row stands in ``signoff/pending``. No net
  outside the patch changed its wiring: the routing step found 0 of 61,390 held nets changed.

The rest passed, among them ``equiv`` and ``rtl`` on the patched RTL and its synthesis, ``slack`` in both modes at
the three corners, ``ir``, ``drc``, ``lvs``, ``bench`` with the run ``status_write`` and its assertion, and all 10
planted faults, the ECO's own among them.
