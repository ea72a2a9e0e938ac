# ============================================================================
# vt_eco.tcl  Threshold-voltage ECO on a routed block
# ============================================================================

# Run through the flow's 'run' target: for the reduced outline in place of
# flow/eco.tcl and flow/eco_route.tcl, after the cleanup stage and on
# parasitics extracted from its result (make eco OUTLINE=reduced), and for the
# full outline as the ECO's last step, on its routed and cleaned result with
# the parasitics of that routing (flow/eco_router.tcl writes them). For the
# full outline its port-register step is the one that counts, since the
# repair of flow/eco.tcl does not see port skew (record of run r22,
# section 4). It changes no placement and no wire: each change replaces a cell by its
# twin of another threshold voltage (the _R, _L and _SL masters of one cell
# have the same size and pin shapes, which the script checks), so the
# detailed route, fill and supply connections stand as routed.
#
# Why not the full outline's ECO: on the reduced outline's routed block its
# repair closed timing with 43 new or resized cells, but the ECO's router
# stopped with DRT-1231 (pin without access point) at untouched scan pins in
# each of three attempts (record of run r19-reduced, section 3). The misses
# there are few: 11 setup endpoints (worst -13.52 ps) and 6 hold endpoints
# (worst -5.56 ps), on paths whose other side has from 25 to over 300 ps.
#
# Method: first the clock of each port register far from the port
# registers' mean is brought back toward it (its reason is given there).
# Then, one endpoint at a time and greedy: for the worst setup path, each
# data-path cell, the launching register included, is tried at the next
# faster voltage, and the swap that gains the most at the endpoint is kept,
# so long as the worst hold slack does not fall below the margin (or below
# its value before, where that is lower). For the worst hold path, cells are
# tried at the next slower voltage, with the same rule for setup; the
# capturing register and the last clock buffer ahead of it are also tried at
# the next faster voltage, which moves the capturing edge earlier. An
# endpoint that no swap improves is reported and left. Last, the driver of
# each pin over its slew limit is tried at the next faster voltage, twice
# at most. The stage then ends with the worst slacks printed, and sign-off
# judges the result.
#
# Inputs (environment): ECO_DB, the routed database; ECO_SPEF, its
# parasitics (flow/eco_extract.tcl); ECO_OUT, the database written, with its
# SDC beside it; ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in ps (5 each);
# ECO_PORT_SKEW_MARGIN in ps (12). With ECO_REPAIR_ONLY = 1 (make eco-repair)
# nothing is written.

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]
set hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]

define_corners slow fast
foreach {corner files} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    foreach lib $files { read_liberty -corner $corner $lib }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_sdc $::env(CSB_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {![file exists $::env(ECO_SPEF)]} { error "ECO: parasitics $::env(ECO_SPEF) not found" }
# Each corner is given the parasitics by name, as sign-off gives them
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_SPEF) }

puts "ECO: before the threshold-voltage swaps"
report_worst_slack -max
report_worst_slack -min
report_tns

# ============================================================================
# Swaps
# ============================================================================

source [file join [file dirname [file normalize [info script]]] vt_twins.tcl]

# Each swapped cell's first master and its last, for the summary
set swaps [dict create]
proc note_swap {name old twin} {
    if {[dict exists $::swaps $name]} { set old [lindex [dict get $::swaps $name] 0] }
    dict set ::swaps $name [list $old $twin]
}

# An endpoint is a register's pin or an output port
proc endpoint_object {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports $name] }
    return $pin
}
proc endpoint_slack {name kind} {
    return [get_property [endpoint_object $name] [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
}

# Instances of a path's data cells, from the launching register on
proc path_insts {path} {
    set insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        # A port has no cell
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        if {[lsearch -exact $insts $cell] < 0} { lappend insts $cell }
    }
    return $insts
}

# The capturing register of a hold path and the clock buffer that drives
# its clock pin (CLK on every register of the kit)
proc capture_insts {endpoint} {
    set cell [get_cells -quiet -of_objects [endpoint_object $endpoint]]
    if {$cell eq ""} { return {} }
    set insts [list $cell]
    set clk [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"]
    if {$clk eq ""} { return $insts }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clk] -filter "direction==output"] {
        lappend insts [get_cells -of_objects $driver]
    }
    return $insts
}

