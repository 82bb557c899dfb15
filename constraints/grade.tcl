# session corner
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set grade_corner $::env(SIGNOFF_ROLE)
} elseif {[llength [get_libs -quiet *_SS_*]]} {
    set grade_corner slow
} else {
    set grade_corner other
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# end-of-life aging at the slow corner, 1.05 x 1.04
if {$grade_corner eq "slow"} {
    set_timing_derate -late -cell_delay 1.092
}

# The SRAM views are typical only, so their arcs carry a further 10% on top of
# the cell derate of the corner. A derate on a library cell replaces the global
# one in OpenSTA, hence the products.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
    set sram_late [expr {$grade_corner eq "slow" ? 1.092 * 1.10 : 1.05 * 1.10}]
    set_timing_derate -late -cell_delay $sram_late $sram_cells
    set_timing_derate -early -cell_delay [expr {0.95 * 0.90}] $sram_cells
    set_timing_derate -late -cell_check 1.10 $sram_cells
}

# transition limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 50 [all_clocks]
