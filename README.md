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

**Current figures come from the closing runs s27 (`make signoff SIGNOFF_FLAGS=--record` on each level; A0 at
c4f43ab, B0 and the fast grade at 7fddb72, B0 after ECO 1 at 0d622f0, B0 after ECO 2 at 422a324). A0, B0, the fast grade and B0 after ECO 1 are signed off; B0 after ECO 2 is not: the sign-off equivalence leaves one register undecided (see Open).** Since release 1.4 the AXI
readies close at the `axi_clk` edge at which `rst_n` is sampled 0, so that a transfer is taken a whole `axi_clk`
cycle into the core reset no longer (only the one at the reset's first edge remains, answered SLVERR, as the
interface document's Resets section states), and the constraints derate the SRAM macros' setup and hold checks by
10% as well as their delays, so a macro input's hold is timed at 55 ps. Every level was laid out again from its
scripts, and ECO 1 and ECO 2 were made again on the new B0 base; no release run has been made of this state (run
[s27](runs/s27_core_reset_readies.rst)).

| item | A0 | B0 with spares | fast grade | B0 after ECO 1 | B0 after ECO 2 |
|---|---|---|---|---|---|
| verdict | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | SIGNOFF PASS, 31 passed | SIGNOFF OPEN, 30 passed; `equiv` open on its tool row |
| setup at SS, hold at FF | +55.9 ps, +2.0 ps | +64.4 ps, +5.6 ps | +23.9 ps, +3.5 ps | +63.7 ps, +5.6 ps | +48.8 ps, +5.6 ps |
| worst hold endpoint | pattern macro 6, hold timed at 55 ps | context macro 2, 55 ps | pattern macro 7, 55 ps | as B0 | as B0 |
| drop (worst rail) | 1.73% | 1.76% | 1.84% | 1.76% | 1.76% |
| insertion at SS, `clk` and `axi_clk` (`make clock-check`) | 253.5 to 299.7 ps, 283.4 to 303.1 ps | 257.5 to 301.8 ps, 290.4 to 303.4 ps | 247.2 to 290.4 ps, 260.1 to 268.8 ps | as B0 | as B0 |
| spare sets | | 83 general and 5 register-width, 1,262 cells (`make spare-check`) | 92 and 5, 1,388 cells | B0's | 8 OR2 of `spare_wide3` taken |
| patch size | | | | 12 cells added, 32 nets (goals met exactly) | 0 cells added, removed, resized or moved, 20 nets (goals met exactly); `frozen` finds 0 changes on the base layers, V0, V3 to V9, M4 to M9 and Pad |
| coverage, mutants, faults | 99.30%, 98.55%; 100%, 95%; 10 of 10 | the same | the same | 99.30%, 98.56%; 100%, 95%; 11 of 11 | 99.30%, 98.56%; 100%, 95%; 12 of 12 |

Every own check passed in each of these runs. ECO 2's sign-off equivalence stands in `signoff/pending` as a
'tool:' row: the check stops one stream register at its fixed SAT conflict limit, which `patience` does not
raise, and the flow's own proof of the final netlist against the patched RTL (`make final-equivalence`) stands
in. The specification's sections Spare cells, ECO 1 in metal only and ECO 2 in metal only describe the stage and
the patches; `doc/spare_map_b0.png` shows the sets and `doc/layout_b0_eco2_area.png` ECO 2's changed area.

Release 1.4 is commit 0f64ab6 (later commits of it change documents only). It put spare cells into B0 and the
fast grade, made ECO 1 again on that base and ECO 2 in the metal layers alone. From clean clones of 0f64ab6, `make
signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS for A0, B0, the fast grade and B0 after ECO 1, and SIGNOFF FAIL
for B0 after ECO 2 on `equiv` alone (run [s26](runs/s26_release_1_4.rst); closing runs
[s18](runs/s18_release_1_4_closing.rst) and [s22](runs/s22_release_1_4_eco.rst)). Its layouts still take a
transfer a whole `axi_clk` cycle into the core reset, and their macro hold was timed at 50 ps (+1.1 ps in A0,
+2.7 ps in B0).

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

Figures are from the sign-off command unless a make target is named, and come from the closing runs s27 (A0 at
c4f43ab, B0 and the fast grade at 7fddb72, B0 after ECO 1 at 0d622f0). B0 after ECO 2's are in the table above.
The outline, pin, layer, DRC, scan and four-state rows were measured again in those runs and are unchanged. Where
the fast grade's target differs, the specification column gives it after a semicolon.

| target | specification | A0 | B0 | fast grade | B0 after ECO 1 |
|---|---|---|---|---|---|
| core clock | 943.4 ps (1.06 GHz) at SS; 833.3 ps (1.2 GHz) | setup +55.9 ps, hold +2.0 ps at FF, both modes, SS/TT/FF | setup +64.4 ps, hold +5.6 ps at FF | setup +23.9 ps, hold +3.5 ps at FF | setup +63.7 ps, hold +5.6 ps at FF |
| AXI clock | 1886.8 ps, edge-aligned; 1666.6 ps | timed in the same run | same | same | same |
| port budgets | north 425 ps in, 380 ps out, west 470, east 520, south 750; 375.5, 335.7, 415.2, 459.4, 662.5 ps | met (`slack`) | met | met | met |
| insertion delay | 350 ps at most | 299.7 ps (`clk`), 303.1 ps (`axi_clk`) at SS, `make clock-check` | 301.8 ps (`clk`), 303.4 ps (`axi_clk`) at SS | 290.4 ps (`clk`), 268.8 ps (`axi_clk`) at SS | 301.8 ps (`clk`), 303.4 ps (`axi_clk`) at SS |
| skew | 80 ps at most | 46.2 ps (`clk`), 19.7 ps (`axi_clk`) at SS, `make clock-check` | 44.3 ps (`clk`), 13.0 ps (`axi_clk`) at SS | 43.2 ps (`clk`), 8.8 ps (`axi_clk`) at SS | 44.3 ps (`clk`), 13.0 ps (`axi_clk`) at SS |
| port registers | within 47 ps of the mean; 41.66 ps | 12.2 ps | 12.2 ps | 18.1 ps | 12.3 ps |
| latency, throughput | 7 cycles, 1,000 per 1,000 cycles | 7, 1,000 (bench) | same netlist | 7, 1,000 (bench at 833.3 ps) | 7, 1,000 (patched bench) |
| lanes and size | 16 lanes, about 50,000 cells | 16 lanes, 48,284 cells synthesized, 57,440 placed | 58,715 placed | 49,326 synthesized, 60,334 placed | 48,377 synthesized from the patched RTL, 58,727 placed; patch of 12 cells added, none removed, 32 nets rerouted |
| Vt mix | SLVT 35% of cells at most | 4.88% of placed cells, `make vt-check` | 3.66% | 13.41% | 3.66% |
| outline | width 1.6 x height; 42% (A0), 48% (B0); B0's die | 308.016 x 192.510 um, 42.04% at start | 269.676 x 192.510 um, 48.07% at start | 269.676 x 192.510 um (`goals`) | B0's die, unchanged (`frozen`) |
| die area | 59,297 um2 (A0), 51,916 um2 (B0 and fast grade) | 59,296 um2 | 51,915 um2 | 51,915 um2 | 51,915 um2 |
| pins | B0: north, west, south unmoved against A0; fast grade: every edge unmoved against B0 | | 1,206 of 1,206 kept against A0, `make pin-compare` | 1,206 of 1,206 kept against B0, `frozen` passes | 1,206 of 1,206 kept against A0; `frozen` holds pins, order and outline to B0 |
| layers | M1 to M7 signal, M8 and M9 power | `routing` passes; power takes at most 4.00% of M3 to M7 (M5), `make floorplan-check` | `routing` passes; at most 4.11% (M5) | `routing` passes; at most 4.43% (M5) | `routing` passes; at most 4.11% (M5) |
| static IR drop | 2% per rail; macros at 2.27 and 1.36 mW | 1.73% on the worst rail (12.1 mV) | 1.76% (12.3 mV) | 1.84% (12.9 mV) | 1.76% (12.3 mV) |
| DRC, LVS | clean | both pass | both pass | both pass | both pass |
| scan | 8 chains within 10% | 845 or 846 flops a chain, 16 lockup latches, `make floorplan-check` | A0's chains | own chains, 845 or 846 flops, 16 lockup latches | B0's chains |
| scan shift | every chain shifts | 175,896 comparisons, no mismatch, `make scan-sim` | 175,896 comparisons, no mismatch | 175,896 comparisons, no mismatch | 175,896 comparisons, no mismatch |
| control outputs after reset | none unknown | none, inputs at 0 and at X, `make xprop` | same RTL | same RTL, passes | patched RTL, passes |
| coverage, mutants | 90% lines and branches; 26/30, 14/20 | 99.30%, 98.55%; 100%, 95% | same RTL | 99.30%, 98.55%; 100%, 95% | 99.30%, 98.56%; 100%, 95% |
| planted faults | each caught | 10 of 10 (`faults`) | 10 of 10 | 10 of 10 | 11 of 11, the ECO's own among them |
| equivalence, RTL match | proved | `equiv` and `rtl` pass | pass; `frozen` holds ports, logic and pin order to A0 | pass; `frozen` holds ports, pins, pin order and outline to B0 | pass against the patched RTL and its synthesis; `frozen` holds placement and clock tree to B0 |
| power on the workload | reported | 139.6 mW at TT, 99.5 mW in the macros (estimate) | 139.8 mW at TT (estimate) | 158.0 mW at TT, 112.6 mW in the macros (estimate) | 139.8 mW at TT, 99.5 mW in the macros (estimate) |
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS (30 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) | SIGNOFF PASS (31 passed) |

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
  kept and no cell of B0 moved, the changed nets (32 on the present base) routed with every other net's wiring held (runs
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
- The AXI readies also take `rst_n` as sampled at their own `axi_clk` edge, so no transfer is taken a whole
  `axi_clk` cycle into the core reset (bench check in every run, `core_reset` sweep, planted fault
  `core_reset_ready_late`). The macros' setup and hold checks carry the 10% derate in both modes. A0, B0 and
  the fast grade were laid out again, ECO 1 (its keep term now a NAND4, 32 nets) and ECO 2 (a branch moves off a
  shut-in junction pin) made again on the new B0, and every level closed in s27. No ECO script or patch became
  unused.

Open:
- B0 after ECO 2 is not signed off: `equiv` leaves `u_stream.result_p4[11]` undecided at the check's fixed SAT
  conflict limit (a 'tool:' row in `signoff/pending`); the flow's own proof of its final netlist passes.

Open, and not counted against a target:
- The plan's insertion aim of 300 ps at SS is missed in four levels (cap of 350 ps met everywhere). The worst
  insertion at SS is 299.7 ps for `clk` and 303.1 ps for `axi_clk` in A0, and 301.8 and 303.4 ps in B0, B0 after
  ECO 1 and B0 after ECO 2. The fast grade is within the aim (290.4 and 268.8 ps). TT and FF meet it at every
  level (`make clock-check` on the s27 layouts).
- In B0 after ECO 1 the unchanged bits of the AXI read response lose up to 72.5 ps of setup, because two terms of
  the read multiplexer also feed the patch; they keep more than +157 ps in the flow's timing (e04).
- Sign-off's mutant run cannot build a bench that looks inside the design, so one lane-valid mutant that no port
  shows still survives there. `make reset-state` catches it ([design review](doc/design_review.rst), row T-1).
- A buffer tree for `rst_n` designed from the west pin lost 5.4 ps against the one that synthesis and the repair
  stages build (r03), so the fast grade keeps the latter. Its worst `rst_n` paths, now those into the AXI readies,
  keep +72.3 ps at SS in the flow's timing (s27).
- DRC judges a drawn sample of windows of about 10 um in every run: 124 of A0's 620, and 108 of the 540 of B0, of
  the fast grade and of B0 after ECO 1. Four more seeds on the fast grade's final layout, with its closing run, covered 266 of its 540
  windows (s11). The rest of that layout, and the windows that no run drew in A0, B0 and B0 after ECO 1, were not
  checked by the deck.
- ECO 2's new loads on `net2032` move 114 endpoint checks outside the patch by up to 6.5 ps of setup (`make
  eco-slack`), and its final stage's wiring check counts 80 dead ends of the hanging cut wires, where sign-off's
  routing check finds no open (s27).
- No release run has been made of the state after release 1.4; s27's are closing runs with `--record`.
- Two sign-off runs side by side at eight jobs can run out of memory, as the fast grade's first release run of
  release 1.3 (s17) and B0's of release 1.4 (s26) did; one at a time, or two at four jobs, ran clean.

`signoff/pending` lists the one item that is not signed off.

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
