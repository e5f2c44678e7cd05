# Arras-GFU

Arras-GFU is the Galois-field and bit-manipulation slot of a DSP core. It takes two 256-bit operands and one
operation per cycle and returns a 256-bit result 7 cycles later, with no stall. Sixteen lanes do GF(2^16) or
dual GF(2^8) multiply-accumulates with a run-time polynomial and Reed-Solomon syndrome steps. A stream unit
runs CRC-16/T10-DIF, CRC-32C, the NVMe CRC-64, the 64b/66b scrambler and the 3GPP Gold sequence at 128 bits a
cycle, and a 256-bit Beneš network permutes any result. Tables sit in 18 SRAM macros and load over AXI4-Lite.
The block is built flat in ASAP7 at 1.06 GHz (SS), in two outlines, A0 and B0, from one netlist, and as a fast
grade, B0 at 1.2 GHz. B0 after ECO 1 is B0 with a late change made on its routed layout: a STATUS write clears the
table time-out count, and the ID reads 0x47465502. B0 after ECO 2 is B0 after ECO 1 changed again in the metal
layers alone, from spare cells: POLY 0 resets to 0x001D100B, and the ID reads 0x47465503. The five levels are
A0, B0, the fast grade, B0 after ECO 1 and B0 after ECO 2.

![A0, routed: macros, cells and clock nets](doc/layout_a0.png)

