source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(TAGMATCH_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# routed parasitics
# They come from flow/eco_extract.tcl, run in a session of its own.
# Extraction in this session would drop the router's patches from the
# database that the stage writes (route-8).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_routed.spef
}
eco_report "as routed"

# setup by threshold-voltage swaps
# A swap keeps the cell's layout, so every net keeps its detailed route.
# Sizing and new buffers would need a detailed route of the whole block,
# which did not converge in route-10. The swaps are chosen here and applied
# to the routed database in a session of its own (flow/eco_apply.tcl). In
# this session the global router must be open for incremental work before a
# cell is swapped, or the swap's callback crashes the session, and each swap
# then drops the detailed wires of the cell's nets (33 open nets in
# route-12). The last phase of the repair sizes cells whatever the sequence,
# so it is skipped.
source $::env(FLOW)/route_prepare.tcl
global_route -start_incremental
set widths [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# port registers clocked too early, by slower flavors on their clock paths
# (flow/port_skew.tcl), before the setup swaps, which then see the new clocks
source $::env(FLOW)/port_skew.tcl
repair_port_skew
eco_report "after the port skew repair"

repair_timing -setup -sequence vt_swap -skip_last_gasp -repair_tns 100 -verbose
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $widths $name] ||
        [dict get $widths $name] != [[$inst getMaster] getWidth]} {
        puts "eco: $name is new or changed its width"
        incr changed
    }
}
if {$changed || [dict size $widths] != [llength [$block getInsts]]} {
    error "eco: the repair changed the layout of $changed cells"
}

# leftover markers
# They are listed and left in place. Detailed routing of the one marker net
# of route-12 on the routed block counted 1,063 markers after its first pass
# of 17 minutes, since the router takes every net through its first passes
# again, and was stopped. Sign-off's own routing check judges the block.
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set markers 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
        puts "eco: marker left by detailed routing, $line"
        incr markers
    }
}
close $file
puts "eco: $markers markers left by detailed routing"

# swap list for flow/eco_apply.tcl
set file [open $::env(RESULTS_DIR)/5_4_swaps.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict get $masters [$inst getName]] ne $master} {
        puts $file "[$inst getName] $master"
    }
}
close $file
eco_report "after the swaps"
