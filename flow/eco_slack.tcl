set_thread_count $::env(THREADS)
source flow/stage.tcl

# LIBRARIES AND DESIGN
read_libraries
read_db $::env(SLACK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics -for_timing
read_constraints $::env(SLACK_DIR)
extract_parasitics -for_timing

# SLACK OF THE TOUCHED ENDPOINTS
# Setup is worst at the slow corner and hold at the fast one, over both modes, in ps.
set stream [open $::env(SLACK_OUT) w]
set missing 0
foreach name [split [string trim [read [open $::env(SLACK_ENDPOINTS)]]] "\n"] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        incr missing
        continue
    }
    puts $stream [format "%s %.1f %.1f" $name [get_property $pin slack_max] \
        [get_property $pin slack_min]]
}
close $stream
puts "eco-slack: [file tail $::env(SLACK_DB)] $missing endpoints not found"
if {$missing} {
    error "eco-slack: $missing endpoints not found"
}

# SLACK OF EVERY ENDPOINT
# Worst setup and hold slack of every endpoint over both modes, in ps, for the list of endpoints that the
# change moved.
foreach {check delay} {setup max hold min} {
    sta::redirect_file_begin $::env(SLACK_OUT).$check
    report_checks -path_delay $delay -format end -group_path_count 1000000 -endpoint_path_count 1
    sta::redirect_file_end
}

# OLD NETS THAT GAIN A LOAD
# The worst slack through each net to the endpoints other than the changed registers, whose paths alone
# pass the new cells. A net whose only load was a changed register's D pin is written with none.
set excluded {}
foreach name [split [string trim [read [open $::env(SLACK_CHANGED)]]] "\n"] {
    lappend excluded "[lindex [split $name :] 0]/D"
}

proc worst_other_slack {net delay excluded} {
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 100 -endpoint_path_count 1 \
        -sort_by_slack]
    foreach path $paths {
        if {[lsearch -exact $excluded [get_full_name [get_property $path endpoint]]] < 0} {
            return [format %.1f [get_property $path slack]]
        }
    }
    return none
}

set stream [open $::env(SLACK_OUT).nets w]
foreach name [split [string trim [read [open $::env(SLACK_NETS)]]] "\n"] {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
        error "eco-slack: no net $name"
    }
    puts $stream "$name [worst_other_slack $net max $excluded] [worst_other_slack $net min $excluded]"
}
close $stream
