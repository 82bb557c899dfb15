# The tree builder keeps its buffers off the macros by moving each one that
# falls on a macro to the nearest free edge, which is often the far side from
# the registers that it drives. In route-9 the level-5 buffers of the east
# quarter stood west of receive bank 1 while all their sinks lay east of it,
# so ten to sixteen branches of one net crossed the macro, and one such net
# left a leaf buffer at 575.9 ps of transition after global routing. A clock
# buffer whose sinks mostly lie across a macro is moved next to them, so that
# only its own input crosses.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::side_dbu $dbu
set ::side_core [$block getCoreArea]
set ::side_halo [expr {int(1.5 * $dbu)}]
set ::side_detour [expr {30 * $dbu}]

set ::side_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::side_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc side_segment_blocked {x0 y0 x1 y1} {
    set low_x [expr {min($x0, $x1)}]
    set high_x [expr {max($x0, $x1)}]
    set low_y [expr {min($y0, $y1)}]
    set high_y [expr {max($y0, $y1)}]
    foreach box $::side_macros {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$high_x > $box_x0 && $low_x < $box_x1 && $high_y > $box_y0 && $low_y < $box_y1} {
            return 1
        }
    }
    return 0
}

# a sink is across a macro when both L-shaped paths to it are blocked
proc side_crossings {x y points} {
    set count 0
    foreach point $points {
        lassign $point sink_x sink_y
        if {([side_segment_blocked $x $y $sink_x $y] || [side_segment_blocked $sink_x $y $sink_x $sink_y]) &&
            ([side_segment_blocked $x $y $x $sink_y] || [side_segment_blocked $x $sink_y $sink_x $sink_y])} {
            incr count
        }
    }
    return $count
}

# wire of the buffer's input and output nets, each sink across a macro
# counted with a detour
proc side_cost {x y points source} {
    set cost 0
    foreach point [concat $points [list $source]] {
        lassign $point other_x other_y
        set cost [expr {$cost + abs($x - $other_x) + abs($y - $other_y)}]
    }
    set crossings [expr {[side_crossings $x $y $points] + [side_crossings $x $y [list $source]]}]
    return [expr {$cost + $crossings * $::side_detour}]
}

proc side_inside {x y} {
    foreach box $::side_macros {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x > $box_x0 - $::side_halo && $x < $box_x1 + $::side_halo &&
            $y > $box_y0 - $::side_halo && $y < $box_y1 + $::side_halo} {
            return $box
        }
    }
    return ""
}

proc side_centre {term} {
    set box [$term getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free points around a target: the target itself, or its projections out of
# the macro that holds it, inside the core
proc side_candidates {x y} {
    set core $::side_core
    set points {}
    set queue [list [list $x $y]]
    for {set round 0} {$round < 4 && [llength $queue]} {incr round} {
        set next {}
        foreach point $queue {
            lassign $point px py
            set px [expr {min(max($px, [$core xMin] + $::side_halo), [$core xMax] - $::side_halo)}]
            set py [expr {min(max($py, [$core yMin] + $::side_halo), [$core yMax] - $::side_halo)}]
            set box [side_inside $px $py]
            if {$box eq ""} {
                lappend points [list $px $py]
                continue
            }
            lassign $box box_x0 box_y0 box_x1 box_y1
            lappend next [list [expr {$box_x0 - 2 * $::side_halo}] $py] \
                [list [expr {$box_x1 + 2 * $::side_halo}] $py] \
                [list $px [expr {$box_y0 - 2 * $::side_halo}]] \
                [list $px [expr {$box_y1 + 2 * $::side_halo}]]
        }
        set queue $next
    }
    return $points
}

# clock buffers and inverters, leaves first so that a moved buffer is seen
# from its parent
proc side_buffers {block} {
    set buffers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set inst [$term getInst]
            if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
                lappend buffers [list [$inst getName] $inst $net]
            }
        }
    }
    return [lsort -index 0 -decreasing $buffers]
}

