source [file join $::env(FLOW) padding.tcl]

# The trunk is routed on M6 and M7, so the tree is built and timed with M6
# wire instead of the platform's blend of layers.
set_wire_rc -clock -layer M6

# sram clock pins
# The tree builder puts the SRAMs on a macro tree of their own, which it does
# not balance against the flops. Their clock pins leave the net for the build
# and join the nearest leaf net of the same clock afterwards (clock.tcl).
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "clock: [$inst getName]/clk is not connected"
    }
    lappend ::sram_clocks [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock: [llength $::sram_clocks] SRAM clock pins held out of the tree"

# clock root buffers
# Each clock port drives one buffer placed at its pin, and the tree is built
# from that buffer's output. Driven straight from the port, the net to the
# tree's first buffers carried 17 fF, 136 ps of transition and about 60 ps of
# delay behind the port's driving cell (cts-l).
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set core [$block getCoreArea]
foreach clock [all_clocks] {
    set port_name [get_full_name [lindex [get_property $clock sources] 0]]
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    set root_net [odb::dbNet_create $block "${port_name}_root"]
    $root_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $root_net
    }
    set buffer [odb::dbInst_create $block $root_master "${port_name}_root_buffer"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $root_net
    $port_net setSigType CLOCK

    set pin [$port getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$root_master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$root_master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$root_master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$root_master getHeight])}]

    # a pin behind a macro column gets its buffer 1 um past the column, where
    # the rows begin
    set halo [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x + [$root_master getWidth] > [$box xMin] - $halo && $x < [$box xMax] + $halo
            && $y + [$root_master getHeight] > [$box yMin] && $y < [$box yMax]} {
            if {$x < ([$box xMin] + [$box xMax]) / 2} {
                set x [expr {[$box xMax] + $halo}]
            } else {
                set x [expr {[$box xMin] - $halo - [$root_master getWidth]}]
            }
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s drives %s at (%.2f, %.2f) um" $port_name [$buffer getName] \
        [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
}