# One greedy step at the worst path of one kind. Each candidate is a pair of
# instance and step; the best is kept if it gains at the endpoint without
# taking either kind's worst slack below its floor: the margin, or the worst
# slack before the try where that is lower. A swap in the clock path can
# lose at other endpoints, which the floor of its own kind catches. Returns
# the gain, or 0 where nothing helped.
proc best_swap {kind endpoint candidates} {
    set other [expr {$kind eq "max" ? "min" : "max"}]
    set margin [expr {$kind eq "max" ? $::hold_margin : $::setup_margin}]
    set own_margin [expr {$kind eq "max" ? $::setup_margin : $::hold_margin}]
    set floor [expr {min($margin, [worst_slack -$other])}]
    set own_floor [expr {min($own_margin, [worst_slack -$kind])}]
    set before [endpoint_slack $endpoint $kind]
    set best ""
    set best_gain 0.05
    foreach {inst step} $candidates {
        set twin [vt_twin [[master_of $inst] getName] $step]
        if {$twin eq ""} continue
        set old [swap $inst $twin]
        set gain [expr {[endpoint_slack $endpoint $kind] - $before}]
        set other_worst [worst_slack -$other]
        set own_worst [worst_slack -$kind]
        swap $inst $old
        if {$other_worst < $floor || $own_worst < $own_floor || $gain <= $best_gain} continue
        set best [list $inst $twin]
        set best_gain $gain
    }
    if {$best eq ""} { return 0 }
    lassign $best inst twin
    set old [swap $inst $twin]
    note_swap [get_full_name $inst] $old $twin
    puts [format "ECO: %s %s -> %s, %+.2f ps at %s (%s)" [get_full_name $inst] $old $twin $best_gain $endpoint $kind]
    return $best_gain
}

# Port registers whose clock strays from the mean: sign-off holds every
# register on a port path within 5% of the period of the mean arrival
# (clocks, port_skew; 47.05 ps), and the first sign-off of run r20-reduced
# found one of 660 at 57.67 ps. The mean is that of all the clock's
# registers, as sign-off's report gives it, and scan inputs and outputs
# are ports too (record of run r22, section 4). Each register beyond
# its limit (below) gets its clock buffers, from the leaf up and at most
# four, swapped to faster twins (late registers) or slower ones (early
# registers) until it is back within it, so long as neither worst slack
# falls below its floor. Done first, so that the timing steps below see the
# new tree.

proc clock_buffers {cell} {
    set buffers {}
    set pin [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    while {[llength $buffers] < 4} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} break
        set buffer [get_cells -of_objects $driver]
        if {![string match BUF* [get_property $buffer ref_name]]} break
        lappend buffers $buffer
        set pin [get_pins -of_objects $buffer -filter "lib_pin_name==A"]
    }
    return $buffers
}

