source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set failures 0

# The flow carries its own copy of the constraints from stage to stage. An
# exception whose objects vanished in between widens into a blanket, which
# shows as a clock with no paths of its own or as paths inside one clock
# timed by a set_max_delay.
foreach clock {core_clk host_clk} {
    foreach side {max min} {
        set paths [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            puts "FAIL $clock has no [dict get {max setup min hold} $side] path of its own"
            incr failures
        }
    }
}
set inside 0
foreach path [find_timing_paths -path_group [list {path delay}] -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint_clock]
    set end [get_property $path endpoint_clock]
    if {$start ne "" && $start eq $end} {
        incr inside
    }
}
if {$inside} {
    puts "FAIL $inside endpoints inside one clock are timed by a set_max_delay"
    incr failures
}

if {$failures} {
    puts "flow constraints: $failures failed"
    exit 1
}
puts "flow constraints: every clock keeps its own setup and hold paths"
