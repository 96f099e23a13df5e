# Stage timing at both corners

# Load a stage's database and constraints
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
if {[info exists ::env(REPORT_SPEF)]} {
    # Read the SDC again on the extraction, as sign-off does, so that the port
    # budgets count from the register nearest the routed mean arrival.
    foreach pass {1 2} {
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env(REPORT_SPEF)
        }
        if {$pass == 1} {
            set ::clock_tree_built 1
            read_sdc $::env(CHANNEL_SDC)
            set_propagated_clock [all_clocks]
        }
    }
} elseif {[string match 5_* $::env(REPORT_STAGE)] || [string match 6_* $::env(REPORT_STAGE)]} {
    # Route globally again, since the database keeps no global routes
    global_route
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Setup and hold, worst over the corners
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Worst path at each corner
foreach corner $::env(CORNERS) {
    puts "report_stage: corner $corner"
    report_checks -corner $corner -path_delay max -format slack_only -digits 1
    report_checks -corner $corner -path_delay min -format slack_only -digits 1
}
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 2000 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Write every endpoint's slack for scripts/stage_margins.py
if {[info exists ::env(REPORT_ENDPOINTS)]} {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
        > $::env(REPORT_ENDPOINTS)_setup.txt
    report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 \
        > $::env(REPORT_ENDPOINTS)_hold.txt
    puts "report_stage: endpoints in $::env(REPORT_ENDPOINTS)_setup.txt and _hold.txt"
}
