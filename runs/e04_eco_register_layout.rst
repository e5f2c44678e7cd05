e04: ECO 1 at the register inputs, the layout kept
==================================================

This is e03's patch with the terms chosen by the new rule: a gate's output before a register's own, then the old
input cones, then the strongest driver, then fewer loads. The counts and the cells are those of e03, and three
terms moved to buffered nets:

.. code-block:: text

   term write = net6632 (10 loads), also _015294_ net6631
   term not_write = net9295 (5 loads), also net6112 net6113 _006239_
   term not_strobe_1 = net8759 (8 loads), also _002328_
   equivalence of build/arras_gfu_b0_eco1/eco/edited.v to the RTL: equivalent
   eco sites: 12 cells, 0 taken M2 tracks over them in all
   eco_route: 61531 nets held as special wiring, 1479150 shapes
   eco_route: 0 router violations on the routed nets
   eco_route: 0 held nets changed during routing
   eco_route: 31 of 31 nets routed, 593.3 um of wire
   final: 0 wiring faults, 0 router rule violations
   final: 0 antenna violations
   final: setup slow WNS 62.0 ps TNS 0.0 ps
   final: hold fast WNS 8.1 ps TNS 0.0 ps
   final: rst_n setup slow worst slack 65.4 ps
   final: 0 slew, 0 capacitance and 0 fanout violations
   final: clock clk 6412 sinks, insertion min 256.2 max 300.3 mean 286.2 ps, skew 44.1 ps, slew 39.9 ps

The 8 AND2x2 and the OR4x1 sit beside the count registers (x 173.2 to 184.5 um, y 102.3 to 106.4 um), the two
OA31x2 and the OR2x2 beside the response registers (x 208.5 to 224.6 um, y 102.1 to 102.6 um), each within 1.7 um
of its target. No cell was upsized, and none of B0's cells moved.

.. image:: ../doc/layout_b0_eco1_area.png

The picture (``make eco-picture VARIANT=b0_eco1``) spans 168.2 to 229.6 um in x and 97.1 to 111.4 um in y, against
94.8 to 238.6 um and 96.5 to 117.0 um for the cone copy (e02). The new cells are in the first highlight colour,
their own nets in the second and the old nets that gained a pin in the third. The old term nets are drawn whole,
since each is routed again whole.

Timing
------

``make eco-slack`` times B0's final layout and this one, each on its own extracted wires, in a session each.

.. list-table::
   :header-rows: 1

   * - figure, the flow's timing on extracted wires
     - B0's final layout
     - cone copy (e02)
     - e04
   * - setup at SS, whole design (17,091 endpoints)
     - +62.0 ps
     - +46.1 ps
     - +62.0 ps
   * - ``rst_n`` paths at SS
     - +65.4 ps
     - +46.1 ps
     - +65.4 ps
   * - hold at FF, whole design
     - +8.1 ps
     - +8.0 ps
     - +8.1 ps
   * - ``clk`` insertion and skew at SS
     - 256.2 to 300.3 ps, 44.1 ps
     - the same
     - the same
   * - touched endpoints, worst setup after
     - 
     - +42.3 ps (481)
     - +70.5 ps (260)
   * - largest setup loss at an unchanged ``ack_rdata`` bit
     - 
     - 127 ps
     - 72.5 ps

The changed registers, setup and hold slack in ps before and after:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``u_regs.ack_error``
     - +321.3
     - +286.5
     - +54.0
     - +51.7
   * - ``u_regs.ack_rdata[0]``
     - +168.0
     - +133.5
     - +41.2
     - +54.3
   * - ``u_regs.ack_rdata[1]``
     - +180.9
     - +140.1
     - +68.6
     - +80.8
   * - ``u_regs.timeouts[7:0]``, worst
     - +154.7
     - +130.0
     - +44.7
     - +56.1

Old nets that gain a load
-------------------------

Nineteen old nets gain a load. Eleven are the old D nets, whose only load was the register's D pin, so they reach
no other endpoint: ``_023350_``, ``_023351_``, ``_023352_``, ``_023353_``, ``_023354_``, ``_023355_``, ``_023356_``, ``_023357_``, ``_038804_``, ``_039441_``, ``_039444_``. The other eight are the terms. The worst slack
through each to its endpoints other than the changed registers, in ps:

.. list-table::
   :header-rows: 1

   * - term net
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``_014420_``, not REQUEST
     - +534.2
     - +504.4
     - +81.7
     - +91.5
   * - ``_023422_``, table states
     - +304.1
     - +231.7
     - +69.2
     - +90.5
   * - ``_031393_``, not ID
     - +224.8
     - +175.7
     - +99.0
     - +141.0
   * - ``_031565_``, not STATUS
     - +183.5
     - +157.3
     - +144.5
     - +151.0
   * - ``_031580_``, ID read (NOR2x1)
     - +229.8
     - +157.3
     - +88.2
     - +128.9
   * - ``net6632``, write (BUFx6f)
     - +372.7
     - +349.2
     - +49.6
     - +55.8
   * - ``net8759``, not ``request_strobes[1]`` (BUFx3)
     - +499.4
     - +485.0
     - +82.0
     - +88.7
   * - ``net9295``, not write (BUFx2)
     - +372.7
     - +349.2
     - +31.2
     - +38.0

No term lies on the ``rst_n`` tree.

Endpoints that moved
--------------------

Outside the 11 changed registers, 45 endpoint checks moved by more than 3 ps (``build/arras_gfu_b0_eco1/eco/
slack_moved.txt``). Setup and hold slack in ps:

.. code-block:: text

   u_regs.ack_rdata[24]$_DFF_P_/D setup +229.8 +157.3 -72.5
   u_regs.ack_rdata[26]$_DFF_P_/D setup +235.5 +172.5 -63.0
   u_regs.ack_rdata[30]$_DFF_P_/D setup +239.3 +176.3 -63.0
   u_regs.ack_rdata[25]$_DFF_P_/D setup +268.1 +221.4 -46.7
   u_regs.ack_rdata[6]$_DFF_P_/D setup +203.5 +184.3 -19.1
   u_regs.ack_rdata[5]$_DFF_P_/D setup +183.5 +165.2 -18.3
   u_regs.ack_rdata[22]$_DFF_P_/D setup +190.2 +172.1 -18.2
   u_regs.ack_rdata[23]$_DFF_P_/D setup +247.2 +229.1 -18.1
   u_regs.ack_rdata[17]$_DFF_P_/D setup +207.9 +189.8 -18.0
   u_regs.ack_rdata[7]$_DFF_P_/D setup +198.1 +180.1 -18.0
   u_regs.ack_rdata[3]$_DFF_P_/D setup +203.3 +185.3 -18.0
   u_regs.ack_rdata[8]$_DFF_P_/D setup +215.2 +197.2 -18.0
   u_regs.ack_rdata[10]$_DFF_P_/D setup +206.4 +188.5 -17.9
   u_regs.ack_rdata[12]$_DFF_P_/D setup +212.0 +195.7 -16.2
   u_regs.ack_rdata[9]$_DFF_P_/D setup +225.3 +210.8 -14.4
   u_regs.ack_rdata[11]$_DFF_P_/D setup +215.7 +201.6 -14.1
   u_regs.ack_rdata[15]$_DFF_P_/D setup +221.5 +207.6 -13.9
   u_regs.ack_rdata[13]$_DFF_P_/D setup +213.2 +199.6 -13.5
   g_lane[11].u_lane.result_p4[8]$_DFF_P_/SI setup +714.9 +701.4 -13.5
   u_permute.g_gate_quarter[1].u_gate_p4.u_icg/ENA setup +520.6 +511.2 -9.3
   u_permute.g_gate_quarter[3].u_gate_p5.u_icg/ENA setup +649.9 +641.9 -8.0
   u_result.g_quarter[2].north[7]$_DFF_P_/D setup +580.4 +573.1 -7.3
   u_result.g_quarter[3].north[53]$_DFF_P_/D setup +634.6 +627.6 -7.0
   u_result.g_quarter[3].east[53]$_DFF_P_/D setup +641.3 +634.2 -7.0
   u_result.g_quarter[2].east[7]$_DFF_P_/D setup +734.5 +728.6 -5.9
   u_permute.g_register_p5[3].quarter[27]$_DFF_P_/SI setup +805.9 +800.9 -5.1
   g_lane[10].u_lane.result_p4[15]$_DFF_P_/SI setup +715.6 +710.6 -5.0
   u_permute.tbl_rdata[19]$_DFF_P_/D setup +165.4 +160.6 -4.9
   u_result.g_quarter[3].east[38]$_DFF_P_/D setup +560.2 +555.5 -4.7
   u_result.g_quarter[3].north[38]$_DFF_P_/D setup +557.0 +552.2 -4.7
   u_regs.request_data[15]$_DFF_P_/SI setup +721.2 +717.0 -4.2
   u_permute.g_register_p5[1].quarter[36]$_DFF_P_/SI setup +653.6 +649.4 -4.2
   u_poly.poly[1][0]$_SDFFE_PP0P_/SI setup +769.1 +765.4 -3.7
   u_context.g_group[2].u_sram.u_macro/wdata_in[57] setup +576.3 +572.6 -3.7
   u_result.g_quarter[2].north[9]$_DFF_P_/D setup +550.8 +547.2 -3.6
   u_permute.valid_p5[1]$_SDFF_PP0_/SI setup +737.8 +734.2 -3.6
   u_permute.g_register_p5[1].quarter[52]$_DFF_P_/D setup +131.2 +127.7 -3.5
   u_regs.ack_rdata[27]$_SDFF_PP0_/D setup +141.9 +138.5 -3.5
   u_regs.request_write$_DFF_P_/SI setup +733.9 +730.9 -3.0
   u_result.g_quarter[2].east[9]$_DFF_P_/D setup +687.8 +684.8 -3.0
   u_regs.ack_rdata[28]$_SDFF_PP0_/D setup +212.2 +217.5 +5.3
   u_permute.g_gate_quarter[3].u_gate_p5.u_icg/ENA hold +91.8 +95.1 +3.3
   u_permute.valid_p5[1]$_SDFF_PP0_/D hold +57.2 +61.0 +3.7
   u_permute.g_gate_quarter[1].u_gate_p4.u_icg/ENA hold +146.5 +150.3 +3.8
   g_lane[11].u_lane.result_p4[8]$_DFF_P_/SI hold +31.1 +38.0 +6.9

