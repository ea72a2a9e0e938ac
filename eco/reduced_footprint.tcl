# ============================================================================
# reduced_footprint.tcl  Keep-out and copied pins of the reduced outline
# ============================================================================

source $::env(CSB_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]
lassign $outline::keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_box [lmap value $outline::keepout { expr {round($value * $dbu)} }]

if {!$outline::reduced} {
    error "reduced_footprint: OUTLINE is $::env(OUTLINE), not reduced"
}

# ============================================================================
# Keep-out
# ============================================================================

# Rows end at the keep-out, and the row just below it is cut as well, since
# the rail on its upper edge would straddle the keep-out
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

outline::block_routing $block
puts "Keep-out: $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1 blocked"

# ============================================================================
# Full outline
# ============================================================================

set full_path $::env(FULL_FLOORPLAN_DB)
if {![file readable $full_path]} {
    error "reduced_footprint: cannot read the full outline's floorplan $full_path"
}
set full_db [odb::dbDatabase_create]
odb::read_db $full_db $full_path
set full_block [[$full_db getChip] getBlock]
if {[[$full_db getTech] getDbUnitsPerMicron] != $dbu} {
    error "reduced_footprint: $full_path has [[$full_db getTech] getDbUnitsPerMicron] units a micron, not $dbu"
}

# The strip must be a whole number of database units, and the reduced die
# the full one less the strip at its lower edge
set strip [expr {round($outline::strip * $dbu)}]
if {abs($outline::strip * $dbu - $strip) > 1e-6} {
    error "reduced_footprint: strip of $outline::strip um is off the database grid"
}
set full_die [$full_block getDieArea]
set die      [$block getDieArea]
set expected [list [$full_die xMin] [expr {[$full_die yMin] + $strip}] [$full_die xMax] [$full_die yMax]]
set actual   [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {$actual ne $expected} {
    error "reduced_footprint: die $actual, expected the full die raised by the strip, $expected"
}
puts "Pins: taken from $full_path"

# ============================================================================
# Pins
# ============================================================================

# Every shape of a full outline's signal pin is copied with its layer and
# status. South pins rise by the strip, the others keep their boxes. The
# supply pins are the grid's own and come with it later.
set counts [dict create west 0 north 0 east 0 south 0]
foreach full_bterm [$full_block getBTerms] {
    if {[$full_bterm getSigType] in {POWER GROUND}} continue
    set name  [$full_bterm getName]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "reduced_footprint: port $name of the full outline is not in the netlist"
    }
    if {[llength [$bterm getBPins]]} {
        error "reduced_footprint: port $name is placed already"
    }
    set full_bpins [$full_bterm getBPins]
    if {![llength $full_bpins]} {
        error "reduced_footprint: port $name has no pin in the full outline"
    }

    set box [lindex [[lindex $full_bpins 0] getBoxes] 0]
    if {[$box xMin] == [$full_die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$full_die xMax]} {
        set edge east
    } elseif {[$box yMax] == [$full_die yMax]} {
        set edge north
    } elseif {[$box yMin] == [$full_die yMin]} {
        set edge south
    } else {
        error "reduced_footprint: pin $name lies on no edge of the full die"
    }
    set shift [expr {$edge eq "south" ? $strip : 0}]

    foreach full_bpin $full_bpins {
        set bpin [odb::dbBPin_create $bterm]
        foreach box [$full_bpin getBoxes] {
            set layer [$tech findLayer [[$box getTechLayer] getName]]
            odb::dbBox_create $bpin $layer \
                [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]
        }
        $bpin setPlacementStatus [$full_bpin getPlacementStatus]
    }
    dict incr counts $edge
}
dict for {edge count} $counts {
    if {!$count} {
        error "reduced_footprint: no pin on the $edge edge of the full outline"
    }
    puts "Pins: $count on the $edge edge"
}
puts "Pins: south pins raised by $outline::strip um, the others kept"

set loose [lmap bterm [$block getBTerms] { if {[llength [$bterm getBPins]]} continue; $bterm getName }]
if {[llength $loose]} {
    error "reduced_footprint: ports without a pin in the full outline: $loose"
}

odb::dbDatabase_destroy $full_db
