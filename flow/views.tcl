# Hand-off views of the final database, one part per session (VIEW):
#
#   layout  GDS, abstract LEF, netlist, extracted SPEF and the SDC of mode func
#   shift   the SDC of mode shift
#   slow    Liberty timing model at SS with the end-of-life grade
#   fast    Liberty timing model at FF
#
# A timing model is written in a session with its corner alone (make passes
# CORNERS), since with several corners loaded OpenSTA gives every model the
# slow corner's clock-to-output. The models come from the constraints of mode
# func without set_driving_cell: write_timing_model would otherwise count the
# port's driving cell into every arc, and the top drives the ports itself.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set view $::env(VIEW)
set out $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $out

# source_mode MODE DRIVE: reads the constraints of MODE as the sign-off run
# does, after the clock tree; without the set_driving_cell line unless DRIVE
proc source_mode {mode drive} {
    set ::clock_tree_built 1
    set sdc constraints/$mode.sdc
    if {$drive} {
        source $sdc
    } else {
        set in [open $sdc]
        set text [read $in]
        close $in
        set kept {}
        set dropped 0
        foreach line [split $text \n] {
            if {[regexp {^\s*set_driving_cell\s} $line]} {
                incr dropped
                continue
            }
            lappend kept $line
        }
        if {$dropped != 1} {
            error "views: expected one set_driving_cell line in $sdc, found $dropped"
        }
        set copy $::env(OBJECTS_DIR)/views_${mode}_undriven.sdc
        set f [open $copy w]
        puts $f [join $kept \n]
        close $f
        source $copy
    }
    set_propagated_clock [all_clocks]
}

# routed parasitics, with the cut resistances of flow/extract.tcl
proc extract_spef {spef} {
    source $::env(PROJECT_ROOT)/flow/extract.tcl
    extract_routed $spef
}

switch $view {
    layout {
        file copy -force $::env(RESULTS_DIR)/6_final.gds $out/$design.gds
        write_abstract_lef -bloat_occupied_layers $out/$design.lef
        write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
        extract_spef $out/$design.spef
        source_mode func 1
        write_sdc -no_timestamp $out/${design}_func.sdc
    }
    shift {
        source_mode shift 1
        write_sdc -no_timestamp $out/${design}_shift.sdc
    }
    slow -
    fast {
        if {$::env(CORNERS) ne $view} {
            error "views: the $view model needs CORNERS=$view alone, not '$::env(CORNERS)'"
        }
        if {![file exists $out/$design.spef]} {
            error "views: $out/$design.spef missing; VIEW=layout writes it"
        }
        read_spef $out/$design.spef
        source_mode func 0
        # the model counts the clock tree's insertion from the port; the
        # source latency outside the block is the top's
        set_clock_latency -source 0 [all_clocks]
        write_timing_model -library_name ${design}_$view $out/${design}_$view.lib
    }
    default {
        error "views: unknown VIEW '$view'"
    }
}
puts "views: $view written to $out"
