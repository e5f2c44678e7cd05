e03: ECO 1 as a patch at the register inputs, first layout
==========================================================

The cone copy of e01 and e02 added 53 cells, removed 43 and changed 213 nets, which missed the goal on rerouted
nets (s13, s14). It also hung the new clear logic on the ``rst_n`` tree and stretched the read multiplexer's select
nets to cells about 100 um away. We replaced it with a hand-written patch at the inputs of the 11 changed
registers (``eco/eco1/patch.txt``), which keeps every gate and net of B0's old cones. The patch masks or forces each
old D net with terms that the routed netlist already carries, and ``scripts/eco_netlist.py`` finds each term by
simulating every combination of its registers.

Before any layout run the goals were derived from the patch in the specification (12 cells added, none removed, 31
nets) and set in ``signoff/arras_gfu_b0_eco1.toml`` at commit 2f3cb08. The script prints the same counts:

.. code-block:: text

   eco: 11 register inputs reconnected
   eco: 12 cells added: 8 AND2x2_ASAP7_75t_L, 2 OA31x2_ASAP7_75t_L, 1 OR2x2_ASAP7_75t_L, 1 OR4x1_ASAP7_75t_L
   eco: 0 cells removed, 0 cells resized
   eco: 31 nets changed: 12 created, 0 deleted, 19 gain or lose a pin
   term not_request = _014420_ (1 loads), also none
   term table_state = _023422_ (5 loads), also none
   term write = _015294_ (1 loads), also net6632 net6631
   term not_write = _006239_ (1 loads), also net9295 net6113 net6112
   term not_strobe_1 = _002328_ (2 loads), also net8759
   term not_id = _031393_ (2 loads), also none
   term not_status = _031565_ (6 loads), also none
   term id_read = _031580_ (4 loads), also none

The stage now proves the edited netlist equal to the patched RTL before placement (``make eco`` runs the
equivalence target on ``build/arras_gfu_b0_eco1/eco/edited.v``). The proof passed. The first attempt did not
parse, because the new wires were declared after their first use in a register's pin list. They are now declared
after the port list.

The proof was seen to fail on a wrong patch. With ``ECO_PATCH`` pointed at a copy in which the count's clear ignores
``request_strobes[1]`` (input D of ``keep_count`` on ``not_request``), the quick compare on drawn patterns in the
script passed it, since the drawn patterns rarely meet the STATUS address, and the proof then stopped the stage
before placement with an undecided verdict (exit 2, make error at ``eco/proved``).

Layout
------

The first placement step stopped at once. ``scripts/eco_sites.py`` sorted the new cells by a number at the end of
their names, and the patch names its cells by function (``count_0``, ``error``). The cells now go in the DEF's
order, which is the patch's. After that fix:

.. code-block:: text

   eco sites: 12 cells, 0 taken M2 tracks over them in all
   eco_route: 0 router violations on the routed nets
   eco_route: 0 held nets changed during routing
   eco_route: 31 of 31 nets routed, 443.4 um of wire
   final: 0 wiring faults, 0 router rule violations
   final: setup slow WNS 62.0 ps TNS 0.0 ps
   final: hold fast WNS 8.1 ps TNS 0.0 ps
   final: rst_n setup slow worst slack 65.4 ps

The whole design's setup at SS and hold at FF equal B0's in the flow's timing (+62.0 and +8.1 ps), and the
``rst_n`` paths keep +65.4 ps. The new cells sit within 1.7 um of their targets, beside the count and response
registers (x 173 to 225 um, y 102 to 107 um).

Why this layout was not kept
----------------------------

The terms were chosen in the old cones and then by fewest loads, which picked the register outputs themselves for
``not_write`` (``_006239_``, the QN of ``u_regs.request_write``) and ``not_strobe_1`` (``_002328_``, the QN of
``request_strobes[1]``), and a single INVx1 for ``write``. Their other endpoints lost setup slack:

.. list-table::
   :header-rows: 1

   * - term net, worst slack to its other endpoints
     - setup before
     - setup after
     - hold before
     - hold after
   * - ``_006239_`` (QN of ``request_write``)
     - +372.7
     - +252.2
     - +31.2
     - +56.8
   * - ``_015294_`` (INVx1 after it)
     - +372.7
     - +252.2
     - +49.6
     - +99.1
   * - ``_002328_`` (QN of ``request_strobes[1]``)
     - +499.4
     - +409.6
     - +25.2
     - +49.4

The scan-in pins behind those QN nets lost 60 to 75 ps of setup in shift mode. All slack stayed positive, but
each of these functions has a buffered source as well, so the script now takes a gate's output before a
register's own, then a net of the old cones, then the strongest driver. Run e04 is the layout with that rule.
