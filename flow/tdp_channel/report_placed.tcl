# Placed timing and congestion

# Load the placed partition at the slow corner
foreach lef [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Setup and hold
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 -fields {fanout cap}
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Congestion by a trial global route, which is not kept
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt
report_design_area
