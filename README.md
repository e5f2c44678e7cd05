# Arras-GFU

Arras-GFU is the Galois-field and bit-manipulation slot of a DSP core. It takes two 256-bit operands and one
operation per cycle and returns a 256-bit result 7 cycles later, with no stall. Sixteen lanes do GF(2^16) or
dual GF(2^8) multiply-accumulates with a run-time polynomial and Reed-Solomon syndrome steps. A stream unit
runs CRC-16/T10-DIF, CRC-32C, the NVMe CRC-64, the 64b/66b scrambler and the 3GPP Gold sequence at 128 bits a
cycle, and a 256-bit Beneš network permutes any result. Tables sit in 18 SRAM macros and load over AXI4-Lite.
The block is built flat in ASAP7 at 1.06 GHz (SS), in two outlines, A0 and B0, from one netlist.

![A0, routed: macros, cells and clock nets](doc/layout_a0.png)

**A0 is signed off**: `make signoff` from a clean checkout of commit f722cf1 gave SIGNOFF PASS with every own
check passing (run [s06](runs/s06_a0_closing.rst)). `make signoff VARIANT=b0` at commit d4367bc, in the same
folder after A0's build, gave SIGNOFF PASS for B0 (run [s07](runs/s07_b0_closing.rst)), but B0's own floorplan
check fails on power taking 5.10% of the M5 tracks against 5%, so **B0 is not signed off**. In those clones the
`lock` check had nothing to compare, as they lie outside the folder with the locked copy; `signoff lock` passes
in the working checkout. Release 1.0 has not been made.

## Targets and results

Figures are from the sign-off command unless a make target is named. A0's come from run s06 at commit f722cf1.
B0's come from run s07 at commit d4367bc.

| target | specification | A0 | B0 |
|---|---|---|---|
| core clock | 943.4 ps (1.06 GHz) at SS | setup +36.5 ps, hold +2.8 ps at FF, both modes, SS/TT/FF | setup +18.5 ps, hold +1.5 ps at FF |
| AXI clock | 1886.8 ps, edge-aligned | timed in the same run | same |
| insertion delay | 350 ps at most | 313.3 ps (`clk`), 301.1 ps (`axi_clk`) at SS, `make clock-check` | 307.7 ps (`clk`), 294.2 ps (`axi_clk`) at SS |
| skew | 80 ps at most | 44.9 ps (`clk`), 20.2 ps (`axi_clk`) at SS, `make clock-check` | 42.3 ps (`clk`), 13.1 ps (`axi_clk`) at SS |
| port registers | within 47 ps of the mean | 15.9 ps | 12.0 ps |
| latency, throughput | 7 cycles, 1,000 per 1,000 cycles | 7, 1,000 (bench) | same netlist |
| lanes and size | 16 lanes, about 50,000 cells | 16 lanes, 48,336 cells synthesized, 58,020 placed | 57,731 placed |
| Vt mix | SLVT 35% of cells at most | 9.91%, `make vt-check` | 10.58% |
| outline | width 1.6 x height; 42% (A0), 48% (B0) | 308.016 x 192.510 um, 42.04% at start | 269.676 x 192.510 um, 48.07% at start |
| die area | 59,297 um2 (A0), 51,916 um2 (B0) | 59,296 um2 | 51,915 um2 |
| B0 pins | north, west, south unmoved | | 1,206 of 1,206 kept against A0, `make pin-compare` |
| layers | M1 to M7 signal, M8 and M9 power | `routing` passes; power takes at most 4.87% of M3 to M7 | `routing` passes; **power takes 5.10% of M5 (open)** |
| static IR drop | 2% per rail | 1.57% VDD, 1.75% VSS (12.2 mV) | 1.63% VDD, 1.74% VSS |
| DRC, LVS | clean | both pass | both pass |
| scan | 8 chains within 10% | 845 or 846 flops a chain, 16 lockup latches, `make floorplan-check` | A0's chains |
| scan shift | every chain shifts | 175,896 comparisons, no mismatch, `make scan-sim` | 175,896 comparisons, no mismatch |
| control outputs after reset | none unknown | none, inputs at 0 and at X, `make xprop` | same RTL |
| coverage, mutants | 90% lines and branches; 26/30, 14/20 | 99.30%, 98.55%; 100%, 95% | same RTL |
| equivalence, RTL match | proved | `equiv` and `rtl` pass | pass; `frozen` holds ports, logic and pin order to A0 |
| power on the workload | reported | 139.6 mW at TT, 99.6 mW in the macros (estimate) | 140.1 mW at TT (estimate) |
| sign-off | SIGNOFF PASS in both outlines | SIGNOFF PASS | SIGNOFF PASS, own floorplan check fails |

Paths through the SRAM macros, the drop and the power rest on typical-only SRAM views and are estimates.

## Status

Closed:
- Specification, interface, review table and integration notes (`doc/`), Python reference model (`model/`).
- RTL at 16 lanes (`rtl/`), frozen at 3f86b7b and changed twice since for timing reports: the register block
  copies each AXI request before decoding it, and the pattern table's read piece is registered beside the
  towers. Own models of the three macro types (`tb/models/`).
- Testbench of ten runs (`tb/`), all passing, with coverage and mutants above the sign-off bars.
- Constraints for the `func` and `shift` modes (`constraints/`).
- The flow from synthesis to GDS for both outlines, with fixed dies, and the hand-off views (`make handoff`):
  abstract, timing models at SS, TT and FF, pin order (committed under `views/`), netlists, SPEF, SDC, GDS.
- A0 sign-off and own checks (s06). Power grid in two changes (s03, s04), hold repair by cause (h01).

Open:
- B0: power takes 5.10% of the M5 tracks in B0's core, against 5% (`signoff/pending`, run s07). The M7 straps
  along the table row's halo edges run the full core height; ending them at the table row's band is the next
  attempt.
- Release 1.0: `signoff run --release` on both configurations has not been run.
- Bench cases for review rows R3-1 (a read accepted with a write) and R3-3 (resets during a table read), and the
  stale scan comments of row R3-4 ([design review](doc/design_review.rst)).

`signoff/pending` holds the B0 row above.

## Running

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's tests, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, the flow
through placement with its stage checks, the early sign-off on the placed layout, the floorplan and scan check,
and equivalence of the placed netlist to the RTL. `make signoff` builds A0 to GDS and its views and runs the
whole sign-off and the own checks; `make signoff VARIANT=b0` does the same for B0, after A0's layout, against
which B0 is frozen. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. Other targets: `synth`,
`place`, `cts`, `route`, `final`, `gds`, `handoff`, `handoff-all`, `bench`, `equivalence`, `scan-sim`, `xprop`,
`vt-check`, `clock-check`, `floorplan-check`, `pin-compare`, `worst-paths`, `layout-picture`. `build/` may be a
link to a scratch folder.

## Tools

The flow needs the machine's `signoff` command (the project's sign-off), the team's synthesis, layout,
simulation and equivalence tools, Verilator, OpenROAD, KLayout, GNU make and Python 3, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. [tools/README.rst](tools/README.rst) names the tool for each step,
their versions, and the layout hooks that hold the router's own commands.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, its reference model, macro models |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, GDS and hand-off scripts and settings |
| `scripts/` | own checks, pin comparison, supply bumps, drop breakdown, worst paths and the layout picture |
| `tools/` | tool-specific make include, synthesis script, layout hooks, equivalence job |
| `signoff/` | locked limits, the sign-off configurations of A0 and B0, feed points and the pending list |
| `views/` | committed hand-off views of A0 and B0 |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tests/` | own check benches and their bad inputs |
