# ============================================================================
# vt_twins.tcl  Threshold-voltage twins, shared by the ECO scripts
# ============================================================================

# Sourced by eco/vt_eco.tcl after the database, the
# libraries and the parasitics are loaded, with ::db set to the database.
# A cell's _R, _L and _SL masters have the same size and pin shapes (checked
# at each swap), so a swap needs no new placement and no new routing.

# Voltages from slowest to fastest
set vt_order {R L SL}

# The twin of a master at the next voltage up (+1, faster) or down (-1), or
# "" where there is none
proc vt_twin {master_name step} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} { return "" }
    set i [expr {[lsearch -exact $::vt_order $vt] + $step}]
    if {$i < 0 || $i >= [llength $::vt_order]} { return "" }
    set twin "$stem[lindex $::vt_order $i]"
    if {[$::db findMaster $twin] eq "NULL"} { return "" }
    return $twin
}

# A master's size and every pin's shapes, to compare twins
proc master_shape {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        set boxes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend boxes [list [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend shape [$mterm getName] [lsort $boxes]
    }
    return $shape
}

# Two masters are twins when their names differ in the voltage alone and
# their shapes are equal
proc vt_twins {master_a master_b} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master_a getName] -> stem_a]} { return 0 }
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master_b getName] -> stem_b]} { return 0 }
    return [expr {$stem_a eq $stem_b && [master_shape $master_a] eq [master_shape $master_b]}]
}

# Cells are the timer's instances; the database's master gives the shapes
proc master_of {cell} { return [[sta::sta_to_db_inst $cell] getMaster] }
proc swap {cell twin} {
    set old [[master_of $cell] getName]
    if {[master_shape [master_of $cell]] ne [master_shape [$::db findMaster $twin]]} {
        error "ECO: $old and $twin differ in size or pin shapes"
    }
    replace_cell $cell $twin
    return $old
}

# A swap kept only if neither worst slack falls below its floor: the
# margin, or the worst slack before the swap where that is lower. Returns
# the old master, or "" where the swap was taken back.
proc swap_under_floors {cell twin setup_margin hold_margin} {
    set setup_floor [expr {min($setup_margin, [worst_slack -max])}]
    set hold_floor [expr {min($hold_margin, [worst_slack -min])}]
    set old [swap $cell $twin]
    if {[worst_slack -max] < $setup_floor || [worst_slack -min] < $hold_floor} {
        swap $cell $old
        puts "ECO: [get_full_name $cell] kept as $old: a worst slack would fall below its floor"
        return ""
    }
    return $old
}

# Pins over their slew limit, at most 100
proc slew_violators {} {
    with_output_to_variable report { report_check_types -max_slew -violators -no_line_splits -max_count 100 }
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    # -max_count does not bound the violators' list
    return [lrange $pins 0 99]
}

# The driver of each pin over its slew limit is swapped to its faster twin,
# twice at most, under the slack floors (swap_under_floors). Returns the
# swaps kept, each a list of cell name, old master and twin.
proc swap_slew_drivers {setup_margin hold_margin} {
    set kept {}
    foreach name [slew_violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "ECO: slew over the limit at port $name, not repaired"
            continue
        }
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} {
            puts "ECO: slew over the limit at $name, driven by a port, not repaired"
            continue
        }
        set inst [get_cells -of_objects $driver]
        foreach attempt {1 2} {
            if {[lsearch -exact [slew_violators] $name] < 0} break
            set twin [vt_twin [[master_of $inst] getName] 1]
            if {$twin eq ""} break
            set old [swap_under_floors $inst $twin $setup_margin $hold_margin]
            if {$old eq ""} break
            lappend kept [list [get_full_name $inst] $old $twin]
            puts "ECO: [get_full_name $inst] $old -> $twin, for the slew at $name"
        }
        if {[lsearch -exact [slew_violators] $name] >= 0} {
            puts "ECO: slew still over the limit at $name"
        }
    }
    return $kept
}
