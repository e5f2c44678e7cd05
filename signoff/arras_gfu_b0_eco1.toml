include = ["signoff/arras_gfu.limits.toml", "signoff/arras_gfu_b0_eco1.sources.toml", "signoff/arras_gfu_b0_eco1.faults.toml"]
name = "arras_gfu_b0_eco1"
design = "design_b0_eco1.json"

[files]
synth = "build/arras_gfu_b0_eco1/synth/synth.v"
def = "build/arras_gfu_b0_eco1/final/final.def"
gds = "build/arras_gfu_b0_eco1/final/final.gds"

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

# FROZEN AGAINST B0
# ECO 1 is a change of B0's routed layout, so everything but the patch stays where B0's final layout has
# it. The patch only adds gates at the changed registers' inputs, so no cell is removed or resized and
# nothing is excepted. The filler, which is all taken out so that the new cells can be placed and is put
# back after routing, needs no entry: the placement check does not count filler.
[frozen]
start = "build/arras_gfu_b0/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 changes B0's routed layout in place: ports, pins, pin order, outline, the placement of every cell and the clock tree are B0's, and only the patch's cells are added"

# B0 OUTLINE
[[goal]]
figure = "die_area_um2"
max = 51916

# PATCH SIZE
# Derived in the specification's ECO 1 section from the patch at the changed registers' inputs, before
# any layout run: 12 cells added, none removed, and 32 nets created or with a pin gained or lost. No
# other net is routed again.
[[goal]]
figure = "cells_added"
max = 12

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32

# HAND-OFF VIEWS
# make handoff writes them from the routed layout, and make handoff-views copies them here.
[[rebuilt]]
committed = "views/b0_eco1/arras_gfu.lef"
built = "build/arras_gfu_b0_eco1/handoff/arras_gfu.lef"

[[rebuilt]]
committed = "views/b0_eco1/arras_gfu_*.lib"
built = "build/arras_gfu_b0_eco1/handoff/arras_gfu_*.lib"

[[rebuilt]]
committed = "views/b0_eco1/arras_gfu_pins.txt"
built = "build/arras_gfu_b0_eco1/handoff/arras_gfu_pins.txt"
