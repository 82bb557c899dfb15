source [file join [file dirname [info script]] report_session.tcl]
open_check outline

set target_ratio 1.4
set target_utilization 52.0
set frozen_width 214.650
set frozen_height 153.090
set planned_cells 110000

proc cell_areas {block} {
    set cells 0
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [um2 [expr {[$master getWidth] * double([$master getHeight])}]]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        } elseif {![is_physical_only $master]} {
            incr cells
            set area [expr {$area + $size}]
        }
    }
    return [list $cells $area $macro_area]
}

# The starting utilization is the one the floorplan was sized from, so it is
# taken from the synthesized netlist beside the database.
set synth_database [expr {[info exists ::env(SYNTH_ODB)] ? $::env(SYNTH_ODB)
                          : [file join [file dirname $::env(ODB)] 1_synth.odb]}]
if {![file isfile $synth_database]} {
    error "no synthesized database at $synth_database"
}
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_database
lassign [cell_areas [[$synth_db getChip] getBlock]] synth_cells synth_area synth_macro_area
puts "synthesized netlist $synth_database"

lassign [cell_areas $block] cells area macro_area
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [um2 [[$row getBBox] area]]}]
}
if {$row_area <= 0 || $synth_area <= 0} {
    error "the database has no rows or the netlist no cells"
}

set ratio [expr {$core_width / $core_height}]
set start [expr {100.0 * ($synth_area + $synth_macro_area) / $core_area}]
set planned_area [expr {($synth_area + $synth_macro_area) / ($target_utilization / 100)}]
set planned_height [expr {sqrt($planned_area / $target_ratio)}]

puts [format "%-34s %10s %10s %12s" "" "width um" "height um" "area um2"]
puts [format "%-34s %10.2f %10.2f %12.1f" die $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "%-34s %10.2f %10.2f %12.1f" core $core_width $core_height $core_area]
puts [format "%-34s %10.2f %10.2f %12.1f" "core at 52% and 1.4:1" \
    [expr {$target_ratio * $planned_height}] $planned_height $planned_area]
puts [format "%-34s %10s %10s %12.1f" "rows (core less macros and halos)" "" "" $row_area]
puts [format "%-34s %10s %10s %12.1f" macros "" "" $macro_area]
puts ""
puts [format "%-48s %8.3f:1" "core width to height" $ratio]
puts [format "%-48s %8.1f%%" "starting utilization, synthesized cells and macros" $start]
puts [format "%-48s %8.1f%%" "standard cells over the rows" [expr {100.0 * $area / $row_area}]]
puts [format "%-48s %8.1f%%" "standard cells and macros over the core" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts [format "%-48s %8d (%d synthesized, about %d planned)" "standard cells" $cells $synth_cells $planned_cells]

# The starting utilization of 52% set the outline at RTL freeze, and the core
# is held to that outline since. A later RTL fills it further, so the
# utilization is reported and not held to 52%.
set ratio_ok [expr {abs($ratio - $target_ratio) <= 0.01 * $target_ratio}]
set outline_ok [expr {abs($core_width - $frozen_width) < 0.001 && abs($core_height - $frozen_height) < 0.001}]
summary [format "ratio=%.3f,core=%.3fx%.3fum,start=%.1f%%" $ratio $core_width $core_height $start] \
    [format "ratio=1.4+-1%%,core=%.3fx%.3fum" $frozen_width $frozen_height] [expr {$ratio_ok && $outline_ok}]
