set mode $::env(VIEW_MODE)
set design $::env(DESIGN)
set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
# One mode a session, with all three corners loaded, so that each port budget refers to the register
# nearest the mean clock arrival at every corner, as sign-off picks it.
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib $::env(${corner}_LIBS) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(FINAL_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# Written with the reference pins and every value resolved, so that the file needs neither the
# sign-off helper nor the project's constraints.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set sdc $::env(HANDOFF_DIR)/${design}_$mode.sdc
write_sdc -map_hpins $sdc.raw

# The writer names the first corner's library in each set_driving_cell. Without the name the driver is
# found in whichever corner's libraries read the file.
set raw [open $sdc.raw r]
set text [read $raw]
close $raw
set stream [open $sdc w]
puts -nonewline $stream [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $stream
file delete $sdc.raw
puts "handoff-sdc: $mode written to $sdc"
