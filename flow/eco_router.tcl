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

# Markers against an obstruction: the router's last report names an
# obstruction among a marker's sources where a wire or a via's enclosure
# came too close to the keep-out's blockage. For each such marker, the
# edge of the obstruction that it lies against gets a temporary guard on
# the via layers that join the marker's metal to the layers next to it
# (V2 to V6; V1 stays open for the cells' pins): an obstruction $width um
# wide along that whole edge, outside it. A via on the track next to the
# edge then cannot be placed, while wires may still run on that track.
# Returns the guards as a list of {obstruction layer xMin yMin xMax yMax},
# one for each edge and layer. A marker without its box or layer, or one
# whose obstruction is not found, stops the session.
proc obstruction_guards {block drc_report width} {
    set f [open $drc_report]
    set text [read $f]
    close $f
    set dbu [$block getDbUnitsPerMicron]
    set tech [[$block getDataBase] getTech]
    set w [expr {round($width * $dbu)}]
    set near [expr {round(0.05 * $dbu)}]
    set guards [dict create]
    set chunks [lrange [split [string map [list "violation type:" "\x01"] $text] "\x01"] 1 end]
    foreach chunk $chunks {
        if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $chunk - x0 y0 x1 y1 layer_name]} {
            error "ECO: $drc_report has a marker without a box: [string range $chunk 0 80]"
        }
        if {![string match "*obstruction:*" $chunk]} continue
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} { error "ECO: layer $layer_name of $drc_report not found" }
        lassign [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]] mx0 my0 mx1 my1
        # The obstruction on the marker's layer that the marker touches
        set edge ""
        foreach obstruction [$block getObstructions] {
            set b [$obstruction getBBox]
            if {[$b getTechLayer] ne $layer} continue
            lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] ox0 oy0 ox1 oy1
            if {$mx1 < $ox0 - $near || $mx0 > $ox1 + $near || $my1 < $oy0 - $near || $my0 > $oy1 + $near} continue
            if {$mx1 <= $ox0 + $near && $mx0 < $ox0} {
                set edge [list [expr {$ox0 - $w}] $oy0 $ox0 $oy1]
            } elseif {$mx0 >= $ox1 - $near && $mx1 > $ox1} {
                set edge [list $ox1 $oy0 [expr {$ox1 + $w}] $oy1]
            } elseif {$my1 <= $oy0 + $near && $my0 < $oy0} {
                set edge [list $ox0 [expr {$oy0 - $w}] $ox1 $oy0]
            } elseif {$my0 >= $oy1 - $near && $my1 > $oy1} {
                set edge [list $ox0 $oy1 $ox1 [expr {$oy1 + $w}]]
            } else {
                continue
            }
            break
        }
        if {$edge eq ""} { error "ECO: no obstruction edge on $layer_name at the marker ($x0, $y0) of $drc_report" }
        if {[$layer getType] eq "CUT"} {
            set cuts [list $layer]
        } else {
            set cuts [list [$layer getLowerLayer] [$layer getUpperLayer]]
        }
        foreach cut $cuts {
            if {$cut eq "NULL" || [$cut getName] ni {V2 V3 V4 V5 V6}} continue
            dict set guards [list [$cut getName] {*}$edge] $cut
        }
    }
    set result {}
    dict for {key cut} $guards {
        set obstruction [odb::dbObstruction_create $block $cut {*}[lrange $key 1 end]]
        lappend result [list $obstruction {*}$key]
    }
    return $result
}

# The signal nets with a via within $reach um of a guard on its layer, read
# from each wire's path.
proc nets_at_guards {block guards reach} {
    set dbu [$block getDbUnitsPerMicron]
    set r [expr {round($reach * $dbu)}]
    set nets [dict create]
    if {[llength $guards] == 0} { return $nets }
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set last {}
        set hit 0
        while {!$hit} {
            set op [$decoder next]
            if {$op == 12} break
            if {$op == 4 || $op == 5} { set last [$decoder getPoint]; continue }
            if {($op != 6 && $op != 7) || $last eq ""} continue
            set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
            set cut [[[$via getBottomLayer] getUpperLayer] getName]
            lassign $last px py
            foreach g $guards {
                lassign $g - gl gx0 gy0 gx1 gy1
                if {$gl ne $cut} continue
                if {$px + $r < $gx0 || $px - $r > $gx1 || $py + $r < $gy0 || $py - $r > $gy1} continue
                set hit 1
                break
            }
        }
        if {$hit} { dict set nets [$net getName] $net }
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
