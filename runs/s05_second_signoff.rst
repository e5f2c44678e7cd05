s05: second whole sign-off of A0
================================

A whole sign-off of A0 (``signoff run signoff/arras_gfu.toml -j 8 --record``, 50 minutes) on the layout of
commit 32d287c: the request copy, the second grid change, and the flow before the hold work of h01. The views
for the ``rebuilt`` check were copied from that layout's ``make handoff`` into the working tree, not committed.

That layout's placement had a WNS of +3.7 ps at SS (TNS 0, 8,126 um2 of cells), the row p06 of the run table.

Result: SIGNOFF FAIL with 28 checks passing, among them ``ir`` (1.75% on VSS), ``drc``, ``lvs``, ``equiv``,
``rtl``, ``gatesim``, ``clocks`` and ``power`` (139.9 mW at TT, 99.6 mW of it in the macros). Two failed:

::

    FAIL  slack        35 of 36 items passed, 1329 s
            fail setup/func/SS: -0.001103 ns (at least 0), scan_in[7] to u_axi.s_axi_rdata[20]$_SDFF_PP0_/SI;
            5 of 16453 endpoints miss, by 0.003657 ns in all
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row arras_gfu:record: remove the row

.. list-table::
   :header-rows: 1

   * - figure
     - s05
   * - setup slack at SS, func / shift
     - -1.1 ps / +4,685 ps
   * - hold slack at FF, func / shift
     - +6.0 ps / +6.0 ps
   * - clock latency, skew, port skew (sign-off)
     - 266.2 ps, 29.2 ps, 13.6 ps
   * - cell area, placed cells, utilization
     - 8,384 um2, 60,648, 45.0%
   * - IR drop (worst rail)
     - 1.75%, 12.3 mV
   * - coverage, mutants
     - 99.29% lines, 98.53% branches; 100%, control 95%

Diagnosis. The five failing ends are the first flops of scan chains, reached from ``scan_in`` in functional
mode. The functional constraints timed the scan pins at 750 ps against ``clk``, which left a window of 7 to 25
ps between setup at SS and hold at FF on those paths (run h01). The record row failed only because the run
wrote ``runs/signoff.csv`` for the first time.

Fix (commit 4c9530b): the scan pins take the south edge's budget against ``axi_clk``, as the AXI pins beside
them do, and each chain begins and ends at an ``axi_clk`` flop. The record row was removed, and the closing run
writes the figures. The figures of this run were not committed.
