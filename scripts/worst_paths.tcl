set layout $::env(LAYOUT_DIR)
set paths $::env(WORST_PATHS)
set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
# The placed layout, timed as the placement stage times it: slow corner, functional constraints and
# wire parasitics estimated from placement.
foreach lib $::env(SS_LIBS) {
    read_liberty $lib
}
read_db $layout/place/place.odb
sta::redirect_file_begin $layout/place/worst_paths_sdc.log
read_sdc $::env(FUNC_SDC)
sta::redirect_file_end
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_tns -digits 1

# WORST PATHS
# The worst endpoints of each path group, each with its start point, then the worst path of each
# group in full.
report_checks -path_delay max -group_path_count $paths -format end -digits 1
report_checks -path_delay max -group_path_count $paths -format summary -digits 1
report_checks -path_delay max -fields {slew cap fanout} -digits 1
