# Clock arrival of the core_clk port registers
#
# Sign-off holds every register on a path from or to a core_clk port within
# 5% of the period of the mean clock arrival of those registers, at every
# corner. In route-18 the tree clocked the header capture registers of two
# lookup contexts, behind one leaf buffer and the gate clones under it, 64.5
# ps before the mean at SS, against 55.6 ps allowed. The buffers of their
# clock paths are swapped to the next slower threshold-voltage flavor, which
# keeps each cell's layout and every wire, until each port register is within
# the limit less a margin. A buffer is swapped only if every port register
# below it is early, so no register that is already in the window moves.
# Setup, which the later clocks can cost, is repaired after this by the swaps
# of flow/eco.tcl; hold, which they can cost too, is judged by sign-off.
#
# Sourced by flow/eco.tcl with the routed parasitics loaded and the global
# router open for incremental work.

# global, since a flow hook sources its files inside a procedure (route-19)
set ::port_skew_margin 8.0

proc port_skew_registers {} {
    set registers [dict create]
    set pins [concat \
        [get_fanout -from [get_ports {hdr_valid hdr_data[*] match_ready}] -endpoints_only -flat] \
        [get_fanin -to [get_ports {hdr_ready match_valid match_data[*]}] -startpoints_only -flat]]
    foreach pin $pins {
        foreach cell [get_cells -quiet -of_objects $pin] {
            set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
            if {$clock_pin ne ""} {
                # keyed by the database's name, which escapes brackets
                dict set registers [string map {[ \\[ ] \\]} [get_full_name $cell]] $clock_pin
            }
        }
    }
    return $registers
}

proc port_skew_arrival {clock_pin} {
    # in the timer's user units, ps
    return [get_property $clock_pin arrival_max_rise]
}

# arrival of each port register, their mean, and the early ones
proc port_skew_state {registers} {
    set arrivals [dict create]
    dict for {name clock_pin} $registers {
        dict set arrivals $name [port_skew_arrival $clock_pin]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $arrivals $mean]
}

proc port_skew_report {label registers limit} {
    lassign [port_skew_state $registers] arrivals mean
    set values [dict values $arrivals]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set over 0
    foreach value $values {
        if {abs($value - $mean) > $limit} {
            incr over
        }
    }
    puts [format "port skew: %s, %d registers, mean %.1f ps, earliest %.1f, latest %.1f, %d over %.1f ps" \
        $label [llength $values] $mean $low $high $over $limit]
}

# the driver instance of the clock pin's net, or "" at a port
proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
            return $iterm
        }
    }
    return ""
}

# registers clocked below a clock buffer or gate
proc clock_sinks {inst} {
    set sinks {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set child [$load getInst]
            set master [[$child getMaster] getName]
            if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
                lappend sinks {*}[clock_sinks $child]
            } else {
                lappend sinks [$child getName]
            }
        }
    }
    return $sinks
}

proc slower_flavor {master_name} {
    if {[regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} slower]} {
        return $slower
    }
    if {[regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_R} slower]} {
        return $slower
    }
    return ""
}

proc repair_port_skew {} {
    set block [ord::get_db_block]
    set period [get_property [get_clocks core_clk] period]
    set limit [expr {0.05 * $period}]
    set target [expr {$limit - $::port_skew_margin}]
    set registers [port_skew_registers]
    port_skew_report "as routed" $registers $limit
    set swapped 0
    for {set round 1} {$round <= 6} {incr round} {
        lassign [port_skew_state $registers] arrivals mean
        set early [dict create]
        dict for {name arrival} $arrivals {
            if {$arrival < $mean - $target} {
                dict set early $name 1
            }
        }
        if {[dict size $early] == 0} {
            break
        }
        # per early register, the highest buffer of its clock path whose port
        # registers are all early and which has a slower flavor of its width
        set chosen [dict create]
        dict for {name _} $early {
            set inst [$block findInst $name]
            set iterm [$inst findITerm CLK]
            set best ""
            while {[set driver [clock_driver $iterm]] ne ""} {
                set master [$driver getMaster]
                set ok 1
                foreach sink [clock_sinks $driver] {
                    if {[dict exists $arrivals $sink] && ![dict exists $early $sink]} {
                        set ok 0
                        break
                    }
                }
                if {!$ok} break
                set slower [slower_flavor [$master getName]]
                if {$slower ne ""} {
                    set slower_master [[ord::get_db] findMaster $slower]
                    if {$slower_master ne "NULL" && [$slower_master getWidth] == [$master getWidth]} {
                        set best $driver
                    }
                }
                set iterm [clock_input $driver]
                if {$iterm eq ""} break
            }
            if {$best ne ""} {
                dict set chosen [$best getName] $best
            }
        }
        if {[dict size $chosen] == 0} {
            break
        }
        dict for {name inst} $chosen {
            set slower [slower_flavor [[$inst getMaster] getName]]
            puts "port skew: round $round, $name to $slower"
            replace_cell [get_cells [$inst getName]] $slower
            incr swapped
        }
        port_skew_report "after round $round" $registers $limit
    }
    puts "port skew: $swapped clock cells swapped to a slower flavor"
}
