# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location or given order
# ============================================================================

# Each clock gets the number of chains that SCAN_CHAINS gives it, so no chain
# crosses clocks. A clock's flops are cut into vertical slices of equal
# count. A chain runs south through the west half of its slice and back
# north through the east half, so both of its ends lie near the north edge.
# SDFH has no Q, so every link inverts.

set block [ord::get_db_block]
set db    [ord::get_db]

# Clock port that drives a pin, through clock gates, buffers and inverters
proc clock_port {net} {
    global scan_clock_of
    set start [$net getName]
    if {[info exists scan_clock_of($start)]} {
        return $scan_clock_of($start)
    }
    set port ""
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set scan_clock_of($start) $port
    return $port
}

# ============================================================================
# Flops by clock
# ============================================================================

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list [$inst getName] $x $y $inst]
}

set plan {}
if {[info exists ::env(SCAN_ORDER)]} {
    # The reduced outline stitches the full outline's chains link for link,
    # each on the clock that SCAN_CHAINS gives its port
    set clocks {}
    foreach {clock count} $::env(SCAN_CHAINS) {
        lappend clocks {*}[lrepeat $count $clock]
    }
    set clock_of [dict create]
    dict for {clock members} $flops {
        foreach entry $members {
            dict set clock_of [lindex $entry 0] $clock
        }
    }
    set file [open $::env(SCAN_ORDER)]
    while {[gets $file line] >= 0} {
        set names [lassign $line chain]
        set clock [lindex $clocks $chain]
        set members {}
        foreach name $names {
            if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $clock} {
                error "scan_stitch: $name of chain $chain is not a scan flop on $clock, or is listed twice"
            }
            dict unset clock_of $name
            lappend members [$block findInst $name]
        }
        dict set plan $chain [list $clock $members]
    }
    close $file
    if {[dict size $plan] != [llength $clocks] || [dict size $clock_of]} {
        error "scan_stitch: $::env(SCAN_ORDER) holds [dict size $plan] of [llength $clocks] chains and leaves out [dict size $clock_of] scan flops"
    }
} else {
    set chain 0
    foreach {clock count} $::env(SCAN_CHAINS) {
        if {![dict exists $flops $clock]} {
            error "scan_stitch: no scan flops on $clock"
        }
        set members [lsort -integer -index 1 [dict get $flops $clock]]
        set total [llength $members]
        for {set slice 0} {$slice < $count} {incr slice} {
            set part [lrange $members [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
            set half [expr {[llength $part] / 2}]
            set down [lsort -integer -decreasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
            set up   [lsort -integer -index 2 [lrange $part $half end]]
            set order [concat $down $up]

            # A chain must not end on the first stage of a synchronizer, whose
            # output would then reach a port.
            set last [expr {[llength $order] - 1}]
            while {$last > 0 && [regexp -nocase -- $::env(SCAN_END_AVOID) [lindex $order $last 0]]} {
                incr last -1
            }
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

            dict set plan $chain [list $clock [lmap entry $order { lindex $entry 3 }]]
            incr chain
        }
        dict unset flops $clock
    }
    if {[dict size $flops]} {
        error "scan_stitch: scan flops on clocks without chains: [dict keys $flops]"
    }
}

# ============================================================================
# Stitching
# ============================================================================

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

dict for {chain entry} $plan {
    lassign $entry clock members

    # The scan input has no load until now, so the flow's port buffering
    # passed it by: give it the port buffer that every other input has
    set port [$block findBTerm "scan_in\[$chain\]"]
    set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    set port_box [$port getBBox]
    set core_box [$block getCoreArea]
    set buffer_x [expr {min(max([$port_box xMin], [$core_box xMin]), [$core_box xMax] - [[$input_buffer getMaster] getWidth])}]
    set buffer_y [expr {min(max([$port_box yMin], [$core_box yMin]), [$core_box yMax] - [[$input_buffer getMaster] getHeight])}]
    $input_buffer setLocation $buffer_x $buffer_y
    $input_buffer setPlacementStatus PLACED
    [$input_buffer findITerm A] connect [$port getNet]
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$input_buffer findITerm Y] connect $net

    # Port buffer to the first flop, then each QN to the next SI
    foreach flop $members {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$flop getId]"]
            $output connect $net
        }
    }

    # The scan output port is tied low in the RTL: drop the tie and any port
    # buffer in front of it, then drive the port from the last flop.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers [lmap iterm [$port_net getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
    set dead {}
    while {[llength $drivers]} {
        set inst [[lindex $drivers 0] getInst]
        set drivers {}
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [set input_net [$input getNet]] eq "NULL"} continue
            $input disconnect
            set rest [$input_net getITerms]
            if {![llength [$input_net getBTerms]] && [llength $rest] <= 1} {
                set drivers $rest
                lappend dead $input_net
            }
        }
        odb::dbInst_destroy $inst
    }
    foreach net $dead {
        odb::dbNet_destroy $net
    }

    set last [lindex $members end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$last findITerm QN] getNet]
    [$buffer findITerm Y] connect $port_net

    puts "Scan: chain $chain on $clock, [llength $members] flops, ends at [$last getName]"
}

global_connect
