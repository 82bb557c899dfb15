set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

# macro roles by instance name
set roles {
    bin      u_node_store.u_bin_table.*
    node0    u_node_store.u_node_bank0.*
    node1    u_node_store.u_node_bank1.*
    node2    u_node_store.u_node_bank2.*
    node3    u_node_store.u_node_bank3.*
    receive0 u_node_store.u_receive_bank0.*
    receive1 u_node_store.u_receive_bank1.*
    payload  u_wildcard.u_payloads.*
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach {role pattern} $roles {
    set found [lmap inst $macros {
        expr {[string match $pattern [$inst getName]] ? $inst : [continue]}
    }]
    if {[llength $found] != 1} {
        error "floorplan: $role ($pattern) matches [llength $found] macros"
    }
    set macro($role) [lindex $found 0]
}
if {[llength $macros] != [llength $roles] / 2} {
    error "floorplan: [llength $macros] macros for [expr {[llength $roles] / 2}] roles"
}

proc width_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc height_of {inst} {
    set master [$inst getMaster]
    return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Column widths. The western column stands at the west core edge and the
# east column at the east edge, so that no logic lies behind a column. Over a
# macro only M6 runs horizontally, and every net between logic behind a
# column and the channel that the column's pins face has to cross it there or
# go around it. With a host region of 0.22 of the free width west of the
# western column, about 1,000 nets of the update engine crossed that column,
# and global routing led some of them 600 um round it (route-21). The rest of
# the free width goes to channel A (host logic, update engine and descent)
# and channel B (key compare, arbiter and match-out), in the shares of the
# first floorplan.
set column [width_of $macro(node0)]
set free [expr {$core_width - 4 * $column}]
set site 0.054
set channel_a [expr {$site * round(0.52 * $free / $site)}]
set channel_b [expr {$free - $channel_a}]
foreach {name gap} [list "channel A" $channel_a "channel B" $channel_b] {
    if {$gap < 14.0} {
        error "floorplan: $name is $gap um wide, under the 14 um that keeps its rows tapped"
    }
}

# Stacked macros stand a small gap apart. Abutted, the lowest M4 pin of the
# upper macro (rd_out[0]) lay 0.048 um from the obstruction of the macro below,
# under M4's spacing, and detailed routing left a marker at each of the three
# abutments (route-8). The gap is too narrow for a row (MACRO_ROWS_HALO_Y).
set stack_gap 0.144

# bin table and banks 0 and 2 at the west core edge, mirrored with pins east
# into channel A
set x $core_west
set y $core_south
foreach role {node2 node0 bin} {
    place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation MY
    set y [expr {$y + [height_of $macro($role)] + $stack_gap}]
}

# banks 1 and 3 with pins west into channel A
set x [expr {$x + $column + $channel_a}]
set y $core_south
foreach role {node3 node1} {
    place_macro -macro_name [$macro($role) getName] -location [list $x $y] -orientation R0
    set y [expr {$y + [height_of $macro($role)] + $stack_gap}]
}

# receive bank 0 abutting bank 1, pins east into channel B
set x [expr {$x + $column}]
place_macro -macro_name [$macro(receive0) getName] -location [list $x $core_south] -orientation MY

# payload at the east core edge, pins west towards the arbiter
# Its own grid reaches the M8 mesh only where straps of both rails cross its
# 6 um height, which holds at the south edge of the core. Stood on receive
# bank 1 at y = 86.3 um, between the straps, it had no supply (route-22).
set core_east [expr {$core_west + $core_width}]
set x [expr {$core_east - [width_of $macro(payload)]}]
place_macro -macro_name [$macro(payload) getName] -location [list $x $core_south] -orientation R0

# receive bank 1 on the payload, flush east, pins west into channel B
set x [expr {$core_east - [width_of $macro(receive1)]}]
set y [expr {$core_south + [height_of $macro(payload)] + $stack_gap}]
place_macro -macro_name [$macro(receive1) getName] -location [list $x $y] -orientation R0

foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
