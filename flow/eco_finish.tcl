set layout $::env(LAYOUT_DIR)
set stage $layout/final
file mkdir $stage
set_thread_count $::env(THREADS)
source flow/stage.tcl

# LIBRARIES AND DESIGN
# The spliced DEF is read afresh, since its changed nets carry wiring from another session.
read_libraries
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_ROUTED_DEF)
keep_logic
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# SPARES
# The DEF keeps neither a cell's firm placement nor dont_touch, so both go back on every spare that is
# still tied, and on its tie nets.
set block [ord::get_db_block]
set kept_spares 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_* [$net getName]])} {
            set tied 0
        }
    }
    if {$tied} {
        $inst setPlacementStatus FIRM
        incr kept_spares
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setDoNotTouch 1
    }
}
puts "final: $kept_spares unused spare cells firm and dont_touch"

# FILL
# The supply rules live in the database, not in the DEF, so they are given again for the new filler.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# CHECKS
set open_count [wiring_faults]
drt::check_drc -output_file $stage/drc.rpt -marker_name final_check
set marker_count [[[ord::get_db_block] findMarkerCategory final_check] getMarkerCount]
puts "final: $open_count wiring faults, $marker_count router rule violations"
puts "final: [check_antennas -report_file $stage/antenna.rpt] antenna violations"

# RESULTS
write_db $stage/final.odb
write_def $stage/final.def
set flavour [lindex $::env(VT_FLAVOURS) 0]
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_$flavour {*}$::env(FILL_CELLS)] $stage/final.v

# REPORTS
extract_parasitics -for_timing
read_constraints $stage
extract_parasitics -for_timing
report_stage final $stage

# TOUCHED ENDPOINTS
# Every timing endpoint in the fan-out of a net whose pins changed, for the slack before and after.
set block [ord::get_db_block]
set driver_pins {}
foreach name [split [string trim [read [open $::env(ECO_NETS)]]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "final: no net $name"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend driver_pins [sta::db_to_sta_pin $iterm]
        }
    }
}
set endpoints {}
foreach pin [get_fanout -from $driver_pins -endpoints_only] {
    if {![get_property $pin is_clock]} {
        lappend endpoints [get_full_name $pin]
    }
}
set endpoints [lsort -unique $endpoints]
set stream [open $stage/touched_endpoints.txt w]
puts $stream [join $endpoints \n]
close $stream
puts "final: [llength $endpoints] touched endpoints"
