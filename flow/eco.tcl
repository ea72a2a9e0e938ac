# ============================================================================
# eco.tcl  Timing and slew ECO on the routed database
# ============================================================================

# Run through the flow's 'run' target (make eco). ECO_DB is the routed
# database (5_route.odb); the repaired one goes to ECO_REPAIRED in the ECO
# variant, whose routing, final report and GDS follow. Timing uses the
# flow's constraints on the built tree and parasitics of the routing, read
# from SPEF at the slow and fast corners: ECO_SPEF, which flow/eco_extract.tcl
# writes in a session of its own, or with ECO_SPEF_DIR set, the sign-off
# run's SS.spef and FF.spef from that folder. Parasitics are never extracted
# in this session: on the routed block of run r14, a database written after
# extraction in the same session made the router's first pass report
# 2,125,585 violations at 30%, where the same block unextracted gives 1,216
# (record of run r14, section 7). Slew is repaired first (pins over the
# limit only), then hold with setup free to fall to zero, then setup; each
# hold endpoint that the repair leaves gets a delay cell. Cells that the
# repair does not touch are locked while the detailed placer legalizes the
# new and resized ones, so that only those move. The nets of every new,
# resized or moved cell lose their wires; global routing is redone for those
# nets only, and the database is written to ECO_REPAIRED. Detailed routing
# and fill follow in flow/eco_route.tcl, in a session of its own: with the
# timer and both corners' parasitics loaded beside it, the router reached
# 46.9 GB on the routed block of run r14.
# With ECO_REPAIR_ONLY = 1 the stage ends after the repair and placement and
# writes nothing, to judge a repair before routing it.

set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(CSB_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)

if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    foreach {corner file} {slow SS.spef fast FF.spef} {
        set spef [file join $::env(ECO_SPEF_DIR) $file]
        if {![file exists $spef]} { error "ECO: $spef not found" }
        read_spef -corner $corner $spef
    }
} elseif {[info exists ::env(ECO_SPEF)] && [file exists $::env(ECO_SPEF)]} {
    # Each corner is given the parasitics by name, as sign-off gives them
    foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }
} else {
    error "ECO: no parasitics: set ECO_SPEF (flow/eco_extract.tcl writes it) or ECO_SPEF_DIR"
}
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# ============================================================================
# Repair
# ============================================================================

# Each cell's master and place, and the net on each of its pins: setup
# repair swaps commutative input pins, which changes neither (one swap in
# r14's ECO)
proc pin_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return $nets
}
set placed [dict create]
set wired [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    dict set wired [$inst getName] [pin_nets $inst]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)

# The delay cells are free for the hold repair alone: repair_design would
# take them as wire buffers, slow ones on critical paths (record of run
# r22, section 4).
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Buffers go only where a pin is over its slew or capacitance limit, with
# no margin: repeaters on long nets under the limits bring new wires that
# the router, on a routed block, does not route clean (record of run r22,
# section 4). Sign-off judges slew at its own limit.
global_route -start_incremental
repair_design -slew_margin 0 -cap_margin 0 -verbose
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
set_dont_use $delay_cells
# Without the critical-path threshold-voltage swap, which ends the repair:
# at the reduced outline's global routing it swapped about 650 cells after
# the last pass and took the worst slack from +8.0 to -14.0 ps (record of
# run r17-reduced, section 3)
repair_timing -setup -setup_margin $setup_margin -hold_margin 0 -max_iterations 300 \
    -skip_crit_vt_swap -verbose
# No second repair_design after setup repair: after the hold repair's
# buffers it can stop with RSZ-0074 (no tree from the global routes of a
# net). Setup repair's swaps raise input capacitance, so the report below
# lists any pin over its limit, and the threshold-voltage step at the end
# of the ECO (eco/vt_eco.tcl) swaps the driver of each.

# ============================================================================
# Hold endpoints that the repair leaves
# ============================================================================

