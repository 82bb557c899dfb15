# Routed parasitics for every timing corner.
#
# The technology LEF gives the cut layers no resistance, so OpenRCX would
# extract every via as a short: each cut layer takes the resistance that the
# platform's setRC.tcl gives it, in ohms. The extracted parasitics are then
# written once and read back for each corner. With both, the routed core_clk
# setup slack at SS equals sign-off's (-191.1 ps, route-3); with the via
# resistances alone, or with neither, the same database read +39.3 ps.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    set cut [[ord::get_db_tech] findLayer $layer]
    if {$cut eq "NULL"} {
        error "extract: no layer $layer"
    }
    $cut setResistance $ohms
}

# extract_routed SPEF: extracts the routed design into SPEF and reads it
# back for every corner
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
