# ============================================================================
# compare_pins.tcl  Pins of the reduced outline against the full one
# ============================================================================

set failures 0
proc failure {rule detail} {
    global failures
    puts "FAIL $rule: $detail"
    incr failures
}

proc finish {} {
    global failures
    if {$failures} {
        puts "PINS FAIL: $failures failures"
        exit 1
    }
}

# A layout is a database, or a DEF read with the platform's technology LEF
proc read_layout {path} {
    if {![file readable $path]} {
        error "no such file"
    }
    set db [odb::dbDatabase_create]
    if {[string match -nocase *.def $path]} {
        odb::read_lef $db $::env(TECH_LEF)
        odb::read_def [$db getTech] $path
    } else {
        odb::read_db $db $path
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "no design in it"
    }
    return [$chip getBlock]
}

proc microns {dbu values} {
    join [lmap value $values { format %.3f [expr {$value / double($dbu)}] }] " "
}

# Edge and shapes of every signal pin, by name, with the edge taken from the
# first shape against the die
proc pins_of {label block} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set pins [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set shapes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {![llength $shapes]} {
            failure unplaced "$name has no pin shape in the $label outline"
            dict set pins $name {none {}}
            continue
        }
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        if {$x0 == [$die xMin]} {
            set edge west
        } elseif {$x1 == [$die xMax]} {
            set edge east
        } elseif {$y1 == [$die yMax]} {
            set edge north
        } elseif {$y0 == [$die yMin]} {
            set edge south
        } else {
            failure edge "$name ($layer [microns $dbu [list $x0 $y0 $x1 $y1]]) lies on no edge of the $label die"
            set edge none
        }
        dict set pins $name [list $edge [lsort $shapes]]
    }
    return $pins
}

proc describe {dbu shapes} {
    join [lmap shape $shapes { format "%s (%s)" [lindex $shape 0] [microns $dbu [lrange $shape 1 end]] }] ", "
}

# South pins of one outline, from west to east
proc south_order {pins} {
    set places {}
    dict for {name pin} $pins {
        lassign $pin edge shapes
        if {$edge ne "south"} continue
        lassign [lindex $shapes 0] layer x0 y0 x1 y1
        lappend places [list [expr {$x0 + $x1}] $name]
    }
    lmap place [lsort -integer -index 0 $places] { lindex $place 1 }
}

# ============================================================================
# Layouts
# ============================================================================

set blocks [dict create]
foreach {label variable} {full PINS_FULL reduced PINS_REDUCED} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        failure read "$variable is not set"
        continue
    }
    set path $::env($variable)
    if {[catch {read_layout $path} result]} {
        failure read "cannot read the $label outline's layout $path: $result"
        continue
    }
    dict set blocks $label $result
    puts "Layout: $label outline from $path"
}
if {![info exists ::env(STRIP_HEIGHT)] || ![string is double -strict $::env(STRIP_HEIGHT)]} {
    failure strip "STRIP_HEIGHT is not a number"
}
finish

set full_block    [dict get $blocks full]
set reduced_block [dict get $blocks reduced]
set dbu [[$full_block getTech] getDbUnitsPerMicron]
if {[[$reduced_block getTech] getDbUnitsPerMicron] != $dbu} {
    failure read "the outlines have [[$reduced_block getTech] getDbUnitsPerMicron] and $dbu units a micron"
    finish
}
set strip [expr {round($::env(STRIP_HEIGHT) * $dbu)}]
if {abs($::env(STRIP_HEIGHT) * $dbu - $strip) > 1e-6 || $strip <= 0} {
    failure strip "$::env(STRIP_HEIGHT) um is not a positive whole number of database units"
    finish
}
puts "Strip: [microns $dbu $strip] um"

set full    [pins_of full $full_block]
set reduced [pins_of reduced $reduced_block]

# ============================================================================
# Ports and edges
# ============================================================================

foreach {label pins other} [list full $full reduced reduced $reduced full] {
    foreach name [dict keys $pins] {
        if {![dict exists [set $other] $name]} {
            failure pin_set "$name is only in the $label outline"
        }
    }
}

foreach label {full reduced} {
    set counts($label) [dict create west 0 north 0 east 0 south 0]
    dict for {name pin} [set $label] {
        set edge [lindex $pin 0]
        if {$edge ne "none"} { dict incr counts($label) $edge }
    }
    dict for {edge count} $counts($label) {
        if {!$count} {
            failure side "$edge edge of the $label outline has no pin"
        }
    }
}

# ============================================================================
# Pins
# ============================================================================

# West, north and east pins keep name, layer and box. South pins keep them
# raised by exactly the strip.
dict for {name pin} $full {
    if {![dict exists $reduced $name]} continue
    lassign $pin edge shapes
    lassign [dict get $reduced $name] reduced_edge reduced_shapes
    if {$edge eq "none" || $reduced_edge eq "none"} continue
    if {$edge ne "south"} {
        if {$reduced_edge ne $edge || $reduced_shapes ne $shapes} {
            failure $edge "$name moved from [describe $dbu $shapes] to [describe $dbu $reduced_shapes] on the $reduced_edge edge"
        }
        continue
    }
    set expected [lsort [lmap shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        list $layer $x0 [expr {$y0 + $strip}] $x1 [expr {$y1 + $strip}]
    }]]
    if {$reduced_edge ne "south" || $reduced_shapes ne $expected} {
        lassign [lindex $shapes 0] layer x0 y0
        lassign [lindex $reduced_shapes 0] reduced_layer reduced_x0 reduced_y0
        set dx [microns $dbu [expr {$reduced_x0 - $x0}]]
        set dy [microns $dbu [expr {$reduced_y0 - $y0}]]
        failure south "$name at [describe $dbu $reduced_shapes] on the $reduced_edge edge, expected [describe $dbu $expected]\
            (moved by $dx um in x and $dy um in y)"
    }
}

set full_order    [south_order $full]
set reduced_order [south_order $reduced]
if {$full_order ne $reduced_order} {
    set position 0
    while {[lindex $full_order $position] eq [lindex $reduced_order $position]} { incr position }
    failure south_order "position [expr {$position + 1}] from the west holds [lindex $full_order $position] in the full outline,\
        [lindex $reduced_order $position] in the reduced"
}

finish
dict with counts(full) {}
puts "PINS PASS: [dict size $full] pins, $west west, $north north and $east east identical,\
      $south south raised by [microns $dbu $strip] um in order"
exit 0
