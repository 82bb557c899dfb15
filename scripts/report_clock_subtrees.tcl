# core_clk insertion delay, skew and transition for each subtree of the clock
# tree: the registers that no clock gate drives, each clock gate with its
# clones (the registers behind them), and the SRAM clock pins. Mode func at
# SS with the end-of-life derate, as scripts/report_insertion_delay.tcl
# reads it. A report for the records, with no bound of its own.
source [file join [file dirname [info script]] report_session.tcl]
open_check clock_subtrees 1
lassign [load_timing] tree parasitics
if {!$tree} {
    error "core_clk has no clock tree in this database"
}

# the subtree of each clock net: the gate above it, its clone number removed
set subtree_of [dict create [[[$::block findBTerm core_clk] getNet] getName] registers]
set subtrees {}
set gates_of {}
set tree_nets [clock_tree core_clk]
dict for {name entry} $tree_nets {
    lassign $entry net sinks
    if {![dict exists $subtree_of $name]} {
        error "clock net $name is reached before the net that drives it"
    }
    set label [dict get $subtree_of $name]
    # nets below this one inherit its subtree, or the gate's below a gate
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set below $label
        if {$iterm in [dict get $sinks gates]} {
            regsub {_clone[0-9]+$} [$inst getName] {} below
            dict lappend gates_of $below [$inst getName]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
                    && [dict exists $tree_nets [[$output getNet] getName]]} {
                dict set subtree_of [[$output getNet] getName] $below
            }
        }
    }
    foreach kind {flops macros} {
        foreach iterm [dict get $sinks $kind] {
            set group [expr {$kind eq "macros" ? "SRAM clock pins" : $label}]
            set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [sta::find_pin $pin_name]
            if {$pin eq "" || $pin eq "NULL"} {
                error "the timer has no pin $pin_name"
            }
            set values [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
                [get_property $pin slew_max]]
            foreach value $values {
                if {![string is double -strict $value] || abs($value) > 1e6} {
                    error "no clock arrival or transition at $pin_name ($values)"
                }
            }
            dict lappend subtrees $group $values
        }
    }
}
if {![dict exists $subtrees registers] || ![dict exists $subtrees "SRAM clock pins"]} {
    error "core_clk has no ungated registers or no SRAM clock pins"
}

proc column {rows index} {
    return [lmap row $rows {lindex $row $index}]
}
proc over {values} {
    return [llength [lmap value $values {expr {$value > 350.0 ? $value : [continue]}}]]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set report [open [file join $::env(OUTDIR) clock_subtrees.txt] w]
proc out {line} {
    puts $line
    puts $::report $line
}
out "\ncore_clk subtrees at SS with the end-of-life derate, rising edge, ps"
out "skew is the spread of the late arrivals within the subtree"
out "over: late arrivals above the 350 ps insertion limit"
out [format "%-44s %5s %6s %9s %9s %5s %9s %7s %8s" subtree gates pins "mean late" "max late" over "min early" skew "max tran"]
set all {}
foreach group [lsort -dictionary [dict keys $subtrees]] {
    set rows [dict get $subtrees $group]
    lappend all {*}$rows
    set late [column $rows 0]
    set gates [expr {[dict exists $gates_of $group] ? [llength [dict get $gates_of $group]] : 0}]
    out [format "%-44s %5d %6d %9.1f %9.1f %5d %9.1f %7.1f %8.1f" $group $gates [llength $rows] \
        [mean $late] [tcl::mathfunc::max {*}$late] [over $late] [tcl::mathfunc::min {*}[column $rows 1]] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
        [tcl::mathfunc::max {*}[column $rows 2]]]
}
set late [column $all 0]
out [format "%-44s %5s %6d %9.1f %9.1f %5d %9.1f %7.1f %8.1f" all "" [llength $all] \
    [mean $late] [tcl::mathfunc::max {*}$late] [over $late] [tcl::mathfunc::min {*}[column $all 1]] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [tcl::mathfunc::max {*}[column $all 2]]]
close $report