**Release 1.4 is commit 0f64ab6 (later commits change documents only). B0 and the fast grade carry spare cells,
B0 after ECO 1 is made again on that base, and B0 after ECO 2 (level `arras_gfu_b0_eco2`: POLY 0 resets to
0x001D100B and the ID reads 0x47465503) is made in the metal layers alone, changing M1, V1, M2, V2 and M3. A0, B0,
the fast grade and B0 after ECO 1 are signed off; B0 after ECO 2 is not: the sign-off equivalence leaves one
register undecided (see Open).** From clean clones of 0f64ab6 with empty build folders, `make signoff
SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for A0, B0, the fast grade and B0 after ECO 1, each with every figure
equal to the record and every own check passing, and SIGNOFF FAIL for B0 after ECO 2 on `equiv` alone (run
[s26](runs/s26_release_1_4.rst)). B0's first release run was killed for want of memory beside A0's and passed
when run again. The table's figures come from the closing runs s18 (B0, at 283a59e), s22 (B0 after ECO 1, at
99def13), s24 (B0 after ECO 2, at ceccd08) and s25 (fast grade, at 8f4c497), all with `--record`, and B0's drop
from `signoff run --only ir` on s18's layout at ceccd08; the release runs gave the same figures.

| item | B0 with spares (s18) | fast grade with spares (s25) | B0 after ECO 1 (s22) | B0 after ECO 2 (s24) |
|---|---|---|---|---|
| verdict | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | SIGNOFF OPEN, 30 passed; `equiv` open on its tool row |
| setup at SS, hold at FF | +57.3 ps, +2.7 ps | +24.3 ps, +5.3 ps | +57.3 ps, +2.7 ps | +51.9 ps, +2.7 ps |
| drop VDD, VSS | 1.63%, 1.75% | 1.84%, 1.68% (s19: 2.20% VSS) | 1.63%, 1.75% | 1.63%, 1.75% |
| spare sets | 91 general and 5 register-width, 1,374 cells, 138.1 um2; farthest register outside the channels 16.0 um (`make spare-check`) | the same counts | B0's | 8 OR2 of `spare_wide3` taken, 1,366 spare cells left |
| patch size | | | 12 cells added, 31 nets | 0 cells added, removed, resized or moved, 20 nets (goals met exactly); `frozen` finds 0 changes on the base layers, V0, V3 to V9, M4 to M9 and Pad |
| `clk` insertion, skew at SS (flow) | 253.0 to 295.5 ps, 42.5 ps | 241.4 to 294.7 ps, 53.3 ps (`make clock-check`) | as B0 | as B0 |
| coverage, mutants, faults | | | 99.30%, 98.56%; 100%, 95%; 10 of 10 | 99.30%, 98.56%; 100%, 95%; 11 of 11 |

Every own check passed in each of these runs. ECO 2's sign-off equivalence stands in `signoff/pending` as a
'tool:' row: the check stops one stream register at its fixed SAT conflict limit, which `patience` does not
raise, and the flow's own proof of the final netlist against the patched RTL (`make final-equivalence`) stands
in. The specification's sections Spare cells, ECO 1 in metal only and ECO 2 in metal only describe the stage and
the patches; `doc/spare_map_b0.png` shows the sets and `doc/layout_b0_eco2_area.png` ECO 2's changed area. The
runs are recorded in [s18](runs/s18_release_1_4_closing.rst) and [s22](runs/s22_release_1_4_eco.rst).

Release 1.3 is commit c7e6f9d, and every level of it was signed off. In it B0 after ECO 1 (level
`arras_gfu_b0_eco1`) is made by a patch of 12 gates at the inputs of the 11 changed registers, which keeps B0's
old logic and routes 31 nets again. From two fresh clones of c7e6f9d with empty build folders, `make signoff SIGNOFF_FLAGS=--release`
gave SIGNOFF PASS for A0, B0, the fast grade and B0 after ECO 1, each with every figure equal to the record and
every own check passing (run [s17](runs/s17_release_1_3.rst)). The fast grade's first run crashed in the routing
check when memory ran out beside B0's run, and passed when run again alone in the same clone. The closing run of
B0 after ECO 1, s16, met the patch's goals exactly and wrote the level's record, but failed on the pending row of
release 1.2's larger patch, which was removed after it ([s16](runs/s16_eco1_register_inputs_closing.rst)).

Release 1.2 is commit 9239008. It added B0 after ECO 1 as a copy of the patched synthesis's cones (53 cells
added, 43 removed), which missed the goal on rerouted nets (213 against 170) and was not signed off (runs
[s13](runs/s13_eco1_first_signoff.rst) to [s15](runs/s15_release_1_2.rst)).

Release 1.1 is commit 18f20ab. It holds A0 and B0 at 1.06 GHz as released in 1.0, and the fast grade, B0
closed again at 1.2 GHz, and all three are signed off. The fast grade, level `arras_gfu_b0_fast`, is a drop-in
for B0: the same outline, pins on every edge, function and latency, from a synthesis of its own at 833.3 ps. Its
closing run at commit 5cb4719 gave SIGNOFF PASS with every own check passing (run
[s11](runs/s11_fast_closing.rst)) and wrote its rows of `runs/signoff.csv`. From a fresh clone of 18f20ab with an
empty build folder, `make signoff SIGNOFF_FLAGS=--release`, then the same with `VARIANT=b0` and with
`VARIANT=b0_fast`, gave SIGNOFF PASS under the release bars for all three, with every figure equal to the record
and every own check passing (run [s12](runs/s12_release_1_1.rst)). Release 1.0 is commit 2b927f1 (runs [s09](runs/s09_a0_release.rst) and
[s10](runs/s10_b0_release.rst)).

## Targets and results

Figures are from the sign-off command unless a make target is named. A0's come from its closing run s09 and
B0's from its closing run s10, both at commit 537f358, the layout of release 1.0. The fast grade's come from its
closing run s11 at commit 5cb4719, and those of B0 after ECO 1 from its closing run s16 at commit 6ea4783. Where the fast grade's target differs, the specification column gives it
after a semicolon.

| target | specification | A0 | B0 | fast grade | B0 after ECO 1 |
|---|---|---|---|---|---|
| core clock | 943.4 ps (1.06 GHz) at SS; 833.3 ps (1.2 GHz) | setup +44.1 ps, hold +1.1 ps at FF, both modes, SS/TT/FF | setup +65.1 ps, hold +5.8 ps at FF | setup +25.8 ps, hold +4.8 ps at FF | setup +63.4 ps, hold +5.8 ps at FF (s16) |
| AXI clock | 1886.8 ps, edge-aligned; 1666.6 ps | timed in the same run | same | same | same |
| port budgets | north 425 ps in, 380 ps out, west 470, east 520, south 750; 375.5, 335.7, 415.2, 459.4, 662.5 ps | met (`slack`) | met | met | met |
| insertion delay | 350 ps at most | 300.5 ps (`clk`), 292.0 ps (`axi_clk`) at SS, `make clock-check` | 300.3 ps (`clk`), 273.3 ps (`axi_clk`) at SS | 283.0 ps (`clk`), 267.1 ps (`axi_clk`) at SS | 300.3 ps (`clk`) at SS |
| skew | 80 ps at most | 42.9 ps (`clk`), 7.7 ps (`axi_clk`) at SS, `make clock-check` | 44.1 ps (`clk`), 10.3 ps (`axi_clk`) at SS | 43.7 ps (`clk`), 9.8 ps (`axi_clk`) at SS | 44.1 ps (`clk`) at SS |
| port registers | within 47 ps of the mean; 41.66 ps | 20.2 ps | 10.4 ps | 19.9 ps | 10.4 ps |
| latency, throughput | 7 cycles, 1,000 per 1,000 cycles | 7, 1,000 (bench) | same netlist | 7, 1,000 (bench at 833.3 ps) | 7, 1,000 (patched bench) |
| lanes and size | 16 lanes, about 50,000 cells | 16 lanes, 48,336 cells synthesized, 57,272 placed | 58,229 placed | 49,112 synthesized, 58,658 placed | 48,479 synthesized from the patched RTL, 58,241 placed; patch of 12 cells added, none removed, 31 nets rerouted |
| Vt mix | SLVT 35% of cells at most | 3.28% of placed cells, `make vt-check` | 4.70% | 13.92% | 4.70% |
| outline | width 1.6 x height; 42% (A0), 48% (B0); B0's die | 308.016 x 192.510 um, 42.04% at start | 269.676 x 192.510 um, 48.07% at start | 269.676 x 192.510 um (`goals`) | B0's die, unchanged (`frozen`) |
| die area | 59,297 um2 (A0), 51,916 um2 (B0 and fast grade) | 59,296 um2 | 51,915 um2 | 51,915 um2 | 51,915 um2 |
| pins | B0: north, west, south unmoved against A0; fast grade: every edge unmoved against B0 | | 1,206 of 1,206 kept against A0, `make pin-compare` | 1,206 of 1,206 kept against B0, `frozen` passes | 1,206 of 1,206 kept against A0; `frozen` holds pins, order and outline to B0 |
| layers | M1 to M7 signal, M8 and M9 power | `routing` passes; power takes at most 4.00% of M3 to M7 (M5), `make floorplan-check` | `routing` passes; at most 4.11% (M5) | `routing` passes; at most 4.43% (M5) | `routing` passes; at most 4.11% (M5) |
| static IR drop | 2% per rail; macros at 2.27 and 1.36 mW | 1.57% VDD, 1.75% VSS (12.3 mV) | 1.63% VDD, 1.75% VSS | 1.84% VDD (12.9 mV), 1.78% VSS (12.5 mV) | 1.63% VDD (11.4 mV), 1.75% VSS (12.2 mV) |
| DRC, LVS | clean | both pass | both pass | both pass | both pass |
| scan | 8 chains within 10% | 845 or 846 flops a chain, 16 lockup latches, `make floorplan-check` | A0's chains | own chains, 845 or 846 flops, 16 lockup latches | B0's chains |
| scan shift | every chain shifts | 175,896 comparisons, no mismatch, `make scan-sim` | 175,896 comparisons, no mismatch | 175,896 comparisons, no mismatch | 175,896 comparisons, no mismatch |
| control outputs after reset | none unknown | none, inputs at 0 and at X, `make xprop` | same RTL | same RTL, passes | patched RTL, passes |
| coverage, mutants | 90% lines and branches; 26/30, 14/20 | 99.30%, 98.55%; 100%, 95% | same RTL | 99.30%, 98.55%; 100%, 95% | 99.30%, 98.56%; 100%, 95% |
| planted faults | each caught | 9 of 9 (`faults`) | 9 of 9 | 9 of 9 | 10 of 10, the ECO's own among them |
| equivalence, RTL match | proved | `equiv` and `rtl` pass | pass; `frozen` holds ports, logic and pin order to A0 | pass; `frozen` holds ports, pins, pin order and outline to B0 | pass against the patched RTL and its synthesis; `frozen` holds placement and clock tree to B0 |
| power on the workload | reported | 138.6 mW at TT, 99.6 mW in the macros (estimate) | 139.7 mW at TT (estimate) | 158.3 mW at TT, 112.6 mW in the macros (estimate) | 139.7 mW at TT, 99.5 mW in the macros (estimate) |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS (30 passed), release run 31 | SIGNOFF PASS (31 passed), release run 32 | SIGNOFF PASS (31 passed), release run 32 | SIGNOFF FAIL in s16 on the stale pending row alone (30 passed); release run SIGNOFF PASS, 32 passed |

Paths through the SRAM macros, the drop and the power rest on typical-only SRAM views and are estimates.

## Status

Closed:
- Specification, interface, review table and integration notes (`doc/`), Python reference model (`model/`).
- RTL at 16 lanes (`rtl/`), frozen at 3f86b7b and changed twice since for timing reports: the register block
  copies each AXI request before decoding it, and the pattern table's read piece is registered beside the
  towers. Own models of the three macro types (`tb/models/`).
- Testbench of ten runs (`tb/`), all passing, with coverage and mutants above the sign-off bars, and every
  review row closed. Each bug that a bench case or own check was written for is planted as a fault in every
  sign-off configuration.
- Constraints for the `func` and `shift` modes (`constraints/`).
- The flow from synthesis to GDS for both outlines, with fixed dies, and the hand-off views (`make handoff`):
  abstract, timing models at SS, TT and FF, pin order (committed under `views/`), netlists, SPEF, SDC, GDS.
- A0 and B0 sign-off and own checks (s09, s10). Power grid in three changes (s03, s04, s08), hold repair by
  cause (h01).
- Release 1.0 (2b927f1): both release runs pass, s09 and s10.
- The fast grade: synthesis at 833.3 ps in B0's floorplan and pins, M5 straps every 2.4 um over the stream-state
  pair for its drop (r04), hand-off views under `views/b0_fast/`, closing run s11 and the release runs of
  release 1.1 (18f20ab, s12).
- The bench case of a read accepted while a write's AW or W waits alone for its other half, for every level. The
  released RTL passes it.
- ECO 1 on B0: the STATUS write clear and ID 0x47465502 as patches in `eco/eco1/` (RTL with the clear/increment
  assertion, reference model, bench run `status_write`), applied by make to a copy under the build folder. The ECO
  stage on B0's routed database (`make eco VARIANT=b0_eco1`): changed registers found by an equivalence points
  search, a gate-level patch at their inputs (`eco/eco1/patch.txt`) whose terms are found in the routed netlist by
  function, the edited netlist proved equal to the patched RTL before placement, 12 cells added with every old gate
  kept and no cell of B0 moved, the 31 changed nets routed with every other net's wiring held (runs
  [e03](runs/e03_eco_register_inputs.rst), [e04](runs/e04_eco_register_layout.rst)). Hand-off views under
  `views/b0_eco1/`, closing run [s16](runs/s16_eco1_register_inputs_closing.rst).
- Release 1.2 (9239008): A0, B0 and the fast grade pass their release runs again, with figures equal to the record
  (s15).
- Release 1.3 (c7e6f9d): A0, B0, the fast grade and B0 after ECO 1 pass their release runs, with figures equal to
  the record (s17). B0 after ECO 1 is signed off.
- Spare cells in B0 and the fast grade (`make spares`, `make spare-check`, `make spare-map`): B0 with spares gives
  SIGNOFF PASS (s18), and B0 after ECO 1 made again on it too (s22).
- The fast grade's static drop: the spares had changed its clock tree, which put two buffers on a rail end fed
  from one side (2.20% VSS in s19). The tree builder now keeps off such row ends in the fast grade (s25).
- B0 after ECO 2 as a change of the metal layers alone (`eco/eco2/`): 8 spares taken, 20 nets; nets that lose a
  pin are cut at it rather than routed again, so five layers change; `frozen` 22 of 22, goals 9 of 9, DRC and LVS
  pass (s24). Its slack before and after (`make eco-slack`) and the wrong-patch stop are in run s22's record.
- The clock check is seen to fail on parasitics with one clock net taken out (`CLOCK_CHECK_SPEF`, run s22's
  record).
- Release 1.4 (0f64ab6): release runs of the five levels from clean clones; four pass, B0 after ECO 2 fails on
  `equiv` alone (s26).

Open:
- B0 after ECO 2 is not signed off: `equiv` leaves `u_stream.result_p4[9]` undecided at the check's fixed SAT
  conflict limit (a 'tool:' row in `signoff/pending`); the flow's own proof of its final netlist passes.

Open, and not counted against a target:
- The plan's insertion aim of 300 ps at SS is missed by 0.5 ps in A0 and 0.3 ps in B0 and B0 after ECO 1 (cap
  350 ps met).
- In B0 after ECO 1 the unchanged bits of the AXI read response lose up to 72.5 ps of setup, because two terms of
  the read multiplexer also feed the patch; they keep more than +157 ps in the flow's timing (e04).
- Sign-off's mutant run cannot build a bench that looks inside the design, so one lane-valid mutant that no port
  shows still survives there. `make reset-state` catches it ([design review](doc/design_review.rst), row T-1).
- A buffer tree for `rst_n` designed from the west pin lost 5.4 ps against the one that synthesis and the repair
  stages build (r03), so the fast grade keeps the latter. Its `rst_n` paths keep +28.3 ps at SS in s11.
- DRC judges a drawn sample of windows of about 10 um in every run: 124 of A0's 620, and 108 of the 540 of B0, of
  the fast grade and of B0 after ECO 1. Four more seeds on the fast grade's final layout, with its closing run, covered 266 of its 540
  windows (s11). The rest of that layout, and the windows that no run drew in A0, B0 and B0 after ECO 1, were not
  checked by the deck.
- Two sign-off runs side by side at eight jobs can run out of memory, as the fast grade's first release run of
  release 1.3 (s17) and B0's of release 1.4 (s26) did; one at a time, or two at four jobs, ran clean.

`signoff/pending` lists the one item of release 1.4 that is not signed off.

## Running

The test command, which CI runs from a clean clone, is:

    make ci

It runs the model's tests, the sign-off checks `lock`, `design`, `bench`, `coverage` and `mutants`, the reset-state
bench, the flow through placement with its stage checks, the early sign-off on the placed layout and on the fast
grade's synthesized netlist, the floorplan and scan check, and equivalence of the placed netlist to the RTL. For
B0 after ECO 1, and for B0 after ECO 2, which takes ECO 1's patches before its own, it applies the patches to a copy
and runs the patched model's tests and the sign-off checks `design` and `bench`. It leaves the ECO's layout and the rest of its sign-off to `make signoff VARIANT=b0_eco1`. `make signoff` builds A0 to GDS and its views and
runs the whole sign-off and the own checks; `make signoff VARIANT=b0` does the same for B0, after A0's layout,
against which B0 is frozen, and `make signoff VARIANT=b0_fast` for the fast grade, after B0's layout.
`make eco VARIANT=b0_eco1` makes B0 after ECO 1 from B0's final layout, and `make signoff VARIANT=b0_eco1` signs it
off. `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars, which compare the figures with that record. The two can't be
given together. Other targets: `synth`, `place`, `cts`, `route`, `final`, `gds`, `handoff`, `handoff-all`, `bench`,
`reset-state`, `equivalence`, `scan-sim`, `xprop`, `vt-check`, `clock-check`, `floorplan-check`, `pin-compare`,
`spare-check`, `spare-map`, `worst-paths`, `layout-picture`, and for an ECO `eco-source`, `eco`, `eco-slack` and
`eco-picture`. In B0, the fast grade and the ECO levels, `floorplan-check` also runs `spare-check` on the level's
routed layout. `build/` may be a link to a scratch folder.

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
| `flow/` | floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and hand-off scripts and settings |
| `scripts/` | own checks, pin comparison, supply bumps, drop breakdown, worst paths, the ECO's netlist, site, splice and slack scripts, and the layout pictures |
| `tools/` | tool-specific make include, synthesis script, layout hooks, equivalence job |
| `eco/` | ECO 1's and ECO 2's patches of the RTL, the reference model and the bench, and their gate-level patches |
| `signoff/` | locked limits, the sign-off configurations of A0, B0, the fast grade, B0 after ECO 1 and B0 after ECO 2, feed points, planted faults and the pending list |
| `views/` | committed hand-off views of A0, B0, the fast grade, B0 after ECO 1 and B0 after ECO 2 |
| `doc/` | specification, interface, design review, integration notes, layout pictures |
| `runs/` | run table, run records and the recorded sign-off figures |
| `tests/` | own check benches, the reset-state bench and their bad inputs |
