source [file join $::env(FLOW) clock_sides.tcl]
clock_sides_move
clock_sides_split
global_connect
source [file join $::env(FLOW) padding.tcl]
detailed_placement

set block [ord::get_db_block]

# sram clock pins
# Each SRAM clock pin joins the leaf net whose driver is nearest to it, among
# the leaves that reach the SRAM's own clock root through buffers and
# inverters only, so it is clocked with the flops and never behind a gate.
# Nets that clock only gates are not leaves: they lie a subtree above the
# flops.
proc clock_root_of {net} {
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return $net
        }
        set master [[$driver getInst] getMaster]
        if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
            return ""
        }
        set input ""
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal]} {
                set input [$pin getNet]
            }
        }
        if {$input eq "" || $input eq "NULL"} {
            return ""
        }
        set net $input
    }
}

proc pin_center {pin} {
    set box [$pin getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $::sram_clocks {
    lassign $entry inst_name root_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [pin_center $pin] pin_x pin_y
    set best ""
    set best_distance 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver ""
        set leaf 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } elseif {[[$term getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [[[$term getInst] getMaster] getName]]} {
                set leaf 1
            }
        }
        if {$driver eq "" || !$leaf} continue
        set root [clock_root_of $net]
        if {$root eq "" || [$root getName] ne $root_name} continue
        lassign [pin_center $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "clock: no leaf net of $root_name for $inst_name"
    }
    $pin connect $best
    puts [format "clock: %s/clk on %s, driver %.1f um away" $inst_name [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Port budgets count from the mean clock arrival, which only exists once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(TAGMATCH_SDC)
estimate_parasitics -placement

# long clock nets
# The tree builder can hang a dozen leaf buffers spread over 200 um on one
# net, which repair_design never touches. In route-18 such a net reached
# 177 ps as routed, against the 100 ps limit, and it already read 161 ps
# here. Each clock net over the limit gets a buffer for each half of its
# loads, up to three rounds.
source [file join $::env(FLOW) clock_split.tcl]
for {set round 0} {$round < 3} {incr round} {
    set long_nets [clock_nets_slower_than $block 100]
    if {$long_nets eq ""} {
        break
    }
    buffer_clock_groups $block "clock split $round" $long_nets
    detailed_placement
    estimate_parasitics -placement
}
if {[clock_nets_slower_than $block 100] ne ""} {
    puts "clock: [llength [clock_nets_slower_than $block 100]] clock nets still over 100 ps"
}
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
report_clock_skew

# Setup is repaired on the built tree, then hold with setup as the limit.
# Without the setup repair, route-4 reached global routing with -119.8 ps on
# 267 endpoints; a trial of this repair on its tree database met setup in
# 192 s (7 buffers, 141 cells resized, 115 of them to a faster threshold
# voltage).
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement

# Port buffers and repair cells come after the power grid, so they join the
# supply nets here.
global_connect
