# ============================================================================
# scan_swap.tcl  Swap of plain flops for scan flops
# ============================================================================

# Synthesis maps registers to DFFHQN, which has a scan twin (SDFH) with the
# same CLK, D and QN pins. odb can't swap masters with different pin counts,
# so each flop is rebuilt under its own name. Scan inputs stay open until
# the chains are stitched after global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}

set left [llength [lmap inst [$block getInsts] { if {![string match DFFHQN* [[$inst getMaster] getName]]} continue; set inst }]]
puts "Scan: $swapped flops swapped to SDFH, $left left"
if {$left} {
    error "scan_swap: $left DFFHQN flops were not swapped"
}
