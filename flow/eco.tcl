source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(TAGMATCH_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# routed parasitics for every corner (flow/extract.tcl)
source $::env(FLOW)/extract.tcl
proc eco_extract {} {
    extract_routed $::env(RESULTS_DIR)/5_4_eco.spef
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# pins of each net, with the place and size of each cell, to find the nets
# that a repair touches
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set entry {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [$inst getMaster]
            lappend entry "[$inst getName]/[[$term getMTerm] getName]@[join [$inst getLocation] ,]:[$master getWidth]x[$master getHeight]"
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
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
# and the nets around them keep their wires. A threshold-voltage swap keeps
# the layout of the cell and counts as unchanged.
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

# The router stops with DRT-1231 on a pin that has lost its access point,
# also on a net that was not touched, when a cell beside it is new. Such nets
# lose their wires too, and routing starts again, at most three times.
proc route_eco {block} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
    lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
    set log $::env(LOG_DIR)/5_4_eco_route.log
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {tee -file $log [list detailed_route {*}$route_args]} message]} {
            return
        }
        set channel [open $log]
        set text [read $channel]
        close $channel
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {![string match *DRT-1231* $message] || ![llength $pins]} {
            error "eco: routing stopped: $message"
        }
        set nets {}
        foreach {match pin} $pins {
            set split [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                error "eco: DRT-1231 names $pin, which the database does not hold"
            }
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
        puts "eco: routing stopped on [llength $pins] pins without access, [dict size $nets] nets lose their wires"
        dict for {name net} $nets {
            destroy_wire $net
        }
    }
    error "eco: routing still stops on pins without access after three attempts"
}

# Nets whose pins changed or moved lose their wires and are routed again,
# the others keep theirs.
proc reroute_touched {block before label} {
    set after [net_pins $block]
    set touched 0
    dict for {name entry} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
        destroy_wire [$block findNet $name]
        incr touched
    }
    puts "eco: $label, $touched nets routed again"
    global_route -end_incremental
    if {$touched} {
        route_eco $block
    }
}

eco_extract
eco_report "as routed"

remove_fillers
source $::env(FLOW)/route_prepare.tcl

# timing
# Hold is repaired first with setup as the limit. Setup repair only swaps the
# threshold voltage of cells here. The flavors share one layout, so the
# wires stay as they are, while a new buffer or a larger cell would cost a
# reroute of every net that it touches.
set before [net_pins $block]
set widths [footprints $block]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -sequence vt_swap -match_cell_footprint -repair_tns 100 -verbose
legalize_changed $block $widths
reroute_touched $block $before "timing"

filler_placement $::env(FILL_CELLS)
global_connect
eco_extract
eco_report "after the timing repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
