# ============================================================================
# macros.tcl  Placement of the store, context and leftover macros
# ============================================================================

source $::env(CSB_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set halo  $outline::halo

proc area_of {db name} {
    set master [$db findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

set store   [outline::macros $block store]
set context [outline::macros $block context]
set funnel  [outline::macros $block funnel]
foreach {group found expected} [list store $store 15 context $context 1 funnel $funnel 4] {
    if {[llength $found] != $expected} {
        error "macros: $expected $group macros expected, [llength $found] found"
    }
}

# ============================================================================
# Channel width
# ============================================================================

# Each channel takes the pins of one macro column: a hold buffer chain of
# five cells on every input and a register on every output, at 45% density.
set master   [[lindex $store 0 end] getMaster]
set width    [expr {[$master getWidth] / double($dbu)}]
set height   [expr {[$master getHeight] / double($dbu)}]
set inputs   0
set outputs  0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL" || [string match *clk [$mterm getName]]} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } else { incr outputs }
}
set need    [expr {3 * ($inputs * 5 * [area_of $db BUFx2_ASAP7_75t_L] + $outputs * [area_of $db SDFHx1_ASAP7_75t_L])}]
set channel [expr {ceil($need / (0.45 * 3 * $height) / $outline::site_width) * $outline::site_width}]
set channel [expr {max($channel, 2 * $halo)}]
puts "Macros: channel of [format %.3f $channel] um for $inputs inputs and $outputs outputs a macro"

# ============================================================================
# Elastic store
# ============================================================================

# Five columns of three banks, mirrored so that the pins face east, with the
# channel of each column on its east side and the block ending one halo west
# of the keep-out
set pitch   [expr {$width + $channel}]
set store_x [expr {$outline::keepout_x0 - $halo - 5 * $pitch}]
foreach entry $store {
    lassign $entry bank column inst
    set x [expr {$store_x + $column * $pitch}]
    set y [expr {$outline::macro_y0 + $bank * $height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
}
set stack_top [expr {$outline::macro_y0 + 3 * $height}]
puts "Macros: store from x = [format %.3f $store_x] to [format %.3f [expr {$store_x + 5 * $pitch}]],\
      y = [format %.3f $outline::macro_y0] to [format %.3f $stack_top]"

# Vertical budget of the reduced outline: strip, halo, stack, halo and rows
set rows_above [expr {$outline::core_y1 - $stack_top - $halo}]
if {$rows_above < 10 * $outline::row_pair} {
    error "macros: the store leaves only [format %.3f $rows_above] um of rows above it"
}
puts "Macros: [format %.3f $rows_above] um of rows above the store"

# ============================================================================
# Phase contexts and leftover words
# ============================================================================

# The context macro sits south of the keep-out's west edge, pins east toward
# the phase bank
set inst [lindex $context 0 end]
place_macro -macro_name [$inst getName] -location [list $outline::phase_x0 $outline::macro_y0] -orientation MY

# The four leftover macros form a row in the south of the east third, pins
# west toward the merge, each behind its own channel
set master [[lindex $funnel 0 end] getMaster]
set width  [expr {[$master getWidth] / double($dbu)}]
set pitch  [expr {$width + $channel}]
foreach entry $funnel {
    lassign $entry part inst
    set x [expr {2 * $outline::third + $channel + $part * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $x $outline::macro_y0] -orientation R0
}

# ============================================================================
# Legality
# ============================================================================

set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [lmap value $corners { expr {$value / double($dbu)} }] x0 y0 x1 y1
    if {$x0 < $outline::core_x0 || $x1 > $outline::core_x1 || $y1 > $outline::core_y1 || $y0 < $outline::strip + $outline::margin} {
        error "macros: [$inst getName] leaves the core of the reduced outline"
    }
    if {$x1 > $outline::keepout_x0 && $y1 > $outline::keepout_y0} {
        error "macros: [$inst getName] enters the keep-out"
    }
    foreach other $boxes {
        lassign $other name ox0 oy0 ox1 oy1
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
            error "macros: [$inst getName] overlaps $name"
        }
    }
    lappend boxes [list [$inst getName] $x0 $y0 $x1 $y1]
}
puts "Macros: [llength $boxes] placed"
