# Splitting of long clock nets
#
# repair_design touches only signal nets, so a clock net whose loads the tree
# builder spread far keeps the transition that the tree gave it. Each such net
# is split: its loads fall into two groups by location, and the group farther
# from the driver gets a buffer of the driver's cell at its centre, on a net
# of its own. flow/eco_clock.tcl splits the nets that are still over on the
# routed block.
#
# On the built tree, flow/clock.tcl instead gives both groups of such a net a
# buffer, so that the driver sees two short branches and every load of the
# net keeps the same number of buffers above it.

# clock nets with a pin over the limit, from the violator report
proc clock_nets_over {block} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [lsearch -exact $nets $net] < 0} {
            lappend nets $net
        }
    }
    return $nets
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    set n [llength $points]
    return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# location of an instance terminal in um
proc term_point {iterm} {
    set box [[$iterm getInst] getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# two groups of loads by location (two-means from the two loads farthest apart)
proc split_loads {loads} {
    set points [lmap load $loads {term_point $load}]
    set best -1
    foreach i [lsearch -all $loads *] {
        foreach j [lsearch -all $loads *] {
            set d [distance [lindex $points $i] [lindex $points $j]]
            if {$d > $best} {
                set best $d
                set centres [list [lindex $points $i] [lindex $points $j]]
            }
        }
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups {{} {}}
        set group_points {{} {}}
        foreach load $loads point $points {
            set side [expr {[distance $point [lindex $centres 0]] <= [distance $point [lindex $centres 1]] ? 0 : 1}]
            lset groups $side [concat [lindex $groups $side] [list $load]]
            lset group_points $side [concat [lindex $group_points $side] [list $point]]
        }
        if {[llength [lindex $groups 0]] == 0 || [llength [lindex $groups 1]] == 0} {
            break
        }
        set centres [list [centre [lindex $group_points 0]] [centre [lindex $group_points 1]]]
    }
    return [list $groups $centres]
}

# worst transition (ps) at the input pins of a net
proc net_worst_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin ne ""} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# clock nets with an input pin whose transition exceeds limit (ps)
proc clock_nets_slower_than {block limit} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [net_worst_slew $net] > $limit} {
            lappend nets $net
        }
    }
    return $nets
}

# splits each given clock net, by default every one over the limit of the
# violator report, and returns the names of the nets that lost loads
proc split_clock_nets {block label {clock_nets ""}} {
    if {$clock_nets eq ""} {
        set clock_nets [clock_nets_over $block]
    }
    puts "$label: [llength $clock_nets] clock nets with a pin over the limit"
    set split_index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_split_*]]
    foreach net $clock_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 2} {
            error "$label: [$net getName] has no driver or fewer than two loads"
        }
        lassign [split_loads $loads] groups centres
        set from [term_point $driver]
        set far [expr {[distance [lindex $centres 1] $from] > [distance [lindex $centres 0] $from] ? 1 : 0}]
        set group [lindex $groups $far]
        set at [lindex $centres $far]
        set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
        set cell [[[$driver getInst] getMaster] getName]
        puts "$label: [$net getName], [llength $loads] loads; $cell clock_split_$split_index at\
              [format {(%.1f, %.1f)} {*}$at] takes [llength $group] of them"
        set rule [$net getNonDefaultRule]
        insert_buffer -net [get_nets [$net getName]] -load_pins $pins -buffer_cell $cell \
            -location $at -buffer_name clock_split_$split_index -net_name clock_split_net_$split_index
        foreach new_net [$block getNets] {
            if {[string match clock_split_net_${split_index}* [$new_net getName]]} {
                $new_net setSigType CLOCK
                if {$rule ne "NULL" && [$new_net getNonDefaultRule] eq "NULL"} {
                    $new_net setNonDefaultRule $rule
                }
            }
        }
        incr split_index
    }
    return [lmap net $clock_nets {$net getName}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "[$net getName] has no driver"
}

# gives each of the two groups of loads of each net its own buffer at the
# group's centre, of the driver's cell where that is a buffer, and returns the
# number of nets split
proc buffer_clock_groups {block label clock_nets} {
    set split_index [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clock_split_*]]
    foreach net $clock_nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 2} {
            error "$label: [$net getName] has no driver or fewer than two loads"
        }
        lassign [split_loads $loads] groups centres
        set cell [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $cell]} {
            set cell BUFx12f_ASAP7_75t_L
        }
        set rule [$net getNonDefaultRule]
        set net_name [$net getName]
        foreach group $groups at $centres {
            if {[llength $group] == 0} {
                continue
            }
            set pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
            puts "$label: $net_name, [llength $loads] loads; $cell clock_split_$split_index at\
                  [format {(%.1f, %.1f)} {*}$at] takes [llength $group] of them"
            insert_buffer -net [get_nets $net_name] -load_pins $pins -buffer_cell $cell \
                -location $at -buffer_name clock_split_$split_index -net_name clock_split_net_$split_index
            foreach new_net [$block getNets] {
                if {[string match clock_split_net_${split_index}* [$new_net getName]]} {
                    $new_net setSigType CLOCK
                    if {$rule ne "NULL" && [$new_net getNonDefaultRule] eq "NULL"} {
                        $new_net setNonDefaultRule $rule
                    }
                }
            }
            incr split_index
        }
    }
    return [llength $clock_nets]
}