# Registers that capture from a data input or launch to a data output, by
# the netlist's logic cones; clocks, resets and the scan enable aside
proc cone_registers {nets forward} {
    set seen [dict create]
    set registers [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]]} continue
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                dict set registers [$inst getName] 1
                continue
            }
            if {[[$inst getMaster] isBlock] || [string match ICG* $master]} continue
            foreach other [$inst getITerms] {
                if {$forward ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
                set next [$other getNet]
                if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} { lappend nets $next }
            }
        }
    }
    return $registers
}
set input_nets {}
set output_nets {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(clk_|rst_|scan_en$)} [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend input_nets [$bterm getNet] }
    if {[$bterm getIoType] eq "OUTPUT"} { lappend output_nets [$bterm getNet] }
}
set on_port_paths [dict merge [cone_registers $input_nets 1] [cone_registers $output_nets 0]]
# Each clock's registers are held to its own mean, within 5% of its period
# or 30 ps, whichever is more, less ECO_PORT_SKEW_MARGIN (12 ps: 35 ps at
# clk_core) for the difference from sign-off's view
set port_skew_margin [expr {[info exists ::env(ECO_PORT_SKEW_MARGIN)] ? $::env(ECO_PORT_SKEW_MARGIN) : 12}]
set port_registers [dict create]
set clock_pins [dict create]
foreach cell [get_cells -filter "ref_name=~SDFH*" *] {
    set clk [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
    set clock [get_full_name [get_property $clk clocks]]
    dict lappend clock_pins $clock $clk
    set name [[sta::sta_to_db_inst $cell] getName]
    if {![dict exists $on_port_paths $name]} continue
    dict set port_registers $clock $name [list $cell $clk]
}

proc arrival {pin} { return [get_property $pin arrival_max_rise] }

dict for {clock registers} $port_registers {
    set limit [expr {max(0.05 * [get_property [get_clocks $clock] period], 30) - $port_skew_margin}]
    set sum 0.0
    foreach clk [dict get $clock_pins $clock] {
        set sum [expr {$sum + [arrival $clk]}]
    }
    set mean [expr {$sum / [llength [dict get $clock_pins $clock]]}]
    puts [format "ECO: %s, %d port registers of %d, mean clock arrival of all %.2f ps at the slow corner, held within %.2f ps" \
        $clock [dict size $registers] [llength [dict get $clock_pins $clock]] $mean $limit]

    dict for {name entry} $registers {
        lassign $entry cell clk
        set offset [expr {[arrival $clk] - $mean}]
        if {abs($offset) <= $limit} continue
        set step [expr {$offset > 0 ? 1 : -1}]
        puts [format "ECO: clock of %s %+.2f ps from the mean" $name $offset]
        foreach buffer [clock_buffers $cell] {
            if {abs([arrival $clk] - $mean) <= $limit} break
            set twin [vt_twin [[master_of $buffer] getName] $step]
            if {$twin eq ""} continue
            set old [swap_under_floors $buffer $twin $setup_margin $hold_margin]
            if {$old eq ""} continue
            note_swap [get_full_name $buffer] $old $twin
            puts "ECO: [get_full_name $buffer] $old -> $twin, for the clock of $name"
        }
        puts [format "ECO: clock of %s now %+.2f ps from the mean" $name [expr {[arrival $clk] - $mean}]]
    }
    set spread [lmap entry [dict values $registers] { expr {[arrival [lindex $entry 1]] - $mean} }]
    puts [format "ECO: %s port register clocks from %+.2f to %+.2f ps of the first mean" $clock \
        [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread]]
}

# Setup first, then hold; an endpoint where no swap gains is left and
# reported
foreach kind {max min} {
    set margin [expr {$kind eq "max" ? $setup_margin : $hold_margin}]
    set step [expr {$kind eq "max" ? 1 : -1}]
    set stuck {}
    for {set round 0} {$round < 400} {incr round} {
        set paths [find_timing_paths -path_delay $kind -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $margin]
        set path ""
        foreach candidate $paths {
            set endpoint [get_full_name [get_property $candidate endpoint]]
            if {[lsearch -exact $stuck $endpoint] < 0} { set path $candidate; break }
        }
        if {$path eq ""} break
        set candidates {}
        foreach inst [path_insts $path] { lappend candidates $inst $step }
        if {$kind eq "min"} {
            foreach inst [capture_insts $endpoint] { lappend candidates $inst 1 }
        }
        if {[best_swap $kind $endpoint $candidates] == 0} {
            puts [format "ECO: no swap gains at %s (%s, %.2f ps)" $endpoint $kind \
                [endpoint_slack $endpoint $kind]]
            lappend stuck $endpoint
        }
    }
}

# Slew: the driver of a pin over its limit is swapped to its faster twin,
# twice at most, under the same slack floors
foreach kept [swap_slew_drivers $setup_margin $hold_margin] { note_swap {*}$kept }

# ============================================================================
# Result
# ============================================================================

set count [dict create]
dict for {name change} $swaps { dict incr count [join $change " -> "] }
puts "ECO: [dict size $swaps] cells swapped to another threshold voltage, none moved or resized"
dict for {change n} $count { puts "ECO:   $n x $change" }
puts "ECO: after the threshold-voltage swaps"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
    puts "ECO: repair only, nothing written"
    exit 0
}
write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
