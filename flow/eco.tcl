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

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# routed parasitics
# They come from flow/eco_extract.tcl, run in a session of its own.
# Extraction in this session would drop the router's patches from the
# database that the ECO routes (route-8).
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_routed.spef
}
eco_report "as routed"

# setup by threshold-voltage swaps
# A swap keeps the cell's layout, so every net keeps its detailed route.
# Sizing and new buffers would need a detailed route of the whole block,
# which did not converge in route-10. The global router must be open for
# incremental work before a cell is swapped, or the swap's callback crashes
# the session, and the last phase of the repair sizes cells whatever the
# sequence, so it is skipped.
source $::env(FLOW)/route_prepare.tcl
global_route -start_incremental
set widths [dict create]
foreach inst [$block getInsts] {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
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

# nets at leftover markers
# The database keeps the backslashes of an escaped name
# (u_wildcard.g_entry\[2\].entry_clock), so the name is looked up as the
# report writes it first.
set file [open $::env(REPORTS_DIR)/5_route_drc.rpt]
set names {}
foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
        foreach token [regexp -all -inline {net:\S+} $line] {
            lappend names [string range $token 4 end]
        }
    }
}
close $file
set markers {}
foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name of the routing markers"
    }
    if {![$net isSpecial]} {
        lappend markers $net
    }
}
puts "eco: [llength $markers] nets at the markers of detailed routing"
foreach net $markers {
    destroy_wire $net
}
global_route -end_incremental

# detailed routing of those nets
# The router can stop on a pin of an untouched net that has lost its access
# point (DRT-1231). The nets of that pin's cell are then routed again too,
# at most ten times.
set attempt 0
while {[llength $markers]} {
    set failed [catch {
        detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
            -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)
    } message]
    if {!$failed} {
        global_connect
        break
    }
    if {[incr attempt] == 10} {
        error "eco: detailed routing failed ten times"
    }
    if {![regexp {Pin (\S+) does not have access point} $message -> pin]} {
        error $message
    }
    set cell [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $cell]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $cell]]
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

# The database is written before extraction, which drops the router's
# patches. Written after it, the block had no patch left, and sign-off found
# 25,118 V1 enclosure errors on M2 (signoff-5).
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
source $::env(FLOW)/extract.tcl
extract_routed $::env(RESULTS_DIR)/5_4_eco.spef
eco_report "after the timing repair"
