set corner $::env(VIEW_CORNER)
set out_dir $::env(HANDOFF_DIR)
set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
# One corner a session. With several loaded, every model takes the slow corner's clock-to-output,
# which would hide hold misses at the top.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_DB)

# PARASITICS
# The hand-off's own, read before the constraints so that the port budgets refer to the routed tree.
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The functional constraints without set_driving_cell, since the model would count the clock port's
# driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
puts [format "timing-model: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# MODEL
# The writer's stamp line is dropped, since the project names its tools only in tools/.
set design $::env(DESIGN)
set model $out_dir/${design}_$corner.lib
write_timing_model -library_name ${design}_$::env(VARIANT)_$corner -cell_name $design $model.raw
set raw [open $model.raw r]
set text [read $raw]
close $raw
set stream [open $model w]
puts $stream "/* $design [string toupper $::env(VARIANT)] timing model at $corner, written by make handoff (flow/timing_model.tcl) */"
puts -nonewline $stream [regsub -line {^/\* generated-by: .*\n} $text {}]
close $stream
file delete $model.raw
puts "timing-model: $corner written to $model"
