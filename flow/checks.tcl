source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

# Every pattern of an object query must match something. An SDC command given
# an empty list would otherwise apply to every path or be dropped unseen.
foreach query {get_ports get_cells get_pins get_nets get_clocks get_lib_cells get_libs} {
    rename ::$query ::checks_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [checks_QUERY {*}$args]
        if {"-quiet" in $args || "-of_objects" in $args || "-filter" in $args || ![llength $args]} {
            return $found
        }
        foreach pattern [lindex $args end] {
            if {![llength [checks_QUERY {*}[lrange $args 0 end-1] $pattern]]} {
                fail "QUERY $pattern matches nothing in [info script]"
            }
        }
        return $found
    }]
}

foreach mode {func shift} {
    puts "reading constraints/$mode.sdc"
    if {[catch {source constraints/$mode.sdc} message]} {
        fail "constraints/$mode.sdc: $message"
    }

    # Case analysis on scan_en stops the clock gates in OpenSTA, so endpoints
    # are judged in the functional mode, the one the flow times. OpenSTA also
    # lists endpoints that only a set_max_delay times, so a path search clears
    # those first.
    if {$mode eq "func"} {
        foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
            set names [lrange $error 1 end]
            if {[string match "*unconstrained endpoints*" [lindex $error 0]]} {
                set pins [lmap name $names {
                    expr {[string first / $name] >= 0 ? [checks_get_pins $name] : [checks_get_ports $name]}
                }]
                set timed {}
                foreach path [find_timing_paths -to $pins -group_path_count [llength $pins] -endpoint_path_count 1] {
                    dict set timed [get_full_name [get_property $path endpoint]] 1
                }
                set names [lmap name $names {expr {[dict exists $timed $name] ? [continue] : $name}}]
                if {![llength $names]} continue
            }
            fail "func: [lindex $error 0] [llength $names]: [lrange $names 0 9]"
        }
    }
}

# macros
set macros [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set core [$block getCoreArea]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    set grid [expr {round(0.001 * $dbu)}]
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax]
            && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}

source $::env(FLOW)/layer_rc.tcl
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "ci-flow checks: [llength $failures] failed"
    exit 1
}
puts "ci-flow checks: all passed"
