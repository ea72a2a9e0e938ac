# ============================================================================
# post_cts.tcl  Macro clock pins, port budgets on the built tree, repair
# ============================================================================

set block [ord::get_db_block]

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

foreach entry $::csb_macro_clock_pins {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign $leaf net lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$distance < $best_distance} {
            set best $net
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

# The tree before repair, kept for diagnosis
write_db $::env(RESULTS_DIR)/4_1_cts_unrepaired.odb
report_clock_skew
report_checks -path_delay min -group_path_count 3 -fields {slew}
report_checks -path_delay max -group_path_count 3 -fields {slew}

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
