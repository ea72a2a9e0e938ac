# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

# Run through the flow's 'run' target (make eco). ECO_DB is the routed
# database (5_route.odb), ECO_OUT the database written for the ECO variant,
# whose final report and GDS the flow then makes as usual. Timing uses the
# flow's constraints on the built tree and parasitics extracted from the
# routing with the platform's rules, at the slow and fast corners. Cells that
# the repair adds, resizes or moves have the wires of their nets removed;
# global routing is redone for those nets only, then detailed routing and
# fill.

set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CSB_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

define_process_corner -ext_model_index 0 X
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) eco.spef]
    write_spef $spef
    read_spef $spef
}
extract
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Repair
# ============================================================================

set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -verbose
detailed_placement

# Nets of every cell that is new, resized or moved lose their wires
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed cells new, resized or moved; [dict size $touched] nets rerouted"

global_route -end_incremental
# Routing layers come from the floorplan, kept in the database
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco_drc.rpt] -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract
puts "ECO: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
