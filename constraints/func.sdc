# CLOCKS
# Each grade sets the core period and the port budgets in ps, as variables of the environment: 943.4 ps
# for A0 and B0, 833.3 ps for the fast grade.
set core_period $::env(CLOCK_PERIOD_PS)
create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]

# axi_clk rises on every other rising edge of clk, from the same source. No clock groups are set, so
# paths between the two domains are timed as single-cycle paths at the core period.
create_clock -name axi_clk -period [expr {2.0 * $core_period}] -waveform [list 0 $core_period] [get_ports axi_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they carry a 10% derate at every corner. Their setup and
# hold checks take the -cell_check derate, not -cell_delay, and the hold check reads the early one, so
# both are 1.10 to lengthen setup and hold alike (a 50 ps hold in the library is timed as 55 ps).
foreach macro {fakeram_256x64 fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */$macro]
}

# MODE
# Functional mode holds the scan enable low, so no clock gate is held open by its test pin. The flops'
# scan data pins keep their checks, and the scan ports are timed against axi_clk at the south edge.
set_case_analysis 0 [get_ports scan_en]

# PORT GROUPS
set north_inputs [get_ports rf_src_*]
set north_outputs [get_ports rf_result*]
set west_inputs [get_ports {disp_* rst_n}]
set axi_reset [get_ports axi_rst_n]
set east_outputs [get_ports ls_byp_*]
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 $north_outputs
set_load 6 $east_outputs
set_load 4 $axi_outputs
set_load 4 $scan_outputs

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# North edge, register file
set_input_delay {*}$core_outside -max $::env(NORTH_INPUT_PS) $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $::env(NORTH_OUTPUT_PS) $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# West edge, dispatch and both resets
set_input_delay {*}$core_outside -max $::env(WEST_INPUT_PS) $west_inputs
set_input_delay {*}$core_outside -min 0 $west_inputs
set_input_delay {*}$axi_outside -max $::env(WEST_INPUT_PS) $axi_reset
set_input_delay {*}$axi_outside -min 0 $axi_reset

# East edge, load-store bypass
set_output_delay {*}$core_outside -max $::env(EAST_OUTPUT_PS) $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# South edge, AXI4-Lite
set_input_delay {*}$axi_outside -max $::env(SOUTH_BUDGET_PS) $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max $::env(SOUTH_BUDGET_PS) $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# South edge, scan
# The scan pins take the south edge's budget against axi_clk, as the AXI pins beside them do, and each
# chain begins and ends at an axi_clk flop. Against clk, B0's 750 ps left the chains' first flops a
# window of 7 to 25 ps between setup at SS and hold at FF, on paths that carry no data in this mode.
set_input_delay {*}$axi_outside -max $::env(SOUTH_BUDGET_PS) $scan_inputs
set_input_delay {*}$axi_outside -min 0 $scan_inputs
set_output_delay {*}$axi_outside -max $::env(SOUTH_BUDGET_PS) $scan_outputs
set_output_delay {*}$axi_outside -min 0 $scan_outputs
