e02: ECO 1, the layout kept
============================

This is the ECO's layout after the fixes of e01, built by ``make eco VARIANT=b0_eco1`` from B0's released final
database and the patched RTL. The flow's figures below are on extracted wires. The slack of the touched endpoints
comes from ``make eco-slack``, which times B0's final database and the ECO's in a session each.

The patch
---------

.. code-block:: text

   eco: 11 changed registers: u_regs.ack_rdata[0] u_regs.ack_rdata[1] u_regs.timeouts[0] ... u_regs.timeouts[7] u_regs.ack_error
   eco: 53 cells added: 3 AND2x2, 1 AND3x1, 3 AO21x1, 2 AO221x1, 9 AO32x1, 4 AO332x1, 3 AO33x2, 1 AOI21x1, 7 INVx1,
        4 NAND2x1, 1 NOR2x1, 1 OA211x2, 1 OA21x2, 1 OA22x2, 1 OA331x1, 4 OA332x1, 3 OR2x2, 2 OR3x1, 1 OR4x1, 1 OR5x1
   eco: 43 cells removed (two of them repair buffers)
   eco: 53 nets added, 43 nets removed, 170 nets whose pins changed
   eco: 96 nets of the patched synthesis matched by function in the routed netlist
   eco: 3 new cells take a stronger drive (eco1_cell_6 and eco1_cell_8 to AO332x2, eco1_cell_11 to OA332x2)
   eco sites: 53 cells, 0 taken M2 tracks over them in all
   eco_route: 61390 nets held as special wiring, 1471883 shapes
   eco_route: 0 router violations on the routed nets
   eco_route: 0 held nets changed during routing
   eco_route: 170 of 170 nets routed, 4894.7 um of wire
   final: 0 wiring faults, 0 router rule violations
   final: 0 antenna violations

``make equivalence VARIANT=b0_eco1 EQUIV_NETLIST=build/arras_gfu_b0_eco1/final/final.v`` proved the routed ECO
netlist equal to the patched RTL.

.. image:: ../doc/layout_b0_eco1_area.png

The picture (``make eco-picture VARIANT=b0_eco1``) shows the box around the new cells, from 94.8 to 238.6 um in x
and 96.5 to 117.0 um in y. The new cells are in the first highlight colour, their own nets in the second and the
old nets whose pins changed in the third. Most of the patch sits in the register block, and the long nets run west
to the two new cells beside the profile macros' read multiplexer.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure, the flow's timing on extracted wires
     - B0's final layout
     - e02
   * - setup at SS, whole design
     - +62.0 ps
     - +46.1 ps, ``rst_n`` to ``g_lane[11].u_lane.valid_p3``
   * - ``rst_n`` paths at SS
     - +65.4 ps
     - +46.1 ps
   * - hold at FF, whole design, both modes
     - +8.1 ps
     - +8.0 ps
   * - slew, capacitance and fanout violations
     - 0
     - 0
   * - ``clk`` insertion and skew at SS
     - 256.2 to 300.3 ps, 44.1 ps
     - 256.2 to 300.3 ps, 44.1 ps

The 481 touched endpoints are every timing endpoint in the fan-out of a net whose pins changed. Most of them lie
behind old nets that gained a load, such as the polynomial registers (245) and the pattern read path (86).

.. list-table::
   :header-rows: 1

   * - endpoints, slack in ps
     - setup before
     - setup after
     - hold before
     - hold after
   * - worst of the 481
     - +64.7
     - +42.3
     - +8.8
     - +9.9
   * - ``u_regs.ack_error``
     - +321.3
     - +282.4
     - +54.0
     - +58.0
   * - ``u_regs.ack_rdata[0]``
     - +168.0
     - +113.9
     - +41.2
     - +51.0
   * - ``u_regs.ack_rdata[1]``
     - +180.9
     - +181.2
     - +68.6
     - +68.3
   * - ``u_regs.timeouts[7:0]``, worst
     - +154.7
     - +86.2
     - +44.7
     - +42.4
   * - ``u_regs.ack_rdata[10]``, the largest setup loss
     - +206.4
     - +79.0
     - +57.4
     - +60.2

The other bits of ``ack_rdata`` lost up to 127 ps of setup, although their logic did not change. They share the
read multiplexer's select nets with the two changed bits, and those nets now also reach the two new cells beside
the profile macros, about 100 um away. Their slack stays above +65 ps. The largest hold loss is 11.9 ps, at
``u_regs.timeouts[1]``, which keeps +59.7 ps.

A metal-only ECO
----------------

B0's base has no spare cells, so ECO 1 changes the base layers on an unmoved placement. A metal-only version of
the same patch would have needed spare gates of the 20 types above, 53 in all, placed before routing: 51 in the
register block (x about 160 to 235 um, y about 100 to 115 um) and two beside the profile macros' read multiplexer
(x about 100 um), among them two AO332 and one OA332 of x2 drive. The 43 gates of the old cones would have stayed
in place, cut off from their loads.

Not checked here
----------------

Sign-off was not run on this layout in this record. Runs s13 and s14 are its whole sign-off runs.
