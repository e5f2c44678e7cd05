include = ["signoff/arras_gfu.limits.toml", "signoff/arras_gfu_b0_eco2.sources.toml", "signoff/arras_gfu_b0_eco2.faults.toml"]
name = "arras_gfu_b0_eco2"
design = "design_b0_eco2.json"

[files]
synth = "build/arras_gfu_b0_eco2/synth/synth.v"
def = "build/arras_gfu_b0_eco2/final/final.def"
gds = "build/arras_gfu_b0_eco2/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD_PS = "943.4", NORTH_INPUT_PS = "425", NORTH_OUTPUT_PS = "380", WEST_INPUT_PS = "470", EAST_OUTPUT_PS = "520", SOUTH_BUDGET_PS = "750" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# OWN MACRO MODELS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# SCAN
# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other; transparent only in shift"

# IGNORED AXI INPUTS
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the interface ignores the protection bits and the byte offset within a 32-bit register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# FROZEN AGAINST B0 AFTER ECO 1
# ECO 2 is a change of the metal layers alone, made on the routed layout of B0 after ECO 1: every cell,
# filler and spare stays where it is (base_layers, placement), and only the nets named in the
# specification's ECO 2 section change. The layers listed are every layer but M1, V1, M2, V2 and M3, on
# which the new routes, their vias to the pins and the cuts at lost pins lie (make eco-layers, piece by
# piece); nothing is excepted.
[frozen]
start = "build/arras_gfu_b0_eco1/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["V0", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "ECO 2 changes the metal connections of B0 after ECO 1 alone: ports, pins, pin order, outline, the place of every cell, the clock tree, the base layers and every metal and via layer that the ECO's routes leave untouched are those of B0 after ECO 1"

# B0 OUTLINE
[[goal]]
figure = "die_area_um2"
max = 51916

# PATCH SIZE
# Derived in the specification's ECO 2 section from the patch, before the first routing run: the eight
# gates are spares, so no cell is added, removed, resized or moved, and 20 nets are created or gain or
# lose a pin. No other net is routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 20

# HAND-OFF VIEWS
# make handoff writes them from the routed layout, and make handoff-views copies them here.
[[rebuilt]]
committed = "views/b0_eco2/arras_gfu.lef"
built = "build/arras_gfu_b0_eco2/handoff/arras_gfu.lef"

[[rebuilt]]
committed = "views/b0_eco2/arras_gfu_*.lib"
built = "build/arras_gfu_b0_eco2/handoff/arras_gfu_*.lib"

[[rebuilt]]
committed = "views/b0_eco2/arras_gfu_pins.txt"
built = "build/arras_gfu_b0_eco2/handoff/arras_gfu_pins.txt"
