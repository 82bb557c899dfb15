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

# Cells that were there before the repair and kept their width are locked
# while the new and resized ones are legalized, so that no other cell moves
# and the global routes of the nets around them stay valid. A
# threshold-voltage swap keeps the layout of the cell and counts as
# unchanged.
proc legalize_changed {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[dict get $before $name] != [[$inst getMaster] getWidth]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $locked] cells held in place, [expr {[llength [$block getInsts]] - [dict size $before]}] cells added"
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# pins of a net, to find the nets that the repair changed
proc pins_of {net} {
    set names {}
    foreach term [$net getITerms] {
        lappend names "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    foreach term [$net getBTerms] {
        lappend names [$term getName]
    }
    return [lsort $names]
}

proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [pins_of $net]
    }
    return $pins
}

# Only the nets that the repair changed lose their wires: new nets, nets
# whose pins changed, and the nets of new and resized cells, which the
# legalizer may have moved. Every other net keeps the detailed route.
proc destroy_changed {block pins_before widths_before} {
    set changed [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $pins_before $name]} {
            dict set changed $name $net
            continue
        }
        if {[pins_of $net] ne [dict get $pins_before $name]} {
            dict set changed $name $net
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $widths_before $name] &&
            [dict get $widths_before $name] == [[$inst getMaster] getWidth]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set changed [$net getName] $net
        }
    }
    dict for {name net} $changed {
        destroy_wire $net
    }
    puts "eco: [dict size $changed] changed nets lose their wires"
}

# Nets at the markers that detailed routing left are routed again with the
# changed ones. Route-10 ended with one M2 spacing marker between a gated
# clock net and the VDD rail.
proc destroy_marker_nets {block report} {
    set names {}
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach token [regexp -all -inline {net:\S+} $line] {
            lappend names [string range $token 4 end]
        }
    }
    close $file
    set count 0
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "eco: no net $name of the routing markers"
        }
        if {[$net isSpecial]} continue
        destroy_wire $net
        incr count
    }
    puts "eco: $count nets at the markers of detailed routing lose their wires"
}

# The router can stop on a pin of an untouched net that has lost its access
# point next to a new cell (DRT-1231). That net is routed again too, and the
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

remove_fillers
source $::env(FLOW)/route_prepare.tcl
source $::env(FLOW)/repair_hold.tcl

# timing and transition
# Cells that are replaced by a faster flavor keep their layout, so their
# nets keep the detailed route. Hold is repaired first, with setup as the
# limit.
set widths [footprints $block]
set pins [net_pins $block]
global_route -start_incremental

# Clock buffers whose sinks lie on both sides of a macro get a copy on the
# far side. A leaf net of route-10 crossed node bank 0 to two of its five
# registers, and their clock pins saw 379 ps of transition at global route.
source $::env(FLOW)/clock_sides.tcl
clock_sides_split
global_connect

repair_design -verbose
repair_hold_with_scan_in $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -sequence vt_swap,sizeup,swap -repair_tns 100 -verbose
legalize_changed $block $widths
destroy_changed $block $pins $widths
destroy_marker_nets $block $::env(REPORTS_DIR)/5_route_drc.rpt
route_changed $block

filler_placement $::env(FILL_CELLS)
global_connect
# The database is written before extraction, which drops the router's
# patches: written after it, the block had no patch left, and sign-off
# found 25,118 V1 enclosure errors on M2 (signoff-5).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(FLOW)/extract.tcl
extract_routed $::env(RESULTS_DIR)/5_4_eco.spef
eco_report "after the timing repair"
