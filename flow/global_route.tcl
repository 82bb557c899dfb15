set ::clock_tree_built 1
source $::env(TAGMATCH_SDC)
source $::env(FLOW)/repair_hold.tcl

proc report_global_routes {label} {
    puts "global routes: $label"
    estimate_parasitics -global_routing
    report_check_types -max_slew -max_capacitance -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
}

# Transition, setup and hold are repaired on the global routes, so that the
# one detailed route meets them and the ECO stage on the routed block only
# fixes a residue. Transition keeps a 10% margin for the difference between
# the global-route estimate and extraction. Hold comes last, with setup as
# the limit. The new cells are then legalized and their nets routed again.
proc repair_on_global_routes {round} {
    repair_design -slew_margin 10 -cap_margin 10 -verbose
    repair_timing -setup -repair_tns 100 -verbose
    repair_hold_with_scan_in $::env(HOLD_SLACK_MARGIN)

    global_route -start_incremental
    detailed_placement
    check_placement
    global_route -end_incremental \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt
    global_connect
}

# The incremental global routing after a repair routes the new and moved
# cells' nets again, and their new routes undo part of it: in route-10 the
# repair met setup (+0.02 ps) and removed all 443 transition misses, and on
# the new routes setup read -3.7 ps and one pin 381.9 ps of transition. A
# second round repairs on the routes that the first one left.
report_global_routes "before the repair"
repair_on_global_routes 1
report_global_routes "after the first repair"
repair_on_global_routes 2
report_global_routes "after the second repair"
