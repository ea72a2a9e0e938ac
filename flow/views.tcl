# ============================================================================
# views.tcl  Abstract, netlist and parasitics of the routed block
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set views $::env(VIEWS_DIR)

# ============================================================================
# Abstract
# ============================================================================

# Pieces of each box that lie outside the cut, boxes as {x0 y0 x1 y1}
proc subtract {boxes cut} {
    lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
    set pieces {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$cut_x0 >= $x1 || $cut_x1 <= $x0 || $cut_y0 >= $y1 || $cut_y1 <= $y0} {
            lappend pieces $box
            continue
        }
        set middle_x0 [expr {max($x0, $cut_x0)}]
        set middle_x1 [expr {min($x1, $cut_x1)}]
        if {$cut_x0 > $x0} { lappend pieces [list $x0 $y0 $cut_x0 $y1] }
        if {$cut_x1 < $x1} { lappend pieces [list $cut_x1 $y0 $x1 $y1] }
        if {$cut_y0 > $y0} { lappend pieces [list $middle_x0 $y0 $middle_x1 $cut_y0] }
        if {$cut_y1 < $y1} { lappend pieces [list $middle_x0 $cut_y1 $middle_x1 $y1] }
    }
    return $pieces
}

set lef $views/kannur_csb.lef
write_abstract_lef -bloat_occupied_layers $lef

# Die and keep-out
set die      [$block getDieArea]
set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set keepouts [lmap blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} continue
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
if {[llength $keepouts] != 1} {
    error "views: [llength $keepouts] placement blockages in $::env(VIEWS_DB), expected the keep-out alone"
}
set keepout [lindex $keepouts 0]

# Each supply pin shape is cleared by its layer's spacing for a wire of its
# width and length, along its whole length to the die's edges, so that a top
# strap can come in from outside the outline and overlap it. The routing
# layer above gets the same opening, for the top's vias onto the pin.
set clearances [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer       [$box getTechLayer]
            set wire_width  [expr {min([$box getDX], [$box getDY])}]
            set wire_length [expr {max([$box getDX], [$box getDY])}]
            set spacing     [$layer getSpacing $wire_width $wire_length]
            if {[$box getDY] >= [$box getDX]} {
                set clearance [list [expr {[$box xMin] - $spacing}] [$die yMin] [expr {[$box xMax] + $spacing}] [$die yMax]]
            } else {
                set clearance [list [$die xMin] [expr {[$box yMin] - $spacing}] [$die xMax] [expr {[$box yMax] + $spacing}]]
            }
            dict lappend clearances [$layer getName] $clearance
            set above [$layer getUpperLayer]
            while {$above ne "NULL" && [$above getType] ne "ROUTING"} {
                set above [$above getUpperLayer]
            }
            if {$above ne "NULL"} {
                dict lappend clearances [$above getName] $clearance
            }
        }
    }
}

# write_abstract_lef obstructs the whole outline, keep-out and supply pins
# included. Each layer it obstructs is obstructed instead over the outline
# less the keep-out, which the top keeps for the line transmit PLL, and less
# the clearances, so that the top's grid can land on the pins.
set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

set obs_first [lsearch -exact $lines "  OBS"]
if {$obs_first < 0} {
    error "views: no OBS section in $lef"
}
set obs_last [lsearch -exact -start $obs_first $lines "  END"]
set obs_layers {}
foreach line [lrange $lines $obs_first $obs_last] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> name]} {
        lappend obs_layers $name
    }
}

set obs_lines [list "  OBS"]
set box_count 0
foreach name $obs_layers {
    set boxes [subtract [list $die_box] $keepout]
    if {[dict exists $clearances $name]} {
        foreach clearance [dict get $clearances $name] {
            set boxes [subtract $boxes $clearance]
        }
    }
    lappend obs_lines "    LAYER $name ;"
    foreach box $boxes {
        lappend obs_lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {$value / double($dbu)} }]]
        incr box_count
    }
}
lappend obs_lines "  END"
set lines [lreplace $lines $obs_first $obs_last {*}$obs_lines]
puts "Abstract: [llength $obs_layers] layers obstructed by $box_count boxes,\
    keep-out [lmap value $keepout { expr {$value / double($dbu)} }] open"

# write_abstract_lef takes SIZE from the die's upper corner and keeps the
# frame's coordinates, which would hand the reduced outline's strip to the
# block. Its abstract is moved so that the die's lower-left corner is the
# origin, and FOREIGN puts the GDS, which keeps the frame, back in place.
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
if {$x0 != 0 || $y0 != 0} {
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set lines [lmap line $lines {
        if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head xa ya xb yb tail]} {
            set line [format "%s%.3f %.3f %.3f %.3f%s" $head \
                [expr {$xa - $x0}] [expr {$ya - $y0}] [expr {$xb - $x0}] [expr {$yb - $y0}] $tail]
        } elseif {[regexp {^(\s*)SIZE } $line -> indent]} {
            set line [format "%sSIZE %.3f BY %.3f ;" $indent $width $height]
        } elseif {[regexp {^(\s*)FOREIGN (\S+) } $line -> indent name]} {
            set line [format "%sFOREIGN %s %.3f %.3f ;" $indent $name [expr {0.0 - $x0}] [expr {0.0 - $y0}]]
        }
        set line
    }]
    puts "Abstract: origin moved to the die's corner ($x0, $y0), size $width x $height"
}

set channel [open $lef w]
puts -nonewline $channel [join $lines \n]
close $channel

# ============================================================================
# Netlist
# ============================================================================

# Taps, fillers and decaps have no timing view and no signal pin, so they are
# left out and the netlist matches the models and the parasitics.
write_verilog -remove_cells [find_physical_only_masters] $views/kannur_csb.v

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so both corners' SPEF come from
# the same extraction.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/kannur_csb_ss.spef
write_spef $views/kannur_csb_ff.spef
