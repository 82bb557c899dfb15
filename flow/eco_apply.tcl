read_db $::env(RESULTS_DIR)/5_route.odb
set block [ord::get_db_block]

proc wired_nets {block} {
    set count 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr count
        }
    }
    return $count
}

# threshold-voltage swaps of flow/eco.tcl
# The masters are swapped in the database alone, with no timer or router in
# the session, so that every net keeps its detailed wires.
set wired [wired_nets $block]
set file [open $::env(RESULTS_DIR)/5_4_swaps.txt]
set swaps 0
foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} continue
    # names keep their escaped brackets, so the line is not read as a list
    if {![regexp {^(\S+) (\S+)$} $line -> name master_name]} {
        error "eco: cannot read swap line '$line'"
    }
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $name to $master_name"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
        error "eco: $master_name does not keep the layout of $name"
    }
    $inst swapMaster $master
    incr swaps
}
close $file
if {[wired_nets $block] != $wired} {
    error "eco: [expr {$wired - [wired_nets $block]}] nets lost their wires"
}
puts "eco: $swaps cells swapped to a faster flavor, $wired nets keep their wires"

write_db $::env(RESULTS_DIR)/5_4_eco.odb
