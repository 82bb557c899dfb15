set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: port scan_en has no net"
}

# The kit has no scan_replace, and the scan twin of DFFHQNxN is SDFHxN with the
# same D, CLK and QN, so each flop is rebuilt in place under its own name.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive flavour]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [lmap inst [$block getInsts] {
    expr {[string match DFFHQN* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$left} {
    error "scan: $left DFFHQN flops have no scan twin"
}
utl::info FLW 901 "scan: $swapped flops swapped to SDFH"