They fall into three groups.

- The 20 ``u_regs.ack_rdata`` bits lie behind the read multiplexer's terms. ``not ID`` (``_031393_``, driven by an
  INVx2) and ``ID read`` (``_031580_``, driven by a NOR2x1) now also reach the OA31x2 and the OR2x2 beside
  ``ack_rdata[0]`` and ``[1]``, and are routed again whole. Their capacitance rose from 6.8 to 12.7 fF and from 2.7
  to 11.6 fF, which costs the ID bits (24, 25, 26, 30) up to 72.5 ps and the others about 18 ps through ``not ID``.
  ``ack_rdata[27]`` and ``[28]`` moved by 3.5 and 5.3 ps through the table-state net, which was routed again. The
  worst of them keeps +157.3 ps.
- ``g_lane[11].u_lane.result_p4[8]`` scan-in is a load of the term ``net9295`` (not write), which gained the
  OA31x2 of ``ack_error``: setup -13.5 ps in shift mode with +701.4 ps left, hold +6.9 ps.
- The other 23 checks are not in the fan-out of any changed net. Their nets keep their wiring and loads, and the flow's
  extraction gives them more capacitance from the new wiring beside them: in the path reports of both layouts
  ``_055176_`` (to the P4 clock gate of permutation quarter 1) went from 6.7 to 7.9 fF, ``_053999_`` (to
  ``u_result.g_quarter[2].north[7]``) from 7.7 to 8.5 fF, and ``_091157_`` and ``_054909_`` by 1.1 and 0.4 fF.
  The setup losses are 3.0 to 9.3 ps on endpoints with more than +127 ps, and the hold changes are gains.

Not checked here
----------------

Sign-off was not run on this layout in this record. Run s16 is its whole sign-off run.
