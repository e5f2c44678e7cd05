e01: ECO 1, the first edits and routes on B0's routed layout
=============================================================

The ECO stage (``make eco VARIANT=b0_eco1``) was brought up on B0's released final database in this run. The
netlist part held from the start: the equivalence points search between the released and the patched synthesis
listed 11 changed registers in ``u_regs`` (``ack_rdata[0]``, ``ack_rdata[1]``, ``ack_error``, ``timeouts[7:0]``),
and the cone copy added 53 cells and removed 43, with 170 nets whose pins changed. Three faults stood between
that and a clean layout. Each is given with its cause and fix.

Macro read data taken as undriven
---------------------------------

The first cone copy passed its own simulation of every changed register against the patched synthesis, but the
equivalence check of the edited netlist against the patched synthesis (registers paired by name, the scan lockup
latches bypassed in a scratch copy) did not:

.. code-block:: text

   differs u_regs.ack_rdata[0]$_DFF_P_:data
   differs u_regs.ack_rdata[1]$_DFF_P_:data

The netlist reader took each port connection as one net and did not read the macros' bus pins, written as
concatenations (``.rd_out({...})``). The profile macros' read data then had no driver, both netlists read it as
0, and the copy reused an old net whose function only agreed while that data was 0. With bus pins read bit by
bit, and every pin that is not an output counted as a load, the patch grew from 45 to 53 cells and from 37 to 43
removed gates, and the check proved the edited netlist equal to the patched synthesis. ``make equivalence`` later
proved the routed ECO netlist equal to the patched RTL.

Router faults at the new cells
------------------------------

The new cells were first placed at the median of the pins that they connect to and legalized with every other
cell locked. The router left 14 faults, all on M2 between the input nets of two new multi-input cells:

.. code-block:: text

   violation type: Lef58EolKeepOut     srcs: net:_006859_ net:_006891_   (161.717, 121.644) on M2
   violation type: Short               srcs: net:_006891_ net:_024430_   (161.797, 121.644) on M2
   violation type: Lef58EolKeepOut     srcs: net:eco1_net_27 net:eco1_net_29   (184.829, 105.984) on M2
   eco_route: 14 router violations on the routed nets, 20418 with the blockages

The cells sat in the register block's read multiplexer, where held wires take the M2 tracks over them: at one of
the later places, four M2 wires of other nets (``_006808_``, ``_006801_``, ``_006771_``, ``_006799_``) ran across
the whole cell at 108.35 to 108.50 um. An AO332 has eight inputs, each reached from M2 in its own row, and the
router could not give each its own line end.

.. list-table::
   :header-rows: 1

   * - attempt
     - router faults on the changed nets
   * - cells at the medians, changed nets on M2 to M7
     - 14
   * - changed nets on M2 to M5 only, below the clock trunks
     - 14
   * - the same without the trunk blockages
     - 15
   * - two free sites either side of each new cell
     - 18, at another cell of the same kind
   * - sites chosen for free M2 tracks (``scripts/eco_sites.py``)
     - 0

The last change stayed: each new cell goes to the free sites within 8 um of its target where the fewest M2 tracks
over it are taken, which was none for all 53, with two free sites either side. Routing the changed nets only up to
M5 also stayed, because it keeps every new wire away from the trunks' double spacing on M6 and M7.

New cells far from their registers
----------------------------------

With the M2-aware sites the router was clean, but the timing was not:

.. code-block:: text

   final: setup slow WNS -269.1 ps TNS -1527.1 ps
   final: rst_n setup slow worst slack -269.1 ps
        6   22.4  154.7   76.8 1078.0 ^ eco1_cell_29/Y (AND2x2_ASAP7_75t_L)
        6   19.1  130.6  121.9 1199.9 ^ eco1_cell_32/Y (AND2x2_ASAP7_75t_L)
        1   19.9  259.7  159.7 1359.6 ^ eco1_cell_35/Y (AO32x1_ASAP7_75t_L)
                  268.2   26.9 1386.5 ^ u_regs.timeouts[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)

The median of all pins is pulled by wide nets, such as the branch of the ``rst_n`` tree that the clear logic
reads, so the new cells landed tens of microns from the count flops. Two changes followed. A cell's target is now
the median of the cells that drive its inputs and, counted three times, the cells that its output drives, taken
from the registers backwards. Among old nets of one function, such as the branches of a buffer tree, the cone copy
takes one that the old cone used. Setup came back to +46.6 ps, with 2 slew faults on the table read data, which
runs about 120 um from the profile macros to the register block. A new cell whose output net spans more than 50 um
now takes its x2 version (two AO332 and one OA332), and the slew faults went. That layout is e02.

Not checked here
----------------

Sign-off was not run on these layouts. The figures above are the flow's own, on extracted wires.
