s04: power mesh and halo straps
===============================

s03 left the static drop at 3.41% (VDD) and 3.92% (VSS) against 2%. This is the second grid change, commit
d34aff9. It was built from the floorplan to GDS in a working copy of that commit with the netlist before the
request copy of fcd3731, and ``grid``, ``ir`` and ``drc`` were run on the routed layout with ``signoff run
--only``. The other checks were not run on this layout.

Cause
-----

We split s03's worst drops into parts with ``scripts/ir_paths.py``. It reads sign-off's ``ir/NET.current.csv``
and ``ir/NET.voltage.csv`` and the grid's resistors, which were written by the grid's SPICE writer in a copy of
sign-off's own drop session (a scratch session, not part of the flow). From each pin it follows the least sum of
current times resistance back to a bump. That path falls in voltage at every step, so its sum is the drop
itself, and at every pin below the sum equals the voltage file to 0.1 mV.

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - worst pin (s03)
     - mV
     - parts, mV
   * - VDD, context macro 1
     - 23.9
     - M9 7.7, M8 3.5, macro M4 bars 3.3, V5 2.4, V4 1.9, V6 1.6, macro M5 straps 1.3, V7 1.1, M7 0.7
   * - VDD, ``u_poly`` flop beside profile macro 2
     - 21.3
     - M9 5.4, V1 4.1, M1 3.9, M2 3.2, V5 1.1, M8 0.8, V2 0.8, V3 0.8
   * - VSS, stream-state macro 0
     - 27.4
     - M9 11.8, macro M4 bars 3.4, M8 2.7, V5 2.0, M1 1.9, V6 1.3, M5 0.9, V7 0.9
   * - VSS, table-row cell beside context macro 2
     - 19.2
     - M9 6.7, M1 3.2, V1 2.8, M7 1.2, V5 0.9, M2 0.9, M8 0.8

Two parts dominate. The M9 and M8 straps (1.6 um every 10.8 um) gave 40 to 54% of each worst drop: every bump
feeds one or two M9 straps, and sign-off takes M9 at 0.4 ohm a square. The rails gave 11 mV at the flop beside
profile macro 2, whose row ends at the macro's halo about 6 um from the last VDD strap, with a root clock buffer
on that stretch.

Screening
---------

Each idea was judged first on s03's routed layout. In a scratch session the supply wiring was removed, the
candidate grid built with the flow's grid script, the bump feed points placed again by the same rule as
``scripts/power_sources.py``, and sign-off's drop session run on the result. The unchanged grid gave 3.41% and
3.92% this way, the same as sign-off.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - grid
     - VDD
     - VSS
   * - s03
     - 3.41%
     - 3.92%
   * - M8 and M9 straps 1.68 um every 5.4 um
     - 2.47%
     - 1.80%
   * - the same, and macro M5 straps every 4 um
     - 2.47%
     - 1.80%
   * - the same, and core M7 straps of 0.08 um every 5.4 um
     - not built (0.08 um is not a width of M7)
     -
   * - M8 and M9 as above, and M7 straps along the table row's halo edges
     - 1.57%
     - 1.75%

Denser macro straps did not move the worst pin, so they were left out. The M8 and M9 straps leave 1.02 um
between nets, which meets the deck's 1.0 um for metal wider than 1 um, and stay under M8's 2.0 um width limit.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - s03
     - s04
   * - drop VDD
     - 3.41% (23.9 mV)
     - 1.57% (11.0 mV at context macro 0)
   * - drop VSS
     - 3.92% (27.4 mV)
     - 1.75% (12.3 mV at stream-state macro 0)
   * - power tracks M3 / M4 / M5 / M6 / M7
     - 1.24% / 0.44% / 3.59% / 0.45% / 2.62%
     - 1.97% / 0.71% / 4.87% / 0.94% / 4.27%
   * - ``grid``
     - pass (7 of 7)
     - pass (7 of 7)
   * - ``ir``
     - fail
     - drop met on both rails; the run failed only on the two pending rows, which nothing failed under
   * - ``drc``
     - pass (3 of 3)
     - pass (3 of 3, 124 of 620 windows, 38 minutes at six threads)
   * - placed WNS at SS, routed setup at SS, routed hold at FF (flow's timer)
     - -71.3 ps, +2.1 ps, +1.7 ps
     - -32.8 ps, +0.4 ps, +9.6 ps
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0

The halo straps cost 1.3 points of M5 and 1.7 of M7, because each is a full-height strap with a stack at every
rail it crosses outside the macros. M5 is now 0.13 points under the 5% limit. The worst pins after the change:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - worst pin (s04)
     - mV
     - parts, mV
   * - VDD, context macro 0
     - 11.0
     - macro M4 bars 4.6, M8 1.4, M9 1.1, V5 1.1, V4 0.9, V6 0.7, V7 0.5
   * - VSS, stream-state macro 0
     - 12.3
     - M8 3.2, M9 2.4, M7 1.1, V5 1.0, macro M4 bars 0.9, V7 0.8, V6 0.7
   * - VDD, table-row cells
     - 6.0
     - M9 1.7, V1 0.8, M1 0.8, M2 0.6
   * - VSS, table-row cells
     - 6.7
     - M9 1.3, M2 1.2, V1 0.9, M7 0.9, M1 0.9, M8 0.7

The pending rows for both rails were removed. The margin is 3.0 mV on VDD and 1.7 mV on VSS. The stream-state
pair sits 35 um from the nearest VSS bump column, and a later placement that puts more current there would take
from the VSS margin first.
