set layout $::env(LAYOUT_DIR)
set stage $layout/final
file mkdir $stage
set_thread_count $::env(THREADS)
source flow/stage.tcl

# LIBRARIES AND DESIGN
read_libraries
read_db $::env(ROUTE_DB)
keep_logic
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# FILL
# Plain fillers are used, since the decap cells carry M1 obstructions that could meet the routed wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
set open_count [wiring_faults]
drt::check_drc -output_file $stage/drc.rpt -marker_name final_check
set marker_count [[[ord::get_db_block] findMarkerCategory final_check] getMarkerCount]
puts "final: $open_count wiring faults, $marker_count router rule violations"
puts "final: [check_antennas -report_file $stage/antenna.rpt] antenna violations"

# RESULTS
# The database, DEF and netlist are written ahead of the closing extraction, which drops the router's
# patches. The netlist leaves out taps and fillers, which have no function.
write_db $stage/final.odb
write_def $stage/final.def
set flavour [lindex $::env(VT_FLAVOURS) 0]
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_$flavour {*}$::env(FILL_CELLS)] $stage/final.v

# REPORTS
# The constraints are read on the extracted wires, which place each clock's mean arrival.
extract_parasitics -for_timing
read_constraints $stage
extract_parasitics -for_timing
report_stage final $stage
