# ============================================================================
# eco_route.tcl  Detailed routing of the ECO's repaired database
# ============================================================================

# Run through the flow's 'run' target after flow/eco.tcl (make eco). It reads
# ECO_REPAIRED, whose touched nets have no wires and new global routes, and
# routes them without the timer loaded. The count of nets that have wires
# before and after, with the router's own wire and via totals against those
# of the route stage, shows how much of the block was routed again. A pin
# that the router finds without access (DRT-1231, seen on other blocks on
# nets that the repair did not touch) has its net's wires removed too, and
# routing is run again, once. Then fill, the supply connections and the
# timing with parasitics extracted from the new routing; ECO_OUT is written.

read_db $::env(ECO_REPAIRED)
set block [ord::get_db_block]

proc wired_nets {block} {
    set wired 0
    set bare 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} { incr bare } else { incr wired }
    }
    return [list $wired $bare]
}
lassign [wired_nets $block] wired bare
puts "ECO: before detailed routing, $wired nets with wires, $bare without"

# Routing layers come from the floorplan, kept in the database. The report
# is written after every pass, so that a pass stopped early leaves its
# violations.
set drc_report [file join $::env(REPORTS_DIR) eco_drc.rpt]
set route_args [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1]
if {[catch {detailed_route {*}$route_args} message]} {
    set again 0
    # The router words it either way; the instance name holds no slash. If
    # the error that reaches Tcl carries only the message's number (the
    # router's probe on r14 printed the pin in its log and raised
    # "DRT-1231"), no pin is found and the stage stops with the error.
    set pins [concat \
        [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $message] \
        [regexp -all -inline {No access point for (\S+)/(\S+) \(} $message]]
    foreach {- inst_name pin_name} $pins {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set wire [[$iterm getNet] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr again
    }
    if {$again == 0} { error "ECO: detailed_route failed: $message" }
    puts "ECO: detailed_route stopped ($message); wires of $again more nets removed, routing again"
    detailed_route {*}$route_args
}
lassign [wired_nets $block] wired bare
puts "ECO: after detailed routing, $wired nets with wires, $bare without"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
set ::clock_tree_built 1
read_sdc $::env(CSB_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) eco.spef]
write_spef $spef
read_spef $spef
puts "ECO: after repair and routing"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
