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

# Nets whose pins changed or moved lose their wires and are routed again,
# the others keep theirs.
proc reroute_touched {block before label} {
    set after [net_pins $block]
    set touched 0
    dict for {name entry} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: $label, $touched nets routed again"
    global_route -end_incremental
    if {$touched} {
        set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
        lappend route_args -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
        detailed_route {*}$route_args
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
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
repair_timing -setup -sequence vt_swap -match_cell_footprint -repair_tns 100 -verbose
detailed_placement
reroute_touched $block $before "timing"

filler_placement $::env(FILL_CELLS)
global_connect
eco_extract
eco_report "after the timing repair"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