proc clock_sides_move {} {
    set block [ord::get_db_block]
    set dbu $::side_dbu
    set side_moves 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved_this_pass 0
        foreach entry [side_buffers $block] {
            lassign $entry name inst net
            set points {}
            foreach term [$net getITerms] {
                if {![$term isOutputSignal]} {
                    lappend points [side_centre $term]
                }
            }
            if {[llength $points] == 0} continue
            lassign [side_centre [$inst findITerm Y]] x y
            if {$x eq ""} continue
            set before [side_crossings $x $y $points]
            if {2 * $before <= [llength $points]} continue
            set source [list $x $y]
            foreach term [[[$inst findITerm A] getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    set source [side_centre $term]
                }
            }

            set sum_x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
            set sum_y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
            set centre_x [expr {round($sum_x / double([llength $points]))}]
            set centre_y [expr {round($sum_y / double([llength $points]))}]
            set cost_before [side_cost $x $y $points $source]
            set best [list $x $y $before $cost_before]
            foreach candidate [side_candidates $centre_x $centre_y] {
                lassign $candidate cx cy
                set cost [side_cost $cx $cy $points $source]
                if {$cost < [lindex $best 3]} {
                    set best [list $cx $cy [side_crossings $cx $cy $points] $cost]
                }
            }
            if {[lindex $best 3] > 0.9 * $cost_before} continue

            lassign $best new_x new_y after cost_after
            set master [$inst getMaster]
            $inst setLocation [expr {$new_x - [$master getWidth] / 2}] [expr {$new_y - [$master getHeight] / 2}]
            puts [format "clock side: %s from (%.1f, %.1f) to (%.1f, %.1f) um, %d of %d sinks across a macro, then %d, wire %.0f um, then %.0f" \
                $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $before [llength $points] $after \
                [expr {$cost_before / double($dbu)}] [expr {$cost_after / double($dbu)}]]
            incr side_moves
            incr moved_this_pass
        }
        if {$moved_this_pass == 0} break
    }
    puts "clock side: $side_moves buffers moved"
    return $side_moves
}

# split buffers
# A buffer whose sinks lie on both sides of a macro gets a copy on the far
# side for the sinks there. In route-10's tree one level-5 buffer drove 54 fF
# across the west column, and its leaf buffer beyond it was reached 90 ps
# later, the latest register clock of the tree.
proc clock_sides_split {} {
    set block [ord::get_db_block]
    set dbu $::side_dbu
    set side_splits 0
    foreach entry [side_buffers $block] {
        lassign $entry name inst net
        lassign [side_centre [$inst findITerm Y]] x y
        set across {}
        set across_points {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} continue
            set point [side_centre $term]
            if {[side_crossings $x $y [list $point]]} {
                lappend across $term
                lappend across_points $point
            }
        }
        if {[llength $across] < 2} continue

        set sum_x [tcl::mathop::+ {*}[lmap point $across_points {lindex $point 0}]]
        set sum_y [tcl::mathop::+ {*}[lmap point $across_points {lindex $point 1}]]
        set centre_x [expr {round($sum_x / double([llength $across_points]))}]
        set centre_y [expr {round($sum_y / double([llength $across_points]))}]
        set best ""
        foreach candidate [side_candidates $centre_x $centre_y] {
            lassign $candidate cx cy
            set crossings [side_crossings $cx $cy $across_points]
            set distance [expr {abs($cx - $centre_x) + abs($cy - $centre_y)}]
            if {$best eq "" || $crossings < [lindex $best 2] ||
                ($crossings == [lindex $best 2] && $distance < [lindex $best 3])} {
                set best [list $cx $cy $crossings $distance]
            }
        }
        if {$best eq "" || [lindex $best 2] > 0} continue

        lassign $best new_x new_y
        set master [$inst getMaster]
        set suffix side
        for {set index 1} {[$block findInst "${name}_$suffix"] ne "NULL" ||
                [$block findNet "[$net getName]_$suffix"] ne "NULL"} {incr index} {
            set suffix side$index
        }
        set copy [odb::dbInst_create $block $master "${name}_$suffix"]
        set copy_net [odb::dbNet_create $block "[$net getName]_$suffix"]
        $copy_net setSigType CLOCK
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && $rule ne ""} {
            $copy_net setNonDefaultRule $rule
        }
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        [$copy findITerm Y] connect $copy_net
        foreach term $across {
            $term disconnect
            $term connect $copy_net
        }
        $copy setLocation [expr {$new_x - [$master getWidth] / 2}] [expr {$new_y - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        puts [format "clock side: %s copied at (%.1f, %.1f) um for %d of its sinks across a macro" \
            $name [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] [llength $across]]
        incr side_splits
    }
    puts "clock side: $side_splits buffers copied"
    return $side_splits
}
