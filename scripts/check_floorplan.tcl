set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $placed_db
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc check {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# outline
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                 [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
# The south and west margins are exact, so that the SRAM pins fall on M4
# tracks. The floorplan rounds the core to whole rows and sites, which may
# leave up to one row more on the north and east.
set margin [expr {round($::env(CORE_MARGIN) * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
check [expr {[lindex $margins 0] == $margin && [lindex $margins 1] == $margin
             && [lindex $margins 2] - $margin <= $row && [lindex $margins 3] - $margin <= $row
             && [lindex $margins 2] >= $margin && [lindex $margins 3] >= $margin}] \
    "core $::env(CORE_MARGIN) um inside the die ([lmap value $margins {um $value}])"
set aspect [expr {$core_width / $core_height}]
check [expr {abs($aspect - 1.4) <= 0.02}] [format "core is %.2f x %.2f um, %.3f:1 (1.4:1)" $core_width $core_height $aspect]

# utilization at synthesis and after placement
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $::env(RESULTS_DIR)/1_synth.odb
proc cell_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {$area / ($::dbu * $::dbu)}]
}
set core_area [expr {$core_width * $core_height}]
set synth_share [expr {100 * [cell_area [[$synth_db getChip] getBlock]] / $core_area}]
set placed_share [expr {100 * [cell_area $block] / $core_area}]
# The starting utilization of 52% set the outline at RTL freeze. Since then
# the core is held to the frozen outline, and a later RTL fills it further.
check [expr {abs($core_width - 214.650) < 0.001 && abs($core_height - 153.090) < 0.001}] \
    [format "core %.3f x %.3f um, the frozen outline (214.650 x 153.090 um)" $core_width $core_height]
puts [format "note  utilization at synthesis %.1f%% (52%% at RTL freeze)" $synth_share]
check [expr {$placed_share <= 70}] [format "utilization after placement %.1f%% (at most 70%%)" $placed_share]

# macro roles, columns and orientation
set layout {
    bin      u_node_store.u_bin_table.*     MY east
    node0    u_node_store.u_node_bank0.*    MY east
    node2    u_node_store.u_node_bank2.*    MY east
    node1    u_node_store.u_node_bank1.*    R0 west
    node3    u_node_store.u_node_bank3.*    R0 west
    receive0 u_node_store.u_receive_bank0.* MY east
    receive1 u_node_store.u_receive_bank1.* R0 west
    payload  u_wildcard.u_payloads.*        R0 west
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check [expr {[llength $macros] == 8}] "[llength $macros] macros (8)"
foreach {role pattern orient side} $layout {
    set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    if {[llength $found] != 1} {
        check 0 "$role ($pattern) matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    set box($role) [$inst getBBox]
    check [expr {[$inst getOrient] eq $orient}] "$role is [$inst getOrient] ($orient)"
    set centre [expr {([$box($role) xMin] + [$box($role) xMax]) / 2}]
    set facing {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        lappend facing [expr {[$pin xMin] > $centre ? "east" : "west"}]
    }
    check [expr {[lsort -unique $facing] eq $side}] "$role pins face [lsort -unique $facing] ($side)"
}

proc west {role} { um [$::box($role) xMin] }
proc east {role} { um [$::box($role) xMax] }
proc south {role} { um [$::box($role) yMin] }
proc north {role} { um [$::box($role) yMax] }
set core_south [um [$core yMin]]

# stacked macros abut or stand less than a row apart
set row_height 0.270
proc stacked {upper lower} {
    set gap [expr {[south $upper] - [north $lower]}]
    return [expr {$gap >= 0 && $gap < $::row_height}]
}
if {[array size box] == 8} {
    foreach role {node2 node3 receive0 payload} {
        check [expr {[south $role] == $core_south}] "$role flush with the south core edge"
    }
    check [expr {[stacked node0 node2] && [stacked bin node0]}] "bin table over bank 0 over bank 2"
    check [expr {[west bin] == [west node0] && [west node0] == [west node2]}] "bin table and banks 0 and 2 in one column"
    check [expr {[stacked node1 node3] && [west node1] == [west node3]}] "bank 1 over bank 3 in one column"
    check [expr {[west receive0] == [east node1]}] "receive bank 0 abuts banks 1 and 3"
    check [expr {[west node2] == [um [$core xMin]]}] "western column flush with the west core edge"
    set core_east [um [$core xMax]]
    check [expr {[east receive1] == $core_east && [east payload] == $core_east}] \
        "receive bank 1 and the payload flush with the east core edge"
    check [expr {[stacked receive1 payload]}] "receive bank 1 over the payload"
    set channel_a [expr {[west node1] - [east node0]}]
    set channel_b [expr {[west receive1] - [east receive0]}]
    check [expr {$channel_a >= 14}] [format "channel A %.2f um between the columns" $channel_a]
    check [expr {$channel_b >= 14}] [format "channel B %.2f um between the receive banks" $channel_b]
}

# Keep-outs. Macros abut or leave 14 um between each other and to the west,
# east and south core edges, or stand less than a row apart, where no row
# fits. Rows above the columns run the full width, so the north edge has no
# such limit, and a macro stacked on another is judged by the one below.
set gaps {}
foreach inst $macros {
    set a [$inst getBBox]
    set south [expr {[$a yMin] - [$core yMin]}]
    foreach other $macros {
        set b [$other getBBox]
        if {$other ne $inst && [$b xMin] < [$a xMax] && [$a xMin] < [$b xMax]
            && [$a yMin] - [$b yMax] >= 0 && [$a yMin] - [$b yMax] < $row_height * $dbu} {
            set south 0
        }
    }
    foreach edge [list [expr {[$a xMin] - [$core xMin]}] [expr {[$core xMax] - [$a xMax]}] $south] {
        if {$edge > 0 && $edge < 14 * $dbu} {
            lappend gaps "[$inst getName] [format %.2f [um $edge]] um from the core edge"
        }
    }
    foreach other $macros {
        if {[$other getName] <= [$inst getName]} continue
        set b [$other getBBox]
        set dx [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]
        set dy [expr {max([$a yMin], [$b yMin]) - min([$a yMax], [$b yMax])}]
        set narrow [expr {$row_height * $dbu}]
        if {$dy < 0 && $dx >= $narrow && $dx < 14 * $dbu || $dx < 0 && $dy >= $narrow && $dy < 14 * $dbu} {
            lappend gaps "[$inst getName] and [$other getName] [format %.2f [um [expr {max($dx, $dy)}]]] um apart"
        }
    }
}
check [expr {![llength $gaps]}] "macros abut or stand 14 um apart [join $gaps {; }]"
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set a [$inst getBBox]
    foreach macro $macros {
        set b [$macro getBBox]
        if {[$a xMax] > [$b xMin] - $halo && [$a xMin] < [$b xMax] + $halo
            && [$a yMax] > [$b yMin] - $halo && [$a yMin] < [$b yMax] + $halo} {
            incr crowded
        }
    }
}
check [expr {!$crowded}] "$crowded cells inside a macro halo of $::env(MACRO_ROWS_HALO_X) um"

# pins: side, layers and bit order
proc pins_of {pattern} {
    set found {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                lappend found [list $index $name [$shape getTechLayer] $shape]
            }
        }
    }
    return [lsort -integer -index 0 $found]
}
set sides {
    north {hdr_* match_* core_clk core_rst_n} {M5 M7}
    west  {host_* } {M4 M6}
    south {scan_*} {M5 M7}
}
foreach {side patterns layers} $sides {
    set wrong {}
    foreach pattern $patterns {
        foreach pin [pins_of $pattern] {
            lassign $pin index name layer shape
            set on [dict get [list north [expr {[$shape yMax] == [$die yMax]}] \
                                 south [expr {[$shape yMin] == [$die yMin]}] \
                                 west [expr {[$shape xMin] == [$die xMin]}]] $side]
            if {!$on || [$layer getName] ni $layers} {
                lappend wrong $name
            }
        }
    }
    check [expr {![llength $wrong]}] "pins on the $side edge in [join $layers { and }] [lrange $wrong 0 4]"
}
set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]] ? [$bterm getName] : [continue]}
}]
check [expr {![llength $unplaced]}] "every signal port has a pin [lrange $unplaced 0 4]"

