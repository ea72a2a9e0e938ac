# ============================================================================
# post_cts.tcl  Macro clock pins, port budgets on the built tree, repair
# ============================================================================

set block [ord::get_db_block]

# The reduced outline keeps the chain order that it was given
if {![info exists ::env(SCAN_ORDER)]} {
    source [file join [file dirname [info script]] scan_reorder.tcl]
}

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# A leaf net belongs to the ungated register tree when buffers alone lead
# from its driver back to the clock port
proc ungated_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Register clock nets of the clk_core tree, each with a place: its driving
# buffer, or a register on it where the port drives it directly
set leaves {}
set seen [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[ungated_port $net] ne "clk_core"} continue
    set place [$inst getLocation]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { set place [[$iterm getInst] getLocation] }
    }
    lappend leaves [list $net {*}$place]
}
if {![llength $leaves]} {
    write_db $::env(RESULTS_DIR)/4_1_cts_error.odb
    error "post_cts: no register clock net of the ungated clk_core tree found"
}

# Each macro gets a clock buffer of its own beside its clock pins, driven
# from the tree above the register leaf buffer nearest to them. Joined to a leaf net directly, the pins hung on a wire across the
# leaf's whole spread, which clocked them up to 150 ps after the registers.
set leaf_drivers {}
foreach leaf $leaves {
    lassign $leaf net lx ly
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { lappend leaf_drivers [list [$iterm getInst] $lx $ly] }
    }
}
if {![llength $leaf_drivers]} {
    error "post_cts: no buffered register leaf of the clk_core tree found"
}
set macro_pins [dict create]
foreach entry $::csb_macro_clock_pins {
    lassign $entry inst_name pin net_name
    dict lappend macro_pins $inst_name $pin
}
set buffer_master [[ord::get_db] findMaster $::env(CTS_BUF_LIST)]
# Outside the macro halo of the floorplan (2.16 um), which has no rows
set offset 3.24
set dbu  [$block getDbUnitsPerMicron]
set index 0
foreach inst_name [dict keys $macro_pins] {
    set inst [$block findInst $inst_name]
    set xs {}
    set ys {}
    foreach pin [dict get $macro_pins $inst_name] {
        set box [[$inst findITerm $pin] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set px [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set py [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    # Beside the pin edge, outside the halo
    set mbox [$inst getBBox]
    if {$px < ([$mbox xMin] + [$mbox xMax]) / 2} {
        set bx [expr {[$mbox xMin] - int($offset * $dbu) - [$buffer_master getWidth]}]
    } else {
        set bx [expr {[$mbox xMax] + int($offset * $dbu)}]
    }
    set best ""
    set best_distance inf
    foreach entry $leaf_drivers {
        lassign $entry driver lx ly
        set distance [expr {abs($lx - $bx) + abs($ly - $py)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    # Three levels above the leaf's input net, each about 35 ps at the slow
    # corner, so that the macro is clocked before the registers that feed
    # it: its inputs need 50 ps of hold, while its clock-to-output of 218 ps
    # leaves the registers that it feeds ample hold and setup.
    set parent [[$best findITerm A] getNet]
    for {set level 0} {$level < 3} {incr level} {
        set driver ""
        foreach iterm [$parent getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set parent [[$driver findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $buffer_master csb_macro_clkbuf_$index]
    set net    [odb::dbNet_create $block csb_macro_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin [dict get $macro_pins $inst_name] {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
puts "Clock tree: [llength $::csb_macro_clock_pins] macro clock pins on $index macro buffers beside [llength $leaf_drivers] register leaf buffers"

# ============================================================================
# Constraints and repair
# ============================================================================

# The port budgets count from the mean arrival of the tree, which exists only
# now, so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(CSB_SDC_FILE)
estimate_parasitics -placement

# The tree before repair, kept for diagnosis
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
report_clock_skew
report_checks -path_delay min -group_path_count 3 -fields {slew}
report_checks -path_delay max -group_path_count 3 -fields {slew}

# The hold delay cells, which the platform's list of cells not to use bars
# with its other *xp* cells, take a hold miss with one cell where buffers
# need several.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# The setup margin cannot be reached at every endpoint: the repair reached
# +0.2 ps of slack after 154 passes and then made no progress in 850 more,
# so its passes are bounded.
repair_timing_helper -setup -max_iterations 300

# Hold repair may use the setup slack down to zero. With the setup margin
# it could not buffer a scan input whose link had less than 35 ps of setup
# in the flow's constraints, and went on inserting buffers elsewhere
# without reducing the total.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 \
    -repair_tns 100 -max_iterations 5000 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
