set layout $::env(LAYOUT_DIR)
set_thread_count $::env(THREADS)

# The router's own commands sit behind the procedures of the hooks file.
source $::env(LAYOUT_HOOKS)

# LIBRARIES AND DESIGN
# Placement times the slow corner alone, with the functional constraints: derates, uncertainty,
# clock gates and scan flops are all in by now.
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
read_db $::env(SCAN_DB)
keep_logic
file mkdir $layout/place
sta::redirect_file_begin $layout/place/sdc_func.log
read_sdc $::env(FUNC_SDC)
sta::redirect_file_end
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF* ICG* FAx1_ASAP7*}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
# scan_en still reaches every scan flop directly, and the chains bring it a tree of its own; until then
# the placer's repairs must leave it alone.
set stage $layout/global_place
file mkdir $stage
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $::env(PLACE_DENSITY)
unset_dont_touch [get_nets scan_en]
write_db $stage/global_place.odb
write_def $stage/global_place.def

# SCAN CHAINS
set stage $layout/place
file mkdir $stage
set ::env(STAGE_DIR) $stage
source flow/scan_stitch.tcl

# DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# The regions served placement only: clock, hold and repair buffers added later may go anywhere.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}
write_db $stage/place.odb
write_def $stage/place.def
set tap_master TAPCELL_ASAP7_75t_[lindex $::env(VT_FLAVOURS) 0]
write_verilog -remove_cells $tap_master $stage/place.v

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stage/worst_paths.txt
report_checks -path_delay max -digits 1

# STAGE CHECKS
source flow/checks.tcl

# CONGESTION
# A global route of the placement, which is not kept, tells how crowded the channels are.
global_route -allow_congestion -verbose -congestion_report_file $stage/congestion.rpt
