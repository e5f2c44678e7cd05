set layout $::env(LAYOUT_DIR)
set stage $layout/route
file mkdir $stage
set_thread_count $::env(THREADS)
source flow/stage.tcl

# LIBRARIES AND DESIGN
read_libraries
read_db $::env(CTS_DB)
keep_logic
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(LAYOUT_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_TRUNK_LAYERS)

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $stage/congestion.rpt
estimate_parasitics -global_routing
read_constraints $stage
estimate_parasitics -global_routing
report_stage global_route $stage

# REPAIR ON GLOBAL ROUTES
# Hold repair pads only the ends under the margin, as after the clock tree.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_hold $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $stage/congestion_repaired.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage global_route_repaired $stage

# ANTENNAS
# The platform's technology LEF states no antenna rules, so the check finds nothing by construction.
puts "global_route: [check_antennas -report_file $stage/antenna.rpt] antenna violations"
write_db $stage/global_route.odb

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
detailed_route -output_drc $stage/drc.rpt -drc_report_iter_step 8 -verbose 1
set_thread_count $::env(THREADS)

# SPARE PIN ACCESS
# The M2 blockages over spare cells' input pins have kept the first routing off those tracks. They hold
# no metal, and the router can't meet its corner and end-of-line rules against them next to the tie
# connections, so they go before the repairs, which move few wires.
set released 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "M2"} {
        odb::dbObstruction_destroy $obstruction
        incr released
    }
}
puts "route: $released M2 blockages over spare input pins released"
write_db $stage/detailed_route.odb

# REPAIR ON EXTRACTED WIRES
# The constraints are read again on the extracted wires, which place each clock's mean arrival. The
# input delay cells are chosen again on them, as the scan inputs' window is narrower than what the
# wires move it by.
extract_parasitics -for_timing
read_constraints $stage
extract_parasitics -for_timing
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
puts "route: [delay_inputs $::env(ROUTED_HOLD_MARGIN)] input buffers change their delay cell"
detailed_placement
repair_extracted $::env(SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) $stage/drc_repaired.rpt
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
puts "route: [close_routing] router violations remain"

# RESULTS
# The database and DEF are written ahead of the closing extraction, which drops the router's patches.
write_db $stage/route.odb
write_def $stage/route.def

# REPORTS
extract_parasitics -for_timing
report_stage route $stage
