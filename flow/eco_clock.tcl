# Clock nets over the transition limit on the routed block
#
# repair_design on the global routes does not touch clock nets, so a trunk
# net of the tree that the router took over long runs on M4 and M5 stays over
# the transition limit. In route-18 the net into eleven leaf buffers and a
# delay buffer of the east half ran 360 um, 211 um of it below M6, and its
# far pins reached 177 ps at SS as routed. Each clock net with a pin over the
# limit is split: its loads fall into two groups by location, and the group
# farther from the driver gets a buffer of the driver's cell at its centre.
# Hold is then repaired back to the worst slack that the block had before the
# split, so that the split costs no hold margin, and the nets of new and
# moved cells are routed again. Setup is left to the threshold-voltage swaps
# of flow/eco.tcl, which follow on the parasitics of the result.
#
# The stage reads the routed parasitics of flow/eco_extract.tcl and writes
# 5_4_clock.odb, a copy of the routed block when no clock pin is over.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(TAGMATCH_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW)/repair_hold.tcl
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_routed.spef
}

proc clock_report {label} {
    puts "eco clock: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    puts "pins over the transition limit: [sta::max_slew_violation_count]"
}

source $::env(FLOW)/clock_split.tcl

clock_report "as routed"
set hold_before [sta::worst_slack_cmd min]
set clock_nets [clock_nets_over $block]
puts "eco clock: [llength $clock_nets] clock nets with a pin over the limit"

if {[llength $clock_nets] == 0} {
    file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_clock.odb
    exit
}

# the placement and connections before the change
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
}
set connections [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set connections [$net getName] [net_pins $net]
    }
}

remove_fillers
source $::env(FLOW)/route_prepare.tcl
global_route -start_incremental

set changed_nets [split_clock_nets $block "eco clock"]

# Parasitics: the routed ones for every net that keeps its pins, estimates
# from placement for the split nets, the new ones and, through the repair,
# every net that the repair changes. The split nets' routed parasitics are
# dropped from a copy of the extraction, since they still hold the loads
# that moved to the new buffers.
set kept_spef $::env(RESULTS_DIR)/5_4_clock_kept.spef
exec python3 -c {
import sys
source, target, names = sys.argv[1], sys.argv[2], set(sys.argv[3:])
index, skip, dropped = set(), False, 0
with open(source) as inp, open(target, "w") as out:
    for line in inp:
        if line.startswith("*D_NET "):
            net = line.split()[1]
            skip = net in index or net in names
            dropped += skip
        elif line.startswith("*") and len(line.split()) == 2 and line.split()[1] in names:
            index.add(line.split()[0])
        if not skip:
            out.write(line)
        elif line.startswith("*END"):
            skip = False
if dropped != len(names):
    sys.exit(f"dropped {dropped} nets of {len(names)}")
} $::env(RESULTS_DIR)/5_4_routed.spef $kept_spef {*}$changed_nets
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $kept_spef
}
foreach net [get_nets clock_split_net_*] {
    report_net -digits 1 [get_full_name $net]
}
clock_report "after the split, the split nets estimated from placement"

# hold back to the worst slack before the split, setup left to the swaps
set margin [expr {max(0.0, min([sta::time_sta_ui $hold_before], $::env(HOLD_SLACK_MARGIN)))}]
puts "eco clock: hold repaired to $margin ps"
repair_hold_with_scan_in $margin

# Only the new cells are legalized, into the room that the fillers left:
# every cell of the routed block is locked meanwhile, so no routed pin moves.
# When legalization moved the routed cells too, their pins met the wires of
# untouched nets, and the router's third pass stopped on a scan enable pin
# with no access point (DRT-1231, route-18).
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
clock_report "after the hold repair"

# every net whose pins changed or whose cells moved is routed again
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set redo [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $places [$inst getName]] ||
                [dict get $places [$inst getName]] ne [$inst getLocation]} {
                set redo 1
                break
            }
        }
    }
    if {$redo && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco clock: wires of $destroyed nets destroyed for routing again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_clock.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_clock_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                         OR_SEED -or_seed OR_K -or_k dbProcessNode -db_process_node} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        lappend route_args $flag $::env($variable)
    }
}
# A pin that the router finds no access point for stops it (DRT-1231). The
# wires of every net of the cells beside a new cell are then destroyed too,
# and the router runs once more.
if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {2 * $dbu}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![dict exists $places [$inst getName]]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    set again 0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                        odb::dbWire_destroy [$net getWire]
                        incr again
                    }
                }
                break
            }
        }
    }
    puts "eco clock: the router stopped on a pin without access; wires of $again nets beside the new cells destroyed"
    detailed_route {*}$route_args
}
# markers left are listed, as flow/eco.tcl lists the router's; sign-off's
# routing check judges the block
set file [open $::env(REPORTS_DIR)/5_4_clock_drc.rpt]
set markers 0
foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
        puts "eco clock: marker left by detailed routing, $line"
        incr markers
    }
}
close $file
puts "eco clock: $markers markers left by detailed routing"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} {
    error "eco clock: the block has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_4_clock.odb
