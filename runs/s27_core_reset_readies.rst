s27: every level closed again with the AXI readies' reset term and the macros' check derate
===========================================================================================

Two faults changed the RTL and the constraints of every laid-out level, so A0, B0 and the fast grade were laid out
again from their scripts, ECO 1 and ECO 2 were made again on the new B0 base, and each level ran a whole sign-off
with ``--record``.

Cause and fix
-------------

- The readies. ``gfu_axi`` registered ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` from the stretched
  core reset flop alone. When ``rst_n`` was first sampled 0 at an ``axi_clk`` edge, the flop still read 0 at that
  edge, so the readies stayed 1 for the whole next ``axi_clk`` cycle and a transfer was taken with ``rst_n``
  sampled 0 at the ``axi_clk`` edge before it (answered SLVERR). The readies now also take the flop's D input
  (``core_reset_now``), so they close at that edge (38543bf). The bench's monitor checks in every run that no
  handshake falls at an ``axi_clk`` edge after one at which ``rst_n`` was sampled 0, and ``core_reset`` sweeps
  one- to four-cycle resets from an ``axi_clk`` edge and from the edge after one, with a POLY write and read in
  every cycle around them (5218f11). The planted fault ``core_reset_ready_late`` (the readies without
  ``core_reset_now``) fails ``core_reset``::

      ERROR cycle 1886 (1781.208 ns): AXI handshake (aw 1 w 1 ar 1) at edge 1887, with rst_n sampled 0 at edge 1885
      BENCH FAIL: stopped after 10 errors in test core_reset

- The derate. The constraints derated the macros with ``-cell_delay`` alone, which the timer applies to delay arcs
  only, so a macro input's hold was timed at the library's 50 ps. Both modes now add ``-cell_check 1.10``, early
  and late (1a5be72). The hold check takes the early value: a static timing session on A0's netlist read 55.00 ps
  for the hold and 55.00 ps for the setup of ``addr_in[5]`` of profile macro 0 with both, and the early one alone
  changed only the hold. Every level's worst hold at FF now lies at a macro input timed at 55 ps, for example A0's:

  ::

      Endpoint: u_permute.g_macro[6].u_sram.g_64x256.u_macro
                          0.0685    0.0085    0.2291 v u_permute.g_macro[6].u_sram.g_64x256.u_macro/wd_in[221] (fakeram7_64x256)
                                    0.0550    0.2270   library hold time
                                              0.0020   slack (MET)

The new ``rst_n`` paths end at the three ready flops. In the flow's timing at SS they keep +151.9 ps (A0),
+202.6 ps (B0) and +72.3 ps (fast grade), and they are the worst ``rst_n`` paths of each level.

Layouts made again
------------------

``make gds`` for A0, B0 and the fast grade ran unchanged (140 s, 149 s, 199 s at four threads). The hold repair
takes the new check derate from the constraints, and no script or setting changed.

ECO 1's patch finds its terms by function in B0's routed netlist. The new B0 carries no net of not REQUEST, so
the first ECO 1 run stopped (``eco: term not_request (!(u_regs.state == 1)) is carried by no net of the routed
netlist``). The count's keep term is now a NAND4 of REQUEST, STATUS, write and ``request_strobes[1]``, which all
exist as nets (b5847be). The patch stays at 12 cells but loads nine term nets instead of eight, so it changes 32
nets, and the ``nets_rerouted`` goal was derived again as 32.

ECO 2's patch ran unchanged: 8 spares of ``spare_wide3``, 20 nets, 10 cut at a lost pin (25 pieces removed, none
left without wiring). Its asserted reset is now ``net2032`` (28 loads, 5 um from the POLY registers). The branch to
its nearest old pin failed at every top layer::

    [ERROR DRT-0073] No access point for _072142_/D (OR4x2_ASAP7_75t_SL). 1 pins have none ...
    eco_route: no top layer of M3 M4 M5 routes the changed nets

With every other net held, that OR4 input is shut in. The ECO routing now moves such a branch to its net's next
nearest old pin and routes again (8f0be90): it ended at ``_072148_/B``, 4.4 um from the new pins, and the 18 nets
routed on M2 and M3 with 0 router violations.

Flow figures (SS setup, FF hold, flow's own extraction):

.. list-table::
   :header-rows: 1

   * - level
     - before (release 1.4 build, run s22's record)
     - after
   * - A0
     - not recorded
     - +53.3 ps, +6.1 ps
   * - B0
     - +53.2 ps, +8.1 ps
     - +63.0 ps, +8.1 ps
   * - B0 after ECO 1
     - 12 cells, 31 nets, 593.3 um
     - 12 cells, 32 nets, 728.1 um; +60.0 ps, +8.1 ps
   * - B0 after ECO 2
     - 20 nets; +43.7 ps
     - 20 nets (18 routed, 193.3 um); +41.4 ps, +8.1 ps

``make eco-slack VARIANT=b0_eco2``: the worst setup falls from +60.0 to +41.5 ps, at ``u_poly.poly[0][1]``
through its new OR2 (the spare 15.6 um from its register). 114 endpoint checks outside the changed registers move
by more than 3 ps, at most 6.5 ps, all setup through ``net2032``'s new loads (POLY 3 to 7 and the count register);
``net2032``'s own worst setup goes from +99.6 to +94.2 ps. Hold is +8.1 ps before and after.

Sign-off
--------

Each ``make signoff VARIANT=... SIGNOFF_FLAGS=--record`` ran at four to six jobs, two at a time, each in its own
level's folders of one build. The ECO levels' hand-off views were rebuilt first (7fddb72), those of the other three
before (c4f43ab).

.. list-table::
   :header-rows: 1

   * - level
     - commit
     - verdict
     - setup SS, hold FF, drop
     - worst hold endpoint
   * - A0
     - c4f43ab
     - SIGNOFF PASS, 30 passed; every own check passes
     - +55.9 ps, +2.0 ps, 1.73%
     - pattern macro 6 ``wd_in[221]``
   * - B0
     - 7fddb72
     - SIGNOFF PASS, 31 passed; every own check passes
     - +64.4 ps, +5.6 ps, 1.76%
     - context macro 2
   * - fast grade
     - 7fddb72
     - SIGNOFF PASS, 31 passed; every own check passes
     - +23.9 ps, +3.5 ps, 1.84%
     - pattern macro 7
   * - B0 after ECO 1
     - 0d622f0
     - SIGNOFF PASS, 31 passed; every own check passes, ``final-equivalence`` among them
     - +63.7 ps, +5.6 ps, 1.76%; 12 cells added, 32 nets rerouted
     -
   * - B0 after ECO 2
     - 422a324
     - SIGNOFF OPEN, 30 passed, ``equiv`` open on its 'tool:' row; every own check passes, ``final-equivalence`` (EQUIVALENT) among them
     - +48.8 ps, +5.6 ps, 1.76%; 0 cells added, 20 nets; ``frozen`` 22 of 22
     -

ECO 2's sign-off equivalence was tried again on the new base. It leaves one register undecided at the check's fixed
SAT limit, as on release 1.4's base, now ``u_stream.result_p4[11]`` (there ``[9]``)::

    OPEN  equiv        5 of 6 items passed, 950 s
            error registers: 1 of 6773 registers' next states are undecided: u_stream.result_p4[11]
    SIGNOFF OPEN arras_gfu_b0_eco2 (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, record

The pending 'tool:' row stays, with the register named, and ``make final-equivalence`` (EQUIVALENT) stands in.
The check was run again alone (``--only equiv``) with sign-off 1.6d on a rebuild of this layout from an empty
build folder, and left the same register undecided (396 s).
``frozen`` passed with the same table as before: the new routes, branches and cuts changed M1, V1, M2, V2 and M3
alone. The final stage's wiring check counts 80 dead ends of hanging cut wires (53 on release 1.4's base), and
sign-off's routing check finds no open.

The clock check at SS gives A0 a worst insertion of 299.7 ps on ``clk``, inside the plan's aim of 300 ps, and
303.1 ps on ``axi_clk`` (latest pin ``u_axi.g_piece[6].staged[26]``), 3.1 ps over it. B0 and the ECO levels
have 301.8 ps on ``clk`` and 303.4 ps on ``axi_clk``, 1.8 and 3.4 ps over the aim. The fast grade is within it
(290.4 and 268.8 ps). The cap of 350 ps is met at every level and corner, and TT and FF meet the aim. No ECO
script or patch became unused: both ECOs run every one of theirs on the new base.

Not run: release runs from clean clones; the earlier hold figures (+1.1 ps in A0, +2.7 ps in B0) were taken
without the check derate and are not comparable with these.
