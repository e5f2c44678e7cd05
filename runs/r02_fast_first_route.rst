r02: the fast grade's first routed layout
=========================================

The placement of p08 (commit b18fe76) went on through the clock tree, global routing with its repair, detailed
routing and the finish stage with the flow unchanged (``make gds VARIANT=b0_fast``, four threads, about 6
minutes after placement). The layout was built again at commit 4966c62 on another machine, from an empty build
folder, and every figure below came out the same.

Stage figures
-------------

From each stage's report, flow's timer, SS for setup and FF for hold:

.. code-block:: text

   cts: hold fast WNS 5.1 ps TNS 0.0 ps
   cts: rst_n setup slow worst slack 0.0 ps
   global_route: setup slow WNS -52.7 ps TNS -824.4 ps
   global_route: rst_n setup slow worst slack 5.2 ps
   global_route_repaired: setup slow WNS 12.2 ps TNS 0.0 ps
   route: 0 router violations remain
   route: clock clk 6412 sinks, insertion min 256.8 max 297.1 mean 285.3 ps, skew 40.3 ps, slew 42.1 ps
   route: clock clk 1694 port registers, farthest 28.5 ps from the mean at u_profile.g_macro[0]...u_macro/clk
   route: clock axi_clk 372 port registers, farthest 13.1 ps from the mean at u_axi.w_got$_SDFFE_PP0P_/CLK
   final: setup slow WNS 36.6 ps TNS 0.0 ps
   final: hold fast WNS 8.1 ps TNS 0.0 ps
   final: rst_n setup slow worst slack 36.6 ps

The placement's failing classes of p08 (the pattern table's read word, the syndrome loop, the stream loop) were
all taken by the repair stages. The worst setup paths of the routed layout are the ``rst_n`` paths to the address
pins of pattern macros 7, 6 and 5, through the register block's ``table_wait`` state and the address select:

.. code-block:: text

   u_permute.g_macro[7].u_sram.g_64x256.u_macro/addr_in[0] (fakeram7_64x256)  992.3  955.7   36.6 (MET)
   u_regs.wait_count[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1032.7  992.3   40.5 (MET)
   u_profile.g_macro[3].u_sram.g_256x64.u_macro/we_in (fakeram_256x64)  992.1  948.0   44.1 (MET)

Hold at FF, the insertion cap (297.1 ps of 350) and the port-register window (28.5 ps of 41.66) were met at this
trial. Global routing used 20.96% of the resources with no overflow at the end, and the router left no violation.

Not judged here
---------------

The sign-off drop (``ir``) can't judge a placed layout: run with ``--only grid,ir`` on the placed DEF of this
layout, ``grid`` passed and ``ir`` failed with ``extraction found no routed net``, because sign-off extracts the
routed wires for the power it drops. The drop was therefore judged on this routed layout instead, which failed on
VSS and led to r04. The run was repeated with sign-off 1.6d on the placed DEF of the closing layout (s11):
``grid`` passed 7 of 7 items and ``ir`` stopped with the same error, so a placed screen of the drop is still not
available from sign-off.
