source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(TAGMATCH_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Routed parasitics come from flow/eco_extract.tcl, run in a session of its
# own: extraction in this session would drop the router's patches from the
# database that the ECO routes, and its detailed routing then counted
# 1,278,444 markers on a block that had 3 (route-8).
proc eco_read_parasitics {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(RESULTS_DIR)/5_4_routed.spef
    }
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# width of each cell, to tell new and resized cells from the others
proc footprints {block} {
    set widths [dict create]
    foreach inst [$block getInsts] {
        dict set widths [$inst getName] [[$inst getMaster] getWidth]
    }
    return $widths
}

# A threshold-voltage swap keeps the layout of the cell, so every net keeps
# its detailed route. Anything else that the repair did would need routing.
proc check_footprints {block before} {
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] ||
            [dict get $before $name] != [[$inst getMaster] getWidth]} {
            puts "eco: $name is new or changed its width"
            incr changed
        }
    }
    if {$changed || [dict size $before] != [llength [$block getInsts]]} {
        error "eco: the repair changed the layout of $changed cells"
    }
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Nets at the markers that detailed routing left are routed again. Route-10
# ended with one M2 spacing marker between a gated clock net and the VDD
# rail. The database keeps the backslashes of an escaped name
# (u_wildcard.g_entry\[2\].entry_clock), so the name is looked up as the
# report writes it first.
proc marker_nets {block report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach token [regexp -all -inline {net:\S+} $line] {
            lappend names [string range $token 4 end]
        }
    }
    close $file
    set nets {}
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name of the routing markers"
        }
        if {[$net isSpecial]} continue
        lappend nets $net
    }
    return $nets
}

# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231). The nets of that pin's cell are routed again too, and the
# router restarts, at most ten times.
proc route_changed {block} {
    global_route -end_incremental
    for {set attempt 1} {$attempt <= 10} {incr attempt} {
        set failed [catch {
            detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
                -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
        } message]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
            error $message
        }
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]]
        }
        if {$inst eq "NULL"} {
            error "eco: no instance for pin $pin"
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                destroy_wire $net
            }
        }
        puts "eco: $pin has no access point, its cell's nets are routed again"
        global_route -start_incremental
        global_route -end_incremental
    }
    error "eco: detailed routing failed ten times"
}

eco_read_parasitics
eco_report "as routed"

# Setup is repaired by threshold-voltage swaps alone. The repair that also
# sized cells and added hold and transition buffers (route-10) moved 219 new
# cells into the routed rows, and detailed routing of its 490 changed nets
# revisited the whole block in every pass: 2,519 markers after a first pass
# of 17 minutes, 1,662 in the second, when it was stopped. Hold and
# transition are therefore met before detailed routing, on the global routes
# (flow/global_route.tcl), and what the swaps leave stays a miss.
set widths [footprints $block]
repair_timing -setup -sequence vt_swap -repair_tns 100 -verbose
check_footprints $block $widths

# Only the nets at leftover markers of detailed routing are routed again.
set markers [marker_nets $block $::env(REPORTS_DIR)/5_route_drc.rpt]
puts "eco: [llength $markers] nets at the markers of detailed routing"
if {[llength $markers]} {
    source $::env(FLOW)/route_prepare.tcl
    global_route -start_incremental
    foreach net $markers {
        destroy_wire $net
    }
    route_changed $block
    global_connect
}

# The database is written before extraction, which drops the router's
# patches: written after it, the block had no patch left, and sign-off
# found 25,118 V1 enclosure errors on M2 (signoff-5).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(FLOW)/extract.tcl
extract_routed $::env(RESULTS_DIR)/5_4_eco.spef
eco_report "after the timing repair"
