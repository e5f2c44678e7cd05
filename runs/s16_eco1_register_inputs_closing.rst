s16: closing run of B0 after ECO 1 with the register-input patch
=================================================================

``make signoff VARIANT=b0_eco1 SIGNOFF_FLAGS=--record`` at commit 6ea4783, on the layout of run e04. The whole
target took 55 minutes, with CI's run from a clean clone beside it for the first 19.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 792 s
   PASS  equiv        6 of 6 items passed, 913 s
   PASS  slack        36 of 36 items passed, 973 s
   PASS  lvs          7 of 7 items passed, 1142 s
   PASS  rtl          7 of 7 items passed, 1241 s
   PASS  ir           2 of 2 items passed, 1971 s
   PASS  mutants      2 of 2 items passed, 2230 s
   PASS  drc          3 of 3 items passed, 2504 s
           note: the deck ran on 108 of the die's 540 windows; --seed draws others
   FAIL  goals        7 of 8 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row arras_gfu_b0_eco1:goals:nets_rerouted: remove the row
   PASS  faults       10 of 10 items passed, 472 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL arras_gfu_b0_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

Every goal of the patch was met exactly: ``cells_added`` 12 (at most 12), ``cells_removed`` 0 (at most 0) and
``nets_rerouted`` 31 (at most 31), the counts that the ECO script printed before placement. ``frozen`` found no
change of ports, pins, pin order, outline, placement or clock tree, with nothing excepted. The one failure is the
pending row of release 1.2's miss (213 nets), which sign-off rejects once nothing fails under it. The row was
removed after this run, and the release runs (s17) are the first whole runs without it. The run wrote the level's
16 rows of ``runs/signoff.csv``. Every own check of ``make signoff`` passed: floorplan and scan, Vt mix, pin
comparison against A0 (1,206 of 1,206), scan shift (175,896 compares), four-state reset, reset state and the
clock check.

.. list-table::
   :header-rows: 1

   * - figure
     - B0 (s10)
     - cone copy (s14)
     - register-input patch (s16)
   * - setup slack at SS, worst of both modes
     - +65.1 ps
     - +51.0 ps, ``rst_n`` to ``g_lane[11].u_lane.valid_p3``
     - +63.4 ps, ``rst_n`` to ``u_permute.g_macro[7]`` ``addr_in[2]``
   * - hold slack at FF
     - +5.8 ps
     - +5.8 ps
     - +5.8 ps, ``u_stream.state_p4[31]`` to the stream-state macro
   * - cells added, removed, resized, moved
     -
     - 53, 43, 0, 0
     - 12, 0, 0, 0
   * - nets rerouted
     -
     - 213
     - 31
   * - static drop, VDD and VSS
     - 1.63%, 1.75%
     - 1.63%, 1.75%
     - 1.63% (11.4 mV), 1.75% (12.2 mV)
   * - power at TT on the workload (estimate)
     - 139.7 mW
     - 139.75 mW
     - 139.74 mW
   * - cell area
     - 
     - 8,283.5 um2
     - 8,284.1 um2
   * - coverage, mutants
     - 
     - 99.30%, 98.56%; 100%, 95%
     - 99.30%, 98.56%; 100%, 95%, the same survivor (row T-1)
   * - ``clk`` insertion and skew at SS (``make clock-check``)
     - 300.3 ps, 44.1 ps
     - 300.3 ps, 44.1 ps
     - 300.3 ps, 44.1 ps
   * - SLVT share of placed cells
     - 4.70%
     - 4.69%
     - 4.70%

The worst setup path no longer runs through the patch. It is B0's own worst path, ``rst_n`` to a pattern macro's
address (+65.1 ps in B0's release run s17), here 1.7 ps less. The flow's timing of the two layouts (e04) gives the
``rst_n`` paths +65.4 ps in both and lists no ``rst_n`` endpoint among those that moved by more than 3 ps, so this
difference, under the 3 ps at which an endpoint is named, was not traced further.

Not checked here
----------------

DRC judged 108 of the die's 540 windows. The release bars were not applied in this run (s17).