proc in_order {pattern axis} {
    set last -1
    foreach pin [pins_of $pattern] {
        set shape [lindex $pin 3]
        set at [expr {$axis eq "x" ? [$shape xMin] : [$shape yMin]}]
        if {$at <= $last} {
            return 0
        }
        set last $at
    }
    return 1
}
check [in_order hdr_data* x] "hdr_data in bit order west to east"
check [in_order match_data* x] "match_data in bit order west to east"
check [in_order host_cmd_data* y] "host_cmd_data in bit order south to north"
check [in_order scan_in* x] "scan_in in bit order west to east"
check [in_order scan_out* x] "scan_out in bit order west to east"
set header_east [tcl::mathfunc::max {*}[lmap pin [pins_of hdr_*] {[lindex $pin 3] xMax}]]
set match_west [tcl::mathfunc::min {*}[lmap pin [pins_of match_*] {[lindex $pin 3] xMin}]]
check [expr {$header_east < $match_west}] "header-in west of match-out"
set clock_x [[lindex [pins_of core_clk] 0 3] xMin]
set offset [expr {abs($clock_x - ([$die xMin] + [$die xMax]) / 2.0) / [$die dx]}]
check [expr {$offset <= 0.05}] [format "core_clk %.1f%% of the width from north centre" [expr {100 * $offset}]]

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_repeater {inst} {
    return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[is_repeater $cell]} {
            set net [[$cell findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}
# registers whose pin a net reaches through repeaters
proc loads_of {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set name [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $name eq $pin} {
            lappend found $inst
        } elseif {[is_repeater $inst] && $name eq "A"} {
            lappend found {*}[loads_of [[$inst findITerm Y] getNet] $pin]
        }
    }
    return $found
}
proc reaches_port {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [is_repeater $inst] && [reaches_port [[$inst findITerm Y] getNet] $name]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match DFFASRHQN* $master]} {
        lappend others [$inst getName]
    }
}
check [expr {![llength $others]}] "no register without scan apart from asynchronous-reset synchronizers [lrange $others 0 3]"

