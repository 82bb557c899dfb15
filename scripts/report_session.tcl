set_thread_count 2
set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

proc require_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

# The summary of an earlier run is removed first, so that a check that stops
# on an error leaves no verdict behind.
proc open_check {name {timing 0}} {
    set ::check_name $name
    # The timing checks move to the project root, so both paths are made absolute.
    set database [file normalize [require_env ODB]]
    set out [file normalize [require_env OUTDIR]]
    set ::env(ODB) $database
    set ::env(OUTDIR) $out
    file mkdir $out
    file delete [file join $out $name.txt]
    if {![file isfile $database]} {
        error "no database at $database"
    }
    if {$timing} {
        read_slow_libraries
    }
    read_db $database
    set ::block [ord::get_db_block]
    set ::dbu [expr {double([$::block getDbUnitsPerMicron])}]
    puts "database $database"
}

proc read_slow_libraries {} {
    set lib_dir [file join $::platform_dir lib NLDM]
    source [file join $::platform_dir liberty_suppressions.tcl]
    foreach vt {L R SL} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]]
            if {[llength $found] != 1} {
                error "expected one SS library for $group ${vt}VT, found [llength $found]"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach sram {fakeram_256x64 fakeram_256x128 fakeram7_64x28} {
        read_liberty [file join $lib_dir $sram.lib]
    }
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

proc um2 {value} {
    return [expr {$value / ($::dbu * $::dbu)}]
}

proc is_physical_only {master} {
    return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc is_clock_gate {master} {
    return [string match ICG* [$master getName]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

# The nets of a clock from its port down through repeaters and clock gates,
# each with the pins that it drives: {name {net {flops macros gates others}}}.
proc clock_tree {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $port"
    }
    set tree {}
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $tree [$net getName]]} {
            error "clock net [$net getName] is reached twice"
        }
        set sinks [dict create flops {} macros {} gates {} others {}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
            if {[$master isBlock]} {
                set kind macros
            } elseif {[is_clock_gate $master] && $clock_pin} {
                set kind gates
            } elseif {[is_repeater $master]} {
                set kind ""
            } elseif {$clock_pin} {
                set kind flops
            } else {
                set kind others
            }
            if {$kind ne ""} {
                dict lappend sinks $kind $iterm
            }
            if {$kind in {"" gates}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
        dict set tree [$net getName] [list $net $sinks]
    }
    return $tree
}

proc has_tree {port} {
    set root [dict get [clock_tree $port] [[[$::block findBTerm $port] getNet] getName]]
    set sinks [lindex $root 1]
    return [expr {![llength [dict get $sinks flops]] && ![llength [dict get $sinks macros]]}]
}

# {routed unrouted}: nets of two or more pins with and without a detailed route
proc detail_route_counts {} {
    set routed 0
    set unrouted 0
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] ne "NULL"} {
            incr routed
        } else {
            incr unrouted
        }
    }
    return [list $routed $unrouted]
}

# Mode func at SS, with propagated clocks once the tree is built. The
# parasitics are the best that the database allows, and the returned words say
# which were used.
proc load_timing {} {
    set spef ""
    if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
        set spef [file normalize $::env(SPEF)]
    }
    cd $::project_root
    # grade.tcl takes the corner from SIGNOFF_ROLE before the libraries, so a
    # role left in the environment must not decide it here.
    unset -nocomplain ::env(SIGNOFF_ROLE)
    set tree [expr {[has_tree core_clk] && [has_tree host_clk]}]
    if {$tree} {
        set ::clock_tree_built 1
    }
    read_sdc constraints/func.sdc
    if {![llength [get_libs -quiet *_SS_*]]} {
        error "no SS library is loaded"
    }
    if {$tree} {
        set_propagated_clock [all_clocks]
    }
    source [file join $::platform_dir setRC.tcl]

    lassign [detail_route_counts] routed unrouted
    if {$spef ne ""} {
        read_spef $spef
        set parasitics "read from $spef"
    } elseif {$routed} {
        # Extraction leaves a net without a route unloaded, which would make the
        # figures look better than they are.
        if {$unrouted} {
            error "$unrouted nets have no detailed route while $routed have one"
        }
        # the platform's via resistances (flow/extract.tcl)
        source flow/extract.tcl
        extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
        set spef [file join $::env(OUTDIR) $::check_name.spef]
        write_spef $spef
        read_spef $spef
        set parasitics "extracted from the routing"
    } elseif {[grt::have_routes]} {
        estimate_parasitics -global_routing
        set parasitics "estimated from global routes"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
    set clocks [expr {$tree ? "propagated clocks" : "ideal clocks, no tree"}]
    puts "timing: func, SS, $clocks, parasitics $parasitics"
    return [list $tree $parasitics]
}

proc summary {value target ok} {
    set line "$::check_name $value $target [expr {$ok ? "PASS" : "FAIL"}]"
    puts $line
    set file [open [file join $::env(OUTDIR) $::check_name.txt] w]
    puts $file $line
    close $file
    exit [expr {$ok ? 0 : 1}]
}
