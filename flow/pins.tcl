set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# ports of one bus in bit order, scalar ports as they are named
proc ports_in_order {patterns} {
    set block [ord::get_db_block]
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name]} continue
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list [expr {[info exists index] ? $index : 0}] $name]
            unset -nocomplain index
        }
        if {![llength $bits]} {
            error "pins: no port matches $pattern"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend names [lindex $bit 1]
        }
    }
    return $names
}

# Spread the ports evenly from start to end (um) along one edge, alternating
# between two layers. Each position is snapped to the track grid of its layer.
proc place_along {names edge start end layers} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $names]
    set step [expr {($end - $start) / max(1, $count - 1)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [[ord::get_db_tech] findLayer $layer]
        set tracks [$block findTrackGrid $grid]
        if {$edge eq "west"} {
            lassign [$tracks getGridPatternY 0] origin lines pitch
        } else {
            lassign [$tracks getGridPatternX 0] origin lines pitch
        }
        set along [expr {$start + $index * $step}]
        set along [expr {($origin + round(($along * $dbu - $origin) / $pitch) * $pitch) / double($dbu)}]
        switch $edge {
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            west { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
        }
        set width [expr {[$grid getWidth] / double($dbu)}]
        set size [list $width [expr {4 * $width}]]
        if {$edge eq "west"} {
            set size [lreverse $size]
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set centre [expr {($core_west + $core_east) / 2}]
set middle [expr {($core_south + $core_north) / 2}]

# north edge, header-in west of centre and match-out east of it
set header [ports_in_order {hdr_valid hdr_ready hdr_data*}]
set match [ports_in_order {match_valid match_ready match_data*}]
set header_start [expr {$core_west + 0.20 * ($core_east - $core_west)}]
place_along $header north $header_start [expr {$centre - 3.0}] {M5 M7}
place_along {core_clk core_rst_n} north $centre [expr {$centre + 1.0}] {M7 M5}
place_along $match north [expr {$centre + 4.0}] [expr {$core_east - 4.0}] {M5 M7}

# west edge, host commands south to north with the host clock at the middle
set commands [ports_in_order {host_cmd_valid host_cmd_ready host_cmd_data*}]
set half [expr {[llength $commands] / 2}]
place_along [lrange $commands 0 [expr {$half - 1}]] west \
    [expr {$core_south + 4.0}] [expr {$middle - 2.0}] {M4 M6}
place_along {host_clk host_rst_n} west $middle [expr {$middle + 1.0}] {M6 M4}
place_along [lrange $commands $half end] west \
    [expr {$middle + 2.0}] [expr {$core_north - 4.0}] {M4 M6}

# south edge, scan_en and then each chain's input and output from west to
# east, roughly below the stripe that the chain covers
set scan [list scan_en]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along $scan south [expr {$core_west + 4.0}] [expr {$core_east - 4.0}] {M5 M7}