set domains {0 host_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 core_clk}
set chained {}
set lengths {}
dict for {chain clock} $domains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    set broken ""
    while {1} {
        set next [loads_of $net SI]
        if {[llength $next] != 1} {
            if {![reaches_port $net "scan_out\[$chain\]"]} {
                set broken "after [llength $members] flops it reaches [llength $next] scan inputs and no scan_out\[$chain\]"
            }
            break
        }
        set inst [lindex $next 0]
        if {[dict exists $chained $inst]} {
            set broken "it loops at [$inst getName]"
            break
        }
        dict set chained $inst $chain
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    check [expr {$broken eq ""}] "chain $chain runs from scan_in to scan_out $broken"
    set foreign [lmap inst $members {expr {[clock_port_of $inst] ne $clock ? [$inst getName] : [continue]}}]
    check [expr {![llength $foreign]}] "chain $chain holds only $clock flops ([llength $members]) [lrange $foreign 0 2]"
    dict lappend lengths $clock [llength $members]
    set members_of($chain) $members
}
check [expr {[dict size $chained] == [llength $scan_flops]}] "[dict size $chained] of [llength $scan_flops] scan flops on a chain"
dict for {clock counts} $lengths {
    set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
    check [expr {$spread <= 2}] "$clock chains balanced ($counts)"
}

# A first synchronizer stage, a flop fed from the other domain, must be
# followed in its chain by its own second stage and by nothing else.
set misplaced {}
foreach inst $scan_flops {
    set driver [driver_of [[$inst findITerm D] getNet]]
    while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_port_of [$driver getInst]] eq [clock_port_of $inst]} continue
    set qn [[$inst findITerm QN] getNet]
    set second [loads_of $qn D]
    if {[llength $second] != 1 || [loads_of $qn SI] ne $second} {
        lappend misplaced [$inst getName]
    }
}
check [expr {![llength $misplaced]}] "synchronizer first stages lead straight into their second stage [lrange $misplaced 0 2]"

# routing layers
check [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "signal routing up to $::env(MAX_ROUTING_LAYER) (M7)"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
check [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9]}] \
    "power mesh on M8 and M9 ([lsort [dict keys $supply_layers]])"
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                lappend high [$bterm getName]
            }
        }
    }
}
check [expr {![llength $high]}] "no signal pin above M7 [lrange $high 0 3]"

puts "check_floorplan: $failures failed"
if {$failures} {
    exit 1
}
