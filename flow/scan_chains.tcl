# ============================================================================
# scan_chains.tcl  Scan chains of a stitched layout, port to port
# ============================================================================

namespace eval scan_chains {

    # The flop or port that drives a pin's net, through buffers
    proc source_of {net} {
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                return [list port [[lindex [$net getBTerms] 0] getName]]
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} { return [list none ""] }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                return [list flop $inst]
            }
            if {![regexp {^(BUF|HB)} $master]} {
                return [list other $inst]
            }
            set net [[$inst findITerm A] getNet]
        }
        return [list none ""]
    }

    # Each chain as {scan input port, flops from first to last}, in the
    # order of the block's ports; every scan flop must be on one
    proc chains {block} {
        set next [dict create]
        set total 0
        foreach inst [$block getInsts] {
            if {![string match SDFH* [[$inst getMaster] getName]]} continue
            incr total
            lassign [source_of [[$inst findITerm SI] getNet]] kind from
            switch $kind {
                port    { dict set next $from $inst }
                flop    { dict set next [$from getName] $inst }
                default { error "scan_chains: [$inst getName]/SI is driven by neither a flop nor a scan port" }
            }
        }

        set chains {}
        set count 0
        foreach bterm [$block getBTerms] {
            set port [$bterm getName]
            if {![string match scan_in* $port]} continue
            if {![dict exists $next $port]} {
                error "scan_chains: $port drives no scan flop"
            }
            set members {}
            set flop [dict get $next $port]
            while {1} {
                lappend members $flop
                if {[llength $members] > $total} {
                    error "scan_chains: chain from $port loops"
                }
                set name [$flop getName]
                if {![dict exists $next $name]} break
                set flop [dict get $next $name]
            }
            lappend chains [list $port $members]
            incr count [llength $members]
        }
        if {$count != $total} {
            error "scan_chains: the chains hold $count of $total scan flops"
        }
        return $chains
    }
}
