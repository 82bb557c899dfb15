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

# Every signal net is routed again from its global route, the new and
# changed nets from an incremental global route. Routing only the nets that
# the repair touched saved nothing: the router still worked through every
# region of the block (30 GB and about as long as a whole pass), and it
# stopped on pins of untouched nets that had lost their access point
# (DRT-1231). Destroying those nets' wires and routing again only moved the
# error to other pins (eco-1).
proc reroute_all {block} {
    global_route -end_incremental
    set nets 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        destroy_wire $net
        incr nets
    }
    puts "eco: $nets nets routed again"
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
        -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
}

eco_extract
eco_report "as routed"

remove_fillers
source $::env(FLOW)/route_prepare.tcl

# timing
# Hold is repaired first with setup as the limit. Setup repair only swaps the
# threshold voltage of cells here: the flavors share one layout, and the
# routed parasitics of the nets around them stay valid.
set widths [footprints $block]
global_route -start_incremental

# Hold at the head of each chain is a shift-mode check: the tester changes
# scan_in from the mean clock arrival on (constraints/shift.sdc), while the
# functional constraints, which this stage reads, leave scan_in's hold
# untimed. For the hold repair, scan_in gets its shift-mode hold budget; the
# functional constraints are restored after it.
set scan_ports {}
foreach {clock chains} {host_clk {0} core_clk {1 2 3 4 5 6 7}} {
    set ports [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
    lappend scan_ports {*}$ports
    set_input_delay {*}[at_mean_arrival $clock] -min 0 $ports
}
unset_path_exceptions -hold -from $scan_ports
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_input_delay -min $scan_ports
set_false_path -hold -from $scan_ports
repair_timing -setup -sequence vt_swap -match_cell_footprint -repair_tns 100 -verbose
legalize_changed $block $widths
reroute_all $block

filler_placement $::env(FILL_CELLS)
global_connect
# The database is written before extraction, which drops the router's
# patches: written after it, the block had no patch left, and sign-off
# found 25,118 V1 enclosure errors on M2 (signoff-5).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_extract
eco_report "after the timing repair"
