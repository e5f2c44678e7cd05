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
