set block [ord::get_db_block]

# The host domain holds about a sixteenth of the flops, so it gets one chain
# and the core seven, which keeps the longest chain short. Chain 0 is the host
# chain in the west, the core chains follow from west to east.
set chains_of {host_clk {0} core_clk {1 2 3 4 5 6 7}}
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Walk from a clock pin back through clock gates and repeaters to its port.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# The clock gate that a clock pin hangs from, through repeaters, or the
# clock port where no gate lies between them.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        } elseif {[is_repeater $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    error "scan: no clock gate or port behind [[$iterm getInst] getName]"
}

# The register that drives a net through repeaters only, or NULL.
proc register_behind {net} {
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : "NULL"}]
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

# The registers whose D a net reaches through repeaters only.
proc registers_ahead {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin eq "D"} {
            lappend found $inst
        } elseif {[is_repeater $inst]} {
            lappend found {*}[registers_ahead [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $chains_of $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict set domain $inst $clock
    lappend flops $inst
}

# A first synchronizer stage is a flop fed straight from a flop of the other
# domain. Its second stage follows it in the chain, so that the first stage
# never drives anything outside its synchronizer, in shift or otherwise.
set follower {}
set second_stage {}
foreach inst $flops {
    set source [register_behind [[$inst findITerm D] getNet]]
    if {$source eq "NULL" || [dict get $domain $source] eq [dict get $domain $inst]} continue
    set next [registers_ahead [[$inst findITerm QN] getNet]]
    if {[llength $next] != 1} {
        error "scan: synchronizer stage [$inst getName] feeds [llength $next] registers"
    }
    dict set follower $inst [lindex $next 0]
    dict set second_stage [lindex $next 0] 1
}

# chain units, a synchronizer pair counting as one
dict for {clock chains} $chains_of {
    set units($clock) {}
}
foreach inst $flops {
    if {[dict exists $second_stage $inst]} continue
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
        lappend unit [dict get $follower $inst]
    }
    lappend units([dict get $domain $inst]) [list {*}[centre_of $inst] $unit]
}

# Each domain is cut into vertical stripes of equal count, one a chain.
# Within its stripe a chain takes the flops of one clock gate after another,
# since a shift path between two gated subtrees sees their difference in
# insertion delay: with chains stitched by location alone, a third of the
# links joined flops of different gates, and most of the tree's hold buffers
# sat on scan inputs (route-5). The flops of each gate snake through narrow
# columns, north in one and south in the next, and an even number of columns
# brings both ends of each run back to the south edge near the scan pins.
set stitched 0
dict for {clock chains} $chains_of {
    set stripes [llength $chains]
    set total 0
    foreach unit $units($clock) {
        incr total [llength [lindex $unit 2]]
    }
    set before 0
    foreach unit [lsort -integer -index 0 $units($clock)] {
        lappend stripe_of([expr {$before * $stripes / $total}]) $unit
        incr before [llength [lindex $unit 2]]
    }
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        # groups of the stripe by clock gate, west to east by their mean x
        set groups [dict create]
        foreach unit $stripe_of($stripe) {
            set gate [clock_gate_of [[lindex $unit 2 0] findITerm CLK]]
            dict lappend groups $gate $unit
        }
        set runs {}
        dict for {gate members} $groups {
            set mean_x [expr {[tcl::mathop::+ 0 {*}[lmap unit $members {lindex $unit 0}]] / [llength $members]}]
            lappend runs [list $mean_x $gate $members]
        }
        set order {}
        foreach run [lsort -integer -index 0 $runs] {
            set members [lindex $run 2]
            set columns [expr {2 * max(1, round([llength $members] / 400.0))}]
            for {set column 0} {$column < $columns} {incr column} {
                set first [expr {$column * [llength $members] / $columns}]
                set last [expr {($column + 1) * [llength $members] / $columns - 1}]
                set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
                lappend order {*}[lsort -integer $direction -index 1 [lrange $members $first $last]]
            }
        }
        set chain [lindex $chains $stripe]

        # The port drives a buffer of its own, as every other input does, so
        # the chain's first flop meets no port directly. Port buffering ran
        # before the chains existed, while scan_in had no load.
        set port [$block findBTerm "scan_in\[$chain\]"]
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$chain"]
        [$buffer findITerm A] connect [$port getNet]
        set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
        [$buffer findITerm Y] connect $net
        set pin_box [$port getBBox]
        $buffer setLocation [expr {max([$pin_box xMin], [$core xMin])}] [expr {max([$pin_box yMin], [$core yMin])}]
        $buffer setPlacementStatus PLACED
        foreach unit $order {
            foreach inst [lindex $unit 2] {
                [$inst findITerm SI] connect $net
                set net [[$inst findITerm QN] getNet]
                incr stitched
            }
        }

        # scan_out is tied low in the RTL, so the tie or its port buffer is
        # moved over to the last flop of the chain
        set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set driver [driver_of $out_net]
        if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
            set port_buffer [$driver getInst]
            set input [$port_buffer findITerm A]
            set tie_net [$input getNet]
            $input disconnect
            $input connect $net
        } else {
            set tie_net $out_net
            [$block findBTerm "scan_out\[$chain\]"] disconnect
            [$block findBTerm "scan_out\[$chain\]"] connect $net
        }
        set tie [driver_of $tie_net]
        if {$tie ne "NULL" && [llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
            odb::dbInst_destroy [$tie getInst]
            odb::dbNet_destroy $tie_net
        }
        puts [format "scan chain %d: %s, %d flops under %d clock gates or roots" $chain $clock \
            [tcl::mathop::+ 0 {*}[lmap unit $order {llength [lindex $unit 2]}]] [llength $runs]]
    }
    array unset stripe_of
}
# supply pins of the port buffers
global_connect
puts "scan: $stitched flops stitched"
