# Arras-GFU

Arras-GFU is the Galois-field and bit-manipulation slot of a DSP core. It takes two 256-bit operands and one
operation per cycle and returns a 256-bit result 7 cycles later, with no stall. Sixteen lanes do GF(2^16) or
dual GF(2^8) multiply-accumulates with a run-time polynomial and Reed-Solomon syndrome steps. A stream unit
runs CRC-16/T10-DIF, CRC-32C, the NVMe CRC-64, the 64b/66b scrambler and the 3GPP Gold sequence at 128 bits a
cycle, and a 256-bit Beneš network permutes any result. Tables sit in 18 SRAM macros and load over AXI4-Lite.
The block is built flat in ASAP7 at 1.06 GHz (SS), in two outlines, A0 and B0, from one netlist.

![A0 after placement](doc/layout_a0.png)

The design is **not signed off**. A0 is routed to GDS and its first whole sign-off run ended in SIGNOFF FAIL
with 25 checks passing. A grid change since then cleared DRC and lowered the IR drop, which still misses 2%, and
the open items stand in `signoff/pending`. B0 is placed but not yet routed. Figures come from the layout of commit d84c0b1 (RTL of
commit 3f86b7b) unless a row names another run.

## RTL freeze

The RTL is frozen at commit 3f86b7b. The scan netlist holds 48,923 standard cells with 7,334 um2 of cell area,
besides 17,599 um2 of macros. At 42% utilisation and a width of 1.6 times the height, this gives the A0 die of
308.016 x 192.510 um (core area 58,220 um2). B0 keeps the height and is 269.676 um wide, for 48%. Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 943.4 ps (1.06 GHz) at SS | setup slack +1.8 ps, hold +5.0 ps, both modes, SS/TT/FF | [s02](runs/s02_first_signoff.rst) |
| AXI clock | 1886.8 ps, edge-aligned | timed in the same run | s02 |
| uncertainty, derates, port budgets | 28/8 ps, 5%, by edge | sign-off `sdc`, `constrained`, `exceptions` pass | s02 |
| insertion delay | 350 ps at most | 292.1 ps at SS (clk), 282.0 ps (axi_clk) | `make clock-check` on s02's layout |
| skew | 80 ps at most | 48.2 ps at SS (clk), 11.5 ps (axi_clk) | `make clock-check` |
| port registers | within 47 ps of the mean | 17.1 ps | s02 `clocks` |
| latency | 7 cycles or less | 7 | bench, s02 |
| throughput | 1,000 operations per 1,000 cycles | 1,000 | bench, s02 |
| lanes and size | 16 lanes, about 50,000 cells | 16 lanes, 48,923 cells | [s01](runs/s01_first_synthesis.rst), s02 |
| Vt mix | SLVT 35% of cells at most | 9.1% of placed cells | `make vt-check` on s02's layout |
| outline A0 | width 1.6 x height, 42% | 308.0 x 192.5 um, 42.0% at start, 45.0% routed | s02 |
| outline B0 | same height, 48% | 269.7 x 192.5 um, 48.1% at start, placed, not routed | [p05](runs/p05_b0_placement.rst) |
| B0 pins | north, west, south unmoved | 1,206 of 1,206 pins kept against A0 | p05 |
| layers | M1 to M7 signal, M8 and M9 power | sign-off `routing` passes with top layer M7 | s02 |
| static IR drop | 2% per rail | **3.41% VDD, 3.92% VSS (open)** | [s03](runs/s03_power_grid.rst) |
| DRC, LVS | clean | DRC passes after the grid change (26 markers in s02), LVS passes | s03, s02 |
| scan | 8 chains within 10% | 835 or 836 flops a chain; 10 lockup latches at s03's placement, 7 at s02's | `make floorplan-check` |
| scan shift | every chain shifts | 173,876 comparisons on the routed netlist, no mismatch | `make scan-sim` |
| control outputs after reset | none unknown | none unknown, inputs at 0 and at X | `make xprop` |
| gated clock nets | each inside one tree tile | **68 of 118 cross a tile edge (open)** | `make clock-check` |
| coverage, mutants | 90% lines and branches; 26/30, 14/20 | 99.3%, 98.5%; 30/30, 17/20 | s02, [m01](runs/m01_coverage_mutants.rst) |
| equivalence, RTL match | proved | sign-off `equiv` and `rtl` pass | s02 |
| power on the workload | reported | 139.6 mW at TT, 99.4 mW of it in the macros | s02 |
| sign-off | SIGNOFF PASS in both outlines | SIGNOFF FAIL on A0 (structure and drc since fixed; ir and record open) | s02, s03 |

## Status

Closed:
- Specification, interface and review table (`doc/`), Python reference model (`model/`).
- Full RTL at 16 lanes (`rtl/`), frozen, with the project's own models of the three macro types (`tb/models/`).
- Testbench of ten runs (`tb/`), all passing, with coverage and mutants above the sign-off bars.
- Constraints for the `func` and `shift` modes (`constraints/`).
- The A0 flow from synthesis to GDS: floorplan, power grid, scan insertion and stitching, placement, clock
  tree, routing, fill and the GDS merge. Timing, clocks, electrical, routing, LVS, equivalence and power pass.
- Own checks: floorplan and scan, scan shift, four-state reset, Vt mix and utilisation, clock insertion.

The design is flat, so sign-off's own timing is the flat timing, and no separate flat analysis is needed.

Open (`signoff/pending`):
- Static IR drop on both rails: 3.41% and 3.92% after one grid change, against 2%.
- `runs/signoff.csv`, recorded by the first whole run without those faults.
- Gated clock nets that cross tile edges, which the plan's review asked to avoid.
- Placed WNS at SS is -71.3 ps since the grid change, on the AXI handshake's read-data decode
  (`u_axi.req_write` to `u_regs.ack_rdata`), against -47 ps at that stage; it was -3.45 ps on the earlier grid,
  and the routed setup slack is +2.1 ps. Registering the request ahead of the decode is the planned fix.
- B0 routing and sign-off, the hand-off views (LEF, Liberty, SPEF, SDC) and the release.

## Running

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's tests, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, the flow
through placement with its stage checks, the early sign-off on the placed layout, the floorplan and scan check,
and equivalence of the placed netlist to the RTL. `make signoff` builds A0 to GDS and runs the whole sign-off
and the own checks. Other targets: `synth`, `place`, `cts`, `route`, `final`, `gds`, `bench`, `equivalence`,
`scan-sim`, `xprop`, `vt-check`, `clock-check`, `floorplan-check`, `pin-compare` (B0's pins against A0's),
`layout-picture`, and `VARIANT=b0` for the B0 outline, whose `make signoff VARIANT=b0` also builds A0 to its
final layout for the comparisons. `build/` may be a link to a scratch folder.

## Tools

The flow needs the machine's `signoff` command (the project's sign-off), the team's synthesis, layout,
simulation and equivalence tools, Verilator, OpenROAD, KLayout, GNU make and Python 3, and the ASAP7 platform
of OpenROAD-flow-scripts under `$FLOW_HOME`. [tools/README.rst](tools/README.rst) names the tool for each step
and their versions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, its reference model, macro models |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, scan, placement, clock tree, routing and GDS scripts and settings |
| `scripts/` | own checks, supply bumps and the layout picture |
| `tools/` | tool-specific make include, synthesis script, equivalence job |
| `signoff/` | locked limits, the sign-off configuration and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tests/` | own check benches and their bad inputs |
