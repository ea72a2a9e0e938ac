# ============================================================================
# check_floorplan.tcl  Floorplan and scan rules of a kannur_csb layout
# ============================================================================

# Run in openroad with the flow's settings in the environment. CHECK_DB (or
# CHECK_DEF) is the placed layout, CHECK_FLOORPLAN_DB the floorplan that
# utilization is counted on (default: the layout itself). Each rule prints
# PASS or FAIL, and any FAIL ends the run with status 1.

source [file join [file dirname [file normalize [info script]]] .. flow outline.tcl]

set failures 0
proc verdict {rule ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$ok} { incr failures }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[microns [$box xMin]] < $x1 && $x0 < [microns [$box xMax]] && [microns [$box yMin]] < $y1 && $y0 < [microns [$box yMax]]}
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Scan inputs and scan output ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set waiting [list $net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend waiting [$output getNet] }
                }
            }
        }
    }
    return $found
}

# ============================================================================
# Layout
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [concat $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
}
puts "Layout: $source ($::env(OUTLINE) outline)"

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
lassign $outline::keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# ============================================================================
# Utilization at the floorplan
# ============================================================================

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set blocked [expr {max(0, $core_x1 - max($keepout_x0, $core_x0)) * max(0, $core_y1 - max($keepout_y0, $core_y0))}]
set free [expr {$core_area - $blocked}]

# Free area of the full outline, for the share that the strip removes
set full_free [expr {($outline::core_x1 - $outline::core_x0) * ($outline::core_y1 - $outline::core_y0) \
                     - ($outline::core_x1 - $keepout_x0) * ($outline::core_y1 - $keepout_y0)}]

if {[info exists ::env(CHECK_FLOORPLAN_DB)] && $::env(CHECK_FLOORPLAN_DB) ne "" && $::env(CHECK_FLOORPLAN_DB) ne $source} {
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_DB)
    set floorplan_block [[$floorplan_db getChip] getBlock]
} else {
    set floorplan_block $block
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
set target [expr {$::env(FLOORPLAN_UTILIZATION) * $full_free / $free}]
verdict utilization [expr {abs($utilization - $target) <= 1.5}] \
    [format "%.1f%% of %.0f um2 (cells %.0f, macros %.0f), target %.1f%% +-1.5" $utilization $free $cell_area $macro_area $target]
if {$outline::reduced} {
    set removed [expr {100.0 * (1.0 - $free / $full_free)}]
    set whole [expr {abs($outline::strip / 8.64 - round($outline::strip / 8.64)) < 1e-6}]
    verdict strip [expr {$whole && $removed >= 5.0 && $removed <= 9.0}] \
        [format "%.2f um removes %.1f%% of the free area" $outline::strip $removed]
}

# ============================================================================
# Keep-out
# ============================================================================

# Global placement still lets cells overlap the blockage. The keep-out has no
# rows, so legalization moves them out, and only a legalized layout is held
# to an empty keep-out for cells.
set global_only [expr {[info exists ::env(CHECK_DB)] && [string match *_gp.odb $::env(CHECK_DB)]}]
set intruders {}
set unlegalized 0
foreach inst [$block getInsts] {
    if {![overlaps [$inst getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} continue
    if {$global_only && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        incr unlegalized
    } else {
        lappend intruders [$inst getName]
    }
}
if {$global_only} {
    puts "NOTE keepout_empty: global placement, $unlegalized cells overlap the keep-out before legalization"
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} { lappend intruders "row [$row getName]" }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} { lappend intruders "pin [$bterm getName]" }
        }
    }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]} { lappend intruders "[$net getName] wire"; break }
        }
    }
    # The wire's bounding box comes back as an unwrapped std::optional, so
    # the route's points are read one by one instead
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        set x [microns $x]
        set y [microns $y]
        if {$x > $keepout_x0 && $x < $keepout_x1 && $y > $keepout_y0 && $y < $keepout_y1} {
            lappend intruders "[$net getName] route"
            break
        }
    }
}
verdict keepout_empty [expr {![llength $intruders]}] \
    [expr {[llength $intruders] ? "[llength $intruders] objects inside, first [lrange $intruders 0 4]" : "no cell, row, pin or wire in $outline::keepout"}]

set open_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set covered 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer && [microns [$box xMin]] <= $keepout_x0 + 1e-3 && [microns [$box yMin]] <= $keepout_y0 + 1e-3 \
                && [microns [$box xMax]] >= $keepout_x1 - 1e-3 && [microns [$box yMax]] >= $keepout_y1 - 1e-3} {
            set covered 1
        }
    }
    if {!$covered} { lappend open_layers [$layer getName] }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[microns [$box xMin]] <= $keepout_x0 + 1e-3 && [microns [$box yMin]] <= $keepout_y0 + 1e-3} { set placement_blocked 1 }
}
verdict keepout_blocked [expr {![llength $open_layers] && $placement_blocked}] \
    [expr {[llength $open_layers] ? "no obstruction on [join $open_layers {, }]" : "placement and every routing layer blocked"}]

# ============================================================================
# Pins
# ============================================================================

