# ============================================================================
# footprint.tcl  Keep-out and pin placement
# ============================================================================

source $::env(CSB_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
lassign $outline::keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_box [lmap value $outline::keepout { expr {round($value * $dbu)} }]

# ============================================================================
# Keep-out
# ============================================================================

# Rows end at the keep-out, so no rail or cell enters it. The row just below
# it is cut too, because the rail on its upper edge would straddle the
# keep-out and be trimmed away under the cells.
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} continue
    set name   [$row getName]
    set site   [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {([lindex $keepout_box 0] - [lindex $origin 0]) / [$site getWidth]}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    incr cut
}
puts "Keep-out: $cut rows cut at x = $keepout_x0"

odb::dbBlockage_create $block {*}$keepout_box

# Obstructions on every routing and cut layer keep signal routing and the
# power grid out as well
outline::block_routing $block
puts "Keep-out: $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 blocked"

# ============================================================================
# Pins
# ============================================================================

set clearance 2.16
set lowest    [expr {$outline::strip + $outline::margin + $clearance}]
set spans [dict create \
    west  [list M4 [expr {$outline::core_y1 - $clearance}] $lowest] \
    east  [list M4 [expr {$keepout_y0 - $clearance}] $lowest] \
    north [list M5 $clearance [expr {$keepout_x0 - $clearance}]] \
    south [list M5 [expr {($outline::phase_x0 + 2 * $outline::third) / 2}] {}]]

foreach {edge names} $outline::edge_order {
    lassign [dict get $spans $edge] layer_name first last
    set layer [$tech findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set pitch [expr {[$layer getPitch] / double($dbu)}]
    if {$edge in {west east}} {
        set origin [expr {[lindex [$grid getGridY] 0] / double($dbu)}]
        set size   [list 0.192 [expr {[$layer getWidth] / double($dbu)}]]
    } else {
        set origin [expr {[lindex [$grid getGridX] 0] / double($dbu)}]
        set size   [list [expr {[$layer getWidth] / double($dbu)}] 0.192]
    }

    set terms [concat {*}[lmap name $names { outline::terminals $block $name }]]
    set count [llength $terms]
    if {$edge eq "south"} {
        set first [expr {$first - ($count - 1) * 0.48}]
        set last  [expr {$first + ($count - 1) * 0.96}]
    }
    set step  [expr {($last - $first) / double($count - 1)}]
    if {abs($step) < 2 * $pitch} {
        error "footprint: $count pins do not fit on the $edge edge"
    }

    set index 0
    foreach bterm $terms {
        set along [expr {$first + $index * $step}]
        set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $outline::width $along] }
            north { set location [list $along $outline::height] }
            south { set location [list $along $outline::bottom] }
        }
        place_pin -pin_name [$bterm getName] -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "Pins: $count on the $edge edge, [format %.3f [expr {abs($step)}]] um apart"
}

set loose [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]]} continue; $bterm getName }]
if {[llength $loose]} {
    error "footprint: ports without a place: $loose"
}
