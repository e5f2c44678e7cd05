# CLOCKS
create_clock -name clk -period 10000 -waveform {0 5000} [get_ports clk]

# Both clocks shift at 100 MHz from one source and stay edge-aligned, so paths between them are
# timed at the shift period and no clock groups are set.
create_clock -name axi_clk -period 10000 -waveform {0 5000} [get_ports axi_clk]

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
# Shift mode holds the scan enable high, so every flop takes its scan input and every clock gate
# stays open through its test pin.
set_case_analysis 1 [get_ports scan_en]

# PORT GROUPS
set core_inputs [get_ports {rf_src_* disp_* rst_n scan_en scan_in*}]
set core_outputs [get_ports {rf_result* ls_byp_* scan_out*}]
set axi_inputs [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk axi_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [get_ports {rf_result* scan_out*}]
set_load 6 [get_ports ls_byp_*]
set_load 4 $axi_outputs

# BUDGETS FROM THE MEAN CLOCK ARRIVAL
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# Core clock ports
set_input_delay {*}$core_outside -max 750 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 750 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# AXI clock ports
set_input_delay {*}$axi_outside -max 750 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 750 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
