# ============================================================================
# eco_router.tcl  Detailed routing and finish of an ECO database
# ============================================================================

# Sourced by flow/eco_route.tcl and flow/eco_clean.tcl, each a session of its
# own through the flow's 'run' target, with the database read and ::block
# set.

# Nets with wires and without, supply nets aside
proc wired_nets {block} {
    set wired 0
    set bare 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] eq "NULL"} { incr bare } else { incr wired }
    }
    return [list $wired $bare]
}

# Routing layers come from the floorplan, kept in the database. The report
# is written after every pass, so that a pass stopped early leaves its
# violations. The router's log goes to a variable as well as to the log,
# since the error that reaches Tcl carries only the message's number
# (DRT-1231 on r14's probe); the pin is read from the log's text. Up to
# five runs: each pin without access point has its net's wires removed
# first (DRT-1231, on r14 at a scan-enable pin that the repair did not
# touch). Returns the violations that the last pass counted.
proc eco_detailed_route {} { detailed_route {*}$::route_args }
proc route_with_restarts {block drc_report} {
    set ::route_args [list -output_drc $drc_report -drc_report_iter_step 1 -verbose 1]
    for {set run 1} {1} {incr run} {
        set ::route_log ""
        if {![catch {tee -variable ::route_log eco_detailed_route} message]} break
        if {$run == 5} { error "ECO: detailed_route failed in its fifth run: $message" }
        set again 0
        # The router words it either way; the instance name holds no slash.
        # The log escapes the brackets of the name, which the database holds
        # plain.
        set text "$message\n$::route_log"
        set pins [concat \
            [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text] \
            [regexp -all -inline {No access point for (\S+)/(\S+) \(} $text]]
        foreach {- inst_name pin_name} $pins {
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} { puts "ECO: instance $inst_name not found"; continue }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "ECO: wires of [[$iterm getNet] getName] removed, for [$inst getName]/$pin_name"
            incr again
        }
        if {$again == 0} { error "ECO: detailed_route failed: $message" }
        puts "ECO: detailed_route stopped ($message); wires of $again more nets removed, routing again"
    }
    set counts [regexp -all -inline {Number of violations = (\d+)} $::route_log]
    unset ::route_log
    if {[llength $counts] == 0} { error "ECO: the router's log gives no count of violations" }
    return [lindex $counts end]
}

# drop_ndr_rules
source [file join [file dirname [file normalize [info script]]] ndr.tcl]

# The signal nets that a router's report names, and its count of markers.
# A missing report, or a marker line that is not read, stops the session.
proc report_nets {block drc_report} {
    if {![file exists $drc_report]} { error "ECO: $drc_report not found" }
    set f [open $drc_report]
    set text [read $f]
    close $f
    set markers [regexp -all {violation type:} $text]
    set nets [dict create]
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL"} { error "ECO: net $name of $drc_report not found" }
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
    return [list $markers $nets]
}

# The signal nets with a pin on a cell within $margin um of a marker of the
# report, supply nets aside. A marker line without its box stops the session.
proc nearby_nets {block drc_report margin} {
    set f [open $drc_report]
    set text [read $f]
    close $f
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    if {[llength $boxes] / 5 != [regexp -all {violation type:} $text]} {
        error "ECO: $drc_report has markers without a box"
    }
    set dbu [$block getDbUnitsPerMicron]
    set windows {}
    foreach {- x0 y0 x1 y1} $boxes {
        lappend windows [list [expr {round(($x0 - $margin) * $dbu)}] [expr {round(($y0 - $margin) * $dbu)}] \
                              [expr {round(($x1 + $margin) * $dbu)}] [expr {round(($y1 + $margin) * $dbu)}]]
    }
    set nets [dict create]
    foreach inst [$block getInsts] {
        set b [$inst getBBox]
        foreach w $windows {
            lassign $w wx0 wy0 wx1 wy1
            if {[$b xMax] < $wx0 || [$b xMin] > $wx1 || [$b yMax] < $wy0 || [$b yMin] > $wy1} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                dict set nets [$net getName] $net
            }
            break
        }
    }
    return $nets
}

# Fill and the supply connections, the database and its SDC, then the
# timing with parasitics extracted from the new routing, as a report only:
# the database is written before extraction, which changes its wires (see
# flow/eco_extract.tcl).
proc finish_and_report {block} {
    lassign [wired_nets $block] wired bare
    puts "ECO: after detailed routing, $wired nets with wires, $bare without"
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    write_db $::env(ECO_OUT)
    define_corners slow fast
    foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
    foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
    set ::clock_tree_built 1
    read_sdc $::env(CSB_SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
    source $::env(LAYER_PARASITICS_FILE)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(RESULTS_DIR) eco.spef]
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
    puts "ECO: after repair and routing"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}
