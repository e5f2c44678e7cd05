set out_dir $::env(HANDOFF_DIR)
set design $::env(DESIGN)
set outline [string toupper $::env(VARIANT)]
set_thread_count $::env(THREADS)

# DESIGN
read_db $::env(FINAL_DB)

# ABSTRACT
# Each layer that the block uses is blocked over the whole die, pins aside. The writer's stamp line is
# dropped, since the project names its tools only in tools/.
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.raw
set raw [open $out_dir/$design.lef.raw r]
set text [read $raw]
close $raw
set stream [open $out_dir/$design.lef w]
puts $stream "# $design $outline abstract, written by make handoff (flow/handoff.tcl)"
puts -nonewline $stream [regsub -line {^# generated-by: .*\n} $text {}]
close $stream
file delete $out_dir/$design.lef.raw

# NETLISTS
# The logical netlist leaves out taps and fillers. The physical one keeps every cell and the supply
# connections, for LVS.
set flavour [lindex $::env(VT_FLAVOURS) 0]
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_$flavour {*}$::env(FILL_CELLS)] $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_physical.v

# PARASITICS
# The kit has one set of extraction rules, so one SPEF serves every corner.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out_dir/$design.spef
puts "handoff: $design $outline abstract, netlists and parasitics written to $out_dir"