set strip_top [expr {$outline::strip + $outline::margin}]
foreach {edge names} $outline::edge_order {
    set wrong {}
    set places {}
    set missing {}
    foreach name $names {
        set terms [outline::terminals $block $name]
        if {![llength $terms]} { lappend missing $name }
        foreach bterm $terms {
            set bpins [$bterm getBPins]
            if {![llength $bpins]} { lappend wrong "[$bterm getName] unplaced"; continue }
            set box [lindex [[lindex $bpins 0] getBoxes] 0]
            set layer [[$box getTechLayer] getName]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            switch $edge {
                west  { set ok [expr {[$box xMin] == [$die xMin] && $y > $strip_top}]; lappend places [expr {-$y}] }
                east  { set ok [expr {[$box xMax] == [$die xMax] && $y > $strip_top && $y < $keepout_y0}]; lappend places [expr {-$y}] }
                north { set ok [expr {[$box yMax] == [$die yMax] && $x < $keepout_x0}]; lappend places $x }
                south { set ok [expr {[$box yMin] == [$die yMin] && $x >= $outline::phase_x0 && $x <= 2 * $outline::third}]; lappend places $x }
            }
            if {!$ok} { lappend wrong [$bterm getName] }
        }
    }
    set ordered [expr {$places eq [lsort -real $places] && [llength [lsort -unique -real $places]] == [llength $places]}]
    set detail "[llength $places] pins"
    if {[llength $missing]} { append detail ", missing ports [lrange $missing 0 4]" }
    if {[llength $wrong]} { append detail ", misplaced [llength $wrong]: [lrange $wrong 0 4]" }
    if {!$ordered} { append detail ", out of order" }
    verdict pins_$edge [expr {![llength $missing] && ![llength $wrong] && $ordered}] $detail
}

set listed [concat {*}[lmap {edge names} $outline::edge_order { set names }]]
set strays {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regsub {\[[0-9]+\]$} [$bterm getName] {} base
    if {$base ni $listed} { lappend strays [$bterm getName] }
}
verdict pins_listed [expr {![llength $strays]}] [expr {[llength $strays] ? "ports on no edge: [lrange $strays 0 4]" : "every signal port has an edge"}]

# ============================================================================
# Macros
# ============================================================================

set problems {}
set count 0
set boxes {}
foreach {group face} $outline::faces {
    foreach entry [outline::macros $block $group] {
        set inst [lindex $entry end]
        set name [$inst getName]
        incr count
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]
        set y0 [microns [$box yMin]]
        set x1 [microns [$box xMax]]
        set y1 [microns [$box yMax]]

        # Side of the signal pins, from their placed shapes
        set east 0
        set west 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            set pin [$iterm getBBox]
            if {[microns [$pin xMin]] - $x0 < $x1 - [microns [$pin xMax]]} { incr west } else { incr east }
        }
        set side [expr {$east > $west ? "east" : "west"}]
        if {$side ne $face || ($east && $west)} { lappend problems "$name faces $side ($east east, $west west), not $face" }

        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "$name is [$inst getPlacementStatus]" }
        if {$x0 < $core_x0 || $x1 > $core_x1 || $y0 < $core_y0 || $y1 > $core_y1} { lappend problems "$name leaves the core" }
        if {$y0 < $outline::strip + $outline::margin} { lappend problems "$name lies in the strip" }
        if {$x1 > $keepout_x0 && $y1 > $keepout_y0} { lappend problems "$name enters the keep-out" }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} { lappend problems "$name overlaps $other_name" }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
}
set all_macros [llength [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]]
if {$count != 20 || $all_macros != 20} { lappend problems "$count of $all_macros macros matched, 20 expected" }
verdict macros [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[llength $problems] problems: [lrange $problems 0 3]" : "$count macros placed, facing as planned"}]

# ============================================================================
# Scan chains
# ============================================================================

set flops [lmap inst [$block getInsts] { if {![string match SDFH* [[$inst getMaster] getName]]} continue; set inst }]
set stitched [llength [lmap flop $flops { if {[[$flop findITerm SI] getNet] eq "NULL"} continue; set flop }]]
set expected_chains 0
foreach {clock chains} $::env(SCAN_CHAINS) { incr expected_chains $chains }
set later [expr {[info exists ::env(CHECK_UNSTITCHED)] && $::env(CHECK_UNSTITCHED)}]

if {$stitched == 0 && $later && [llength $flops]} {
    verdict scan_chains 1 "[llength $flops] scan flops, not stitched yet"
} else {
    set problems {}
    set in_chains 0
    set lengths {}
    for {set chain 0} {$chain < $expected_chains} {incr chain} {
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL"} { lappend problems "no scan_in\[$chain\]"; continue }
        set net [$bterm getNet]
        set clocks {}
        set length 0
        while {1} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} { lappend problems "chain $chain forks or stops after $length flops"; break }
            lassign [lindex $loads 0] kind target
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} { lappend problems "chain $chain ends at $target" }
                break
            }
            incr length
            dict set clocks [clock_port [[$target findITerm CLK] getNet]] 1
            set net [[$target findITerm QN] getNet]
            if {$net eq "NULL" || $length > [llength $flops]} { lappend problems "chain $chain breaks at [$target getName]"; break }
        }
        incr in_chains $length
        lappend lengths $length
        if {[dict size $clocks] != 1} { lappend problems "chain $chain has clocks [dict keys $clocks]" }
    }
    if {$in_chains != [llength $flops]} { lappend problems "$in_chains of [llength $flops] scan flops are in chains" }
    verdict scan_chains [expr {![llength $problems] && [llength $flops]}] \
        [expr {[llength $problems] ? "[lrange $problems 0 3]" : "$expected_chains chains of one clock each, lengths $lengths"}]
}

# ============================================================================
# Routing layers
# ============================================================================

set problems {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} { lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)" }
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]" }
        }
    }
}
verdict routing_layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? "[lrange $problems 0 3]" : "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"}]

# ============================================================================
# Threshold voltage
# ============================================================================

# SLVT at most 25% of the logic cells; taps, fill and decap are not counted
set logic 0
set slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
verdict slvt_share [expr {$logic && $share <= 25.0}] \
    [format "%d of %d logic cells SLVT (%.1f%%), limit 25%%" $slvt $logic $share]

puts "check_floorplan: $failures rules failed"
exit [expr {$failures ? 1 : 0}]
