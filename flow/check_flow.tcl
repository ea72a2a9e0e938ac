# ============================================================================
# check_flow.tcl  Constraint coverage and supplies of a placed layout
# ============================================================================

# Run through the ORFS 'run' target, so that the flow's libraries and
# settings are in the environment. CHECK_DB is the layout, CHECK_MODE the
# constraint mode (func, flow or shift). Any FAIL ends the run with status 1.

set failures 0
proc verdict {rule ok detail} {
    global failures
    puts "[expr {$ok ? "PASS" : "FAIL"}] $rule: $detail"
    if {!$ok} { incr failures }
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set mode  $::env(CHECK_MODE)
set sdc   $::env(CSB_FLOW_DIR)/kannur_csb.$mode.sdc
puts "Layout: $::env(CHECK_DB), mode $mode"

# ============================================================================
# Constraints
# ============================================================================

# Every name in the constraints must match an object
utl::teeStringBegin
read_sdc $sdc
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*not found.*$} $messages]
verdict sdc_matches [expr {![llength $unmatched]}] \
    [expr {[llength $unmatched] ? "[llength $unmatched] names match nothing: [lindex $unmatched 0]" : "every name in [file tail $sdc] matches"}]

estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in
# shift every gated register reads as unclocked. The flow mode leaves
# scan_en free at mission clocks and times every shift path, so coverage
# is judged there and the shift constraints are held to their names alone.
if {$mode eq "shift"} {
    puts "NOTE shift: coverage is judged in the flow mode, see above"
    puts "check_flow ($mode): $failures rules failed"
    exit [expr {$failures ? 1 : 0}]
}

# Unconstrained endpoints, registers without a clock, loops and ports
# without a delay. The asynchronous inputs are bounded by set_max_delay alone.
set kinds {no_input_delay no_output_delay multiple_clock no_clock unconstrained_endpoints loops generated_clocks}
foreach kind $kinds {
    set flags [lmap other $kinds { expr {$other eq $kind} }]
    set names {}
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {$kind eq "no_input_delay" && $name in $::env(ASYNC_INPUTS)} continue
            lappend names $name
        }
    }
    verdict $kind [expr {![llength $names]}] \
        [expr {[llength $names] ? "[llength $names]: [lrange $names 0 4]" : "none"}]
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin is on a supply net
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {![llength $loose]}] \
    [expr {[llength $loose] ? "[llength $loose] open: [lrange $loose 0 4]" : "every supply pin connected"}]

# Every macro supply bar gets a via from the grid above it
set dry {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia] || [$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]
                    || [$wire yMin] < [$box yMin] || [$wire yMax] > [$box yMax]} continue
                set via [expr {[$wire getBlockVia] ne "NULL" ? [$wire getBlockVia] : [$wire getTechVia]}]
                if {[[$via getBottomLayer] getName] eq "M4"} { incr vias }
            }
        }
        set bars 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getName] ne $net} continue
            foreach mpin [$mterm getMPins] { incr bars [llength [$mpin getGeometry]] }
        }
        if {$vias < $bars} { lappend dry "[$inst getName] $net $vias vias on $bars bars" }
    }
}
verdict macro_supply [expr {![llength $dry]}] \
    [expr {[llength $dry] ? "[llength $dry] short of vias: [lrange $dry 0 1]" : "every macro supply bar reached from M5"}]

# The grid itself reaches its pins from every strap
foreach net {VDD VSS} {
    set ok [expr {![catch {check_power_grid -net $net -floorplanning} message] && $message ne "0"}]
    verdict grid_$net $ok [expr {$ok ? "connected" : "check_power_grid: $message"}]
}

puts "check_flow ($mode): $failures rules failed"
exit [expr {$failures ? 1 : 0}]
