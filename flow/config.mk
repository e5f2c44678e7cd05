# WHOLE FLOW
export DESIGN_NAME = arras_gfu
export PLATFORM = asap7
export THREADS = 4
export NUM_CORES = $(THREADS)

# A0 keeps today's outline and B0 cedes an east strip to the load-store slot, both from one netlist.
# The fast grade (b0_fast) is B0's outline and pins at 1.2 GHz, from a synthesis of its own. B0 after
# ECO 1 (b0_eco1) is B0's routed layout changed by a script, from the patched RTL.
export VARIANT ?= a0
export OUTLINE = $(if $(filter a0,$(VARIANT)),a0,b0)
GRADE = $(if $(filter b0_fast,$(VARIANT)),fast,base)
ECO = $(patsubst b0_%,%,$(filter b0_eco%,$(VARIANT)))

# CLOCK PERIOD AND PORT BUDGETS
# In ps, read by the functional constraints. The fast grade keeps each budget's share of the cycle, as
# the specification's limits for it give them. axi_clk runs at half the core clock.
clock_period_base = 943.4
north_input_base = 425
north_output_base = 380
west_input_base = 470
east_output_base = 520
south_budget_base = 750

clock_period_fast = 833.3
north_input_fast = 375.5
north_output_fast = 335.7
west_input_fast = 415.2
east_output_fast = 459.4
south_budget_fast = 662.5

export CLOCK_PERIOD_PS = $(clock_period_$(GRADE))
export NORTH_INPUT_PS = $(north_input_$(GRADE))
export NORTH_OUTPUT_PS = $(north_output_$(GRADE))
export WEST_INPUT_PS = $(west_input_$(GRADE))
export EAST_OUTPUT_PS = $(east_output_$(GRADE))
export SOUTH_BUDGET_PS = $(south_budget_$(GRADE))
GRADE_SETTINGS = $(CLOCK_PERIOD_PS) $(NORTH_INPUT_PS) $(NORTH_OUTPUT_PS) $(WEST_INPUT_PS) $(EAST_OUTPUT_PS) $(SOUTH_BUDGET_PS)

# The stock flow times the fast corner unless told otherwise.
export CORNER = WC

# SYNTHESIS
# Cell flavours by threshold voltage, named as the cells end (_L, _SL). The first gives the tie and tap
# cells. SLVT is offered because the lane and stream loops missed by up to 60 ps after placement in LVT
# alone; synthesis then chose it for about 16% of the cells, and the specification allows 35%.
export VT_FLAVOURS = L SL

# FLOORPLAN
# The dies in um, fixed at RTL freeze: the frozen netlist at 42% starting utilization and a width of 1.6
# times the height gave A0, and B0 keeps its height and cedes an east strip to reach 48%. The floorplan
# check reports the utilization that a netlist gives them.
die_a0 = 308.016 192.510
die_b0 = 269.676 192.510
utilization_a0 = 42
utilization_b0 = 48
export OUTLINE_WIDTH_TO_HEIGHT = 1.6

# POWER GRID
# M5 strap pitch over the stream-state pair, in um. Empty keeps the pair on the macro grid of the other
# single-port macros.
stream_strap_pitch_base =
stream_strap_pitch_fast = 2.4
export STREAM_STRAP_PITCH = $(stream_strap_pitch_$(GRADE))

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POWER_LAYERS = M8 M9

# SPARE CELLS
# Every register outside the macro channels lies within SPARE_REACH um (Manhattan) of a complete general
# set. The sets are planned SPARE_MARGIN um closer, for the set's own spread and for later moves of the
# registers by legalization.
export SPARE_REACH = 20
export SPARE_MARGIN = 4

# CONTINUOUS INTEGRATION
# Sign-off checks run on every landing, ahead of the flow. Mutants joined once every bench run passed,
# and coverage at RTL freeze.
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

# CELLS FOR THE LAYOUT STAGES
# Weak cells, flops without a scan twin, scan flops and clock gates are never added by a repair. The
# platform's delay cells fall under the weak-cell pattern and are freed for hold repair alone.
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* FAx1_ASAP7*
export HOLD_CELLS = HB*xp67_ASAP7_75t_*

# CLOCK TREE
# The tree is estimated on M5 and its trunk nets route on M6 and M7. The skew limit includes what the
# tree builder keeps back for routing.
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_LAYERS = M6-M7
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CLOCK_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 10

# The tree keeps its cells within this reach in um of the last supply stack on each rail. Beyond it a rail
# that stops at a macro's halo is fed from one side, and in the fast grade two clock buffers there drew 2.20%
# of VSS drop. Half the 10.8 um strap pitch; 2.7 um cost 7 ps more of setup for 0.6 mV less drop. The base
# grade's trees have no buffer there and are left as they are.
clock_rail_end_reach_base =
clock_rail_end_reach_fast = 5.4
export CLOCK_RAIL_END_REACH = $(clock_rail_end_reach_$(GRADE))

# TIMING REPAIR
# Margins in ps over the constraints, which already hold 28 ps of setup and 8 ps of hold uncertainty.
# On one netlist, the hold slack at FF of the ends within 25 ps of failing fell from the placed estimate
# to the extracted wires by at most 10.5 ps, and by more than 5.5 ps at 1% of them (4.5 ps from the
# global routes), so the hold margin before routing covers all but a few ends, which the repair on
# extracted wires takes. Sign-off read hold at FF up to 5.7 ps worse than the flow's extracted wires on
# one layout and 4.7 ps on the next, mostly on paths through delay cells, which it times faster, and the
# routed margin covers that. On B0's first layout with this flow, sign-off read 6.7 ps worse than the
# flow at a pattern macro's write-data pin behind an axi_clk flop, and missed by 0.6 ps, so B0 keeps 8 ps.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 5
routed_hold_margin_a0 = 6
routed_hold_margin_b0 = 8
routed_hold_margin_b0_fast = 8
export ROUTED_HOLD_MARGIN = $(routed_hold_margin_$(VARIANT))

# ROUTING
# The detailed router keeps four threads on any machine.
export ROUTE_THREADS = 4

# An ECO routes its changed nets on M2 to M5 at most, below the clock trunks on M6 and M7, so that no new
# wire meets a trunk's double spacing. ECO 1 changes every layer and routes up to M5 at once. ECO 2
# changes the metal layers alone, so it takes the fewest layers that route its nets, from M3 up.
eco_top_layers_eco1 = M5
eco_top_layers_eco2 = M3 M4 M5
export ECO_TOP_LAYERS = $(eco_top_layers_$(ECO))

# Free sites kept on either side of each cell that an ECO adds, and the net span in um above which a
# new cell takes its x2 version.
export ECO_CELL_PADDING = 2
export ECO_LONG_NET = 50

# FINISH
# Plain fillers of each flavour close every row, so that each gap keeps its neighbours' implant. The
# macros have no layout of their own in the kit.
export FILL_CELLS = $(foreach flavour,$(VT_FLAVOURS),FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
GDS_ALLOW_EMPTY = fake.*
