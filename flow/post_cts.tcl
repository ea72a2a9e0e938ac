# ============================================================================
# post_cts.tcl  Macro clock pins, port budgets on the built tree, repair
# ============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Macro clock pins on the register tree
# ============================================================================

# Leaf nets of the ungated clk_core tree: nets reached from the port through
# tree buffers alone that drive register clock pins
proc register_leaves {block port} {
    set leaves {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [string match clkbuf* [$inst getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $master] || [string match DFF* $master]} {
                incr registers
            }
        }
        if {$registers} { lappend leaves $net }
    }
    return $leaves
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    error "post_cts: [$net getName] has no driver"
}

set leaves [register_leaves $block clk_core]
if {![llength $leaves]} {
    error "post_cts: no leaf net of the clk_core tree found"
}
foreach entry $::csb_macro_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign [driver_location $leaf] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    [$inst findITerm $pin] connect $best
}
puts "Clock tree: [llength $::csb_macro_clock_pins] macro clock pins on [llength $leaves] register leaf nets"

# ============================================================================
# Constraints and repair
# ============================================================================

# The port budgets count from the mean arrival of the tree, which exists only
# now, so the constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(CSB_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
