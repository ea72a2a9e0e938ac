# ============================================================================
# derive_outline.tcl  Full and reduced outlines from the measured area
# ============================================================================

# Run in openroad with the flow's settings in the environment. CHECK_DB is the
# floorplan of the frozen netlist with scan flops in (2_floorplan.odb). The
# area of its cells and macros gives the 2:1 outline whose core, less the
# keep-out, they fill to FLOORPLAN_UTILIZATION percent, with a height of whole
# row pairs; and the reduced outline's strip, the multiple of 8.64 um nearest
# to 7% of that free area. The keep-out and margin follow outline.tcl.

set row_pair   0.54
set site_width 0.054
set strip_unit 8.64
set margin     $::env(BLOCK_MARGIN)
set goal       $::env(FLOORPLAN_UTILIZATION)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$cell_area <= 0 || $macros == 0 || $scan_flops == 0} {
    error "derive_outline: $::env(CHECK_DB) has no cells, macros or scan flops ($cell_area um2, $macros macros, $scan_flops scan flops)"
}
set used [expr {$cell_area + $macro_area}]

# Core less keep-out of a width and height, keep-out as in outline.tcl
proc free_area {width height} {
    global margin site_width row_pair
    set keepout_x0 [expr {$margin + floor((0.6 * $width - $margin) / $site_width + 1e-6) * $site_width}]
    set keepout_y0 [expr {$margin + floor((0.75 * $height - $margin) / $row_pair + 1e-6) * $row_pair}]
    set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
    expr {$core - ($width - $margin - $keepout_x0) * ($height - $margin - $keepout_y0)}
}

# Heights of whole row pairs around the estimate, nearest utilization first
set estimate [expr {sqrt($used / ($goal / 100.0) / 1.8)}]
set best ""
for {set pairs [expr {int($estimate / $row_pair) - 20}]} {$pairs <= int($estimate / $row_pair) + 20} {incr pairs} {
    set height [expr {$pairs * $row_pair}]
    set width  [expr {2 * $height}]
    set utilization [expr {100.0 * $used / [free_area $width $height]}]
    if {$best eq "" || abs($utilization - $goal) < abs([lindex $best 2] - $goal)} {
        set best [list $width $height $utilization]
    }
}
lassign $best width height utilization
set free [free_area $width $height]

# Strip: the multiple of 8.64 um whose removed area is nearest to 7%
set core_width [expr {$width - 2 * $margin}]
set strip [expr {max(1, round(0.07 * $free / $core_width / $strip_unit)) * $strip_unit}]
set removed [expr {100.0 * $strip * $core_width / $free}]

puts [format "Measured: cells %.0f um2 with %d scan flops, %d macros %.0f um2, total %.0f um2" \
          $cell_area $scan_flops $macros $macro_area $used]
puts [format "Full outline: %.2f x %.2f um, %d row pairs, core less keep-out %.0f um2, utilization %.2f%%" \
          $width $height [expr {round($height / $row_pair)}] $free $utilization]
puts [format "Reduced outline: strip %.2f um (%d x %.2f), removes %.1f%% of the free area, utilization %.2f%%" \
          $strip [expr {round($strip / $strip_unit)}] $strip_unit $removed [expr {100.0 * $used / ($free - $strip * $core_width)}]]
puts [format "BLOCK_WIDTH = %.2f" $width]
puts [format "BLOCK_HEIGHT = %.2f" $height]
puts [format "STRIP_HEIGHT = %.2f" $strip]