# repair_timing -hold can leave endpoints under the margin (RSZ-0064). Each
# endpoint still under the hold margin gets a delay cell (HB1xp67, RVT)
# ahead of its own pin, the other loads of its net unchanged, where the
# setup slack at that pin is at least 50 ps. One round only: once the cell
# is in, its nets have no parasitics from the routing and the timer reads
# the wire-load model, under which the driver's load falls and the
# endpoint looks earlier than it is, so a second round would add cells
# that are not needed. An endpoint left is printed; the ECO view's report
# and sign-off judge it.
set mend_cells [get_lib_cells */HB1xp67_ASAP7_75t_R]
if {[llength $mend_cells] == 0} { error "ECO: HB1xp67_ASAP7_75t_R not in the libraries" }
set mend_cell [lindex $mend_cells 0]
unset_dont_use $mend_cells
set mended 0
for {set round 1} {$round <= 1} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max [expr {$hold_margin - 0.001}] \
                  -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} break
    set inserted 0
    foreach path_end $ends {
        set pin [$path_end pin]
        set pin_name [get_full_name $pin]
        set hold [sta::time_sta_ui [$path_end slack]]
        set setup_ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
        set setup [expr {[llength $setup_ends] ? [sta::time_sta_ui [[lindex $setup_ends 0] slack]] : 1e9}]
        if {$setup < 50} {
            puts [format "ECO: hold %.2f ps at %s left, setup there %.2f ps" $hold $pin_name $setup]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: $pin_name has no net" }
        lassign [[$iterm getInst] getLocation] x y
        incr mended
        insert_buffer -buffer_cell $mend_cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
        puts [format "ECO: round %d, delay cell eco_hold_%d ahead of %s (hold %.2f ps, setup %.2f ps)" \
                  $round $mended $pin_name $hold $setup]
        incr inserted
    }
    if {$inserted == 0} break
}
set_dont_use $mend_cells
puts "ECO: $mended delay cells ahead of hold endpoints that the repair left"

# Unchanged cells are locked while the detailed placer legalizes the rest,
# with the padding that the flow's own legalizations use (one site on each
# side). Without it, r15's ECO could place new cells abutting old ones, and
# its router stopped with DRT-1231 (pin without access point) at two
# untouched scan pins, u_regs.g_client[16].map_entry[3] SE and
# u_store.write_word_w2[276] SI, the second with three of the new hold
# buffers beside it (record of run r15, section 5). That the abutment caused
# the stops is inferred, not shown.
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $placed $name]} continue
    if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Nets of every cell that is new, resized or moved lose their wires, a cell
# swapped in place to its twin of another threshold voltage too: with their
# wires kept, the router on a routed block left violations on such nets
# (record of run r22, section 4).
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
# A cell whose pin changed net, both nets, old and new; a removed cell, the
# nets that it had
set swapped 0
dict for {name before} $wired {
    set inst [$block findInst $name]
    set now [expr {$inst eq "NULL" ? [lrepeat [llength $before] ""] : [pin_nets $inst]}]
    if {$before eq $now} continue
    foreach old $before new $now {
        if {$old eq $new} continue
        incr swapped
        foreach net_name [list $old $new] {
            if {$net_name eq ""} continue
            set net [$block findNet $net_name]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched $net_name $net
        }
    }
}
# Nets that the route stage's last report names are routed again too
if {[info exists ::env(ECO_ROUTE_DRC)]} {
    if {![file exists $::env(ECO_ROUTE_DRC)]} { error "ECO: $::env(ECO_ROUTE_DRC) not found" }
    set f [open $::env(ECO_ROUTE_DRC)]
    set drc_nets [lsort -unique [regexp -all -inline {net:\S+} [read $f]]]
    close $f
    foreach item $drc_nets {
        set net_name [string range $item 4 end]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $net_name]] }
        if {$net eq "NULL"} { error "ECO: net $net_name of the route stage's report not found" }
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
        puts "ECO: [$net getName] routed again, named in the route stage's report"
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed cells new, resized or moved, $swapped pins changed net or were removed; [dict size $touched] nets rerouted"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
    puts "ECO: repair only, nothing routed or written"
    exit 0
}

global_route -end_incremental
write_db $::env(ECO_REPAIRED)
puts "ECO: repaired database written, routed in a session of its own (eco_route.tcl)"
