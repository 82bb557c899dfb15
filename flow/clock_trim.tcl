# The tree builder balances its subtrees with delay buffers, sized on its own
# wire model. On the global routes the branches that it padded are the late
# ones, and the latest clock pins sat behind up to five delay buffers in a
# row (clock-7). Each round removes the delay buffer nearest to the latest
# clock pin, and the resizer routes the joined net again, until the latest
# path holds no delay buffer.
set trim_rounds 40

proc clock_sink_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals [list $pin $arrival]
        }
    }
    return $arrivals
}

proc clock_input {inst} {
    foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] ne "CLK"} continue
        return $term
    }
    return ""
}

# the delay buffer nearest to a clock pin on its path from the root
proc delay_buffer_above {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match delaybuf_* [$inst getName]]} {
            return $inst
        }
        set input [clock_input $inst]
        if {$input eq ""} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

estimate_parasitics -global_routing
for {set round 1} {$round <= $trim_rounds} {incr round} {
    set latest [lindex [lsort -real -decreasing -index 1 [clock_sink_arrivals]] 0]
    lassign $latest pin arrival
    set pin_name [get_full_name $pin]
    set buffer [delay_buffer_above $pin]
    if {$buffer eq ""} {
        puts [format "clock trim: latest pin %s at %.1f ps has no delay buffer above it" $pin_name $arrival]
        break
    }
    puts [format "clock trim %d: latest pin %s at %.1f ps, %s removed" $round $pin_name $arrival [$buffer getName]]
    remove_buffers [get_cells [$buffer getName]]
}
