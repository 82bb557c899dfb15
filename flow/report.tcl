source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set database [dict get {synth 1_synth place 3_place cts 4_cts route 5_route final 6_final} $stage]
load_design $database.odb $database.sdc
if {$stage ni {synth place}} {
    set ::clock_tree_built 1
    source $::env(TAGMATCH_SDC)
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell census
set cells 0
set area 0.0
set macro_area 0.0
array set flavour {L 0 R 0 SL 0}
array set kind {flops 0 gates 0 buffers 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
        incr flavour($vt)
    }
    if {[regexp {^(DFF|SDF)} $name]} {
        incr kind(flops)
    } elseif {[string match ICG* $name]} {
        incr kind(gates)
    } elseif {[regexp {^(BUF|HB)} $name]} {
        incr kind(buffers)
    }
}
puts [format "cells %d, standard cell area %.0f um2, macro area %.0f um2" $cells $area $macro_area]
puts [format "flops %d, clock gates %d, buffers %d" $kind(flops) $kind(gates) $kind(buffers)]
puts [format "LVT %d, RVT %d, SLVT %d (%.1f%% of cells)" $flavour(L) $flavour(R) $flavour(SL) \
    [expr {100.0 * $flavour(SL) / max(1, $cells)}]]

# outline at 52% utilization, 1.4 times as wide as tall
if {$stage eq "synth"} {
    set core_area [expr {($area + $macro_area) / 0.52}]
    set height [expr {0.27 * round(sqrt($core_area / 1.4) / 0.27)}]
    set width [expr {0.054 * round(1.4 * $height / 0.054)}]
    puts [format "core %.2f x %.2f um (%.0f um2) at %.1f%% utilization" $width $height \
        [expr {$width * $height}] [expr {100.0 * ($area + $macro_area) / ($width * $height)}]]
    exit
}

# slack per clock, and of the crossing and port bounds
if {$stage in {route final}} {
    source $::env(FLOW)/extract.tcl
    extract_routed $::env(RESULTS_DIR)/${database}_report.spef
} else {
    estimate_parasitics -placement
}
foreach group {core_clk host_clk {path delay}} {
    set worst [get_property [find_timing_paths -path_group [list $group] -group_path_count 1] slack]
    set total 0.0
    foreach path [find_timing_paths -path_group [list $group] -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "%s WNS %.1f ps, TNS %.1f ps" $group $worst $total]
}
report_worst_slack -max
report_tns

# paths of the plan
set tree_memories [get_cells {u_node_store.u_bin_table.* u_node_store.u_node_bank*}]
set bank_addresses [get_pins u_node_store.u_node_bank*/addr_in*]
set receive_banks [get_cells u_node_store.u_receive_bank*]
set wildcard_vectors [get_cells u_wildcard.vector*]
foreach {title from to} [list \
    "descent loop, tree read data to node bank address" $tree_memories $bank_addresses \
    "key compare, receive bank read data onward" $receive_banks {} \
    "wildcard fan-out, header key to the match vectors" {} $wildcard_vectors] {
    set range {}
    if {[llength $from]} {
        lappend range -from $from
    }
    if {[llength $to]} {
        lappend range -to $to
    }
    puts "\n$title"
    report_checks {*}$range -group_path_count 5 -endpoint_path_count 1 -format end
    report_checks {*}$range -fields {fanout cap slew} -digits 1
}
