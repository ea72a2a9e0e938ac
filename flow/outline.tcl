# ============================================================================
# outline.tcl  Frame, keep-out, macro groups and pin order
# ============================================================================

# Everything here is in microns and is taken from the full outline, so that
# the reduced outline keeps the keep-out, the macros and the west, north and
# east pins exactly where they are.

namespace eval outline {
    variable width        $::env(BLOCK_WIDTH)
    variable height       $::env(BLOCK_HEIGHT)
    variable margin       $::env(BLOCK_MARGIN)
    variable strip        $::env(STRIP_HEIGHT)
    variable reduced      [expr {$::env(OUTLINE) eq "reduced"}]
    variable site_width   0.054
    variable row_pair     0.54
    variable m4_pitch     0.048
    variable halo         $::env(MACRO_HALO)

    # Full and current frames
    variable core_x0      $margin
    variable core_y0      $margin
    variable core_x1      [expr {$width - $margin}]
    variable core_y1      [expr {$height - $margin}]
    variable bottom       [expr {$reduced ? $strip : 0.0}]

    # Keep-out, 0.4 W by 0.25 H at the north-east corner, rounded outward to
    # the site and row-pair grid of the core
    variable keepout_x0   [expr {$core_x0 + floor((0.6 * $width - $core_x0) / $site_width + 1e-6) * $site_width}]
    variable keepout_y0   [expr {$core_y0 + floor((0.75 * $height - $core_y0) / $row_pair + 1e-6) * $row_pair}]
    variable keepout      [list $keepout_x0 $keepout_y0 $width $height]

    # Thirds of the width, and the phase bank at the keep-out's west edge
    variable third        [expr {$width / 3.0}]
    variable phase_x0     $keepout_x0

    # Macro rows start one halo above the reduced core, in both outlines
    variable macro_y0     [expr {ceil(($strip + $margin + $halo) / $m4_pitch - 1e-6) * $m4_pitch}]

    # Intended pin side of each macro group
    variable faces        {store east context east funnel west}

    # Port order along each edge: west and east from north to south, north
    # and south from west to east. Bits of a bus run from bit 0.
    variable edge_order {
        west  {in_valid in_client in_data in_mask gmp_valid gmp_client gmp_count}
        east  {out_valid out_client out_data out_mask}
        north {reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata clk_reg rst_reg_n
               clk_core rst_core_n scan_en scan_in scan_out}
        south {tx_valid tx_client tx_phase}
    }

    # Block terminals of a port or bus, bus bits in ascending order
    proc terminals {block name} {
        set bits {}
        foreach bterm [$block getBTerms] {
            set term [$bterm getName]
            if {$term eq $name} {
                return [list $bterm]
            }
            if {[regexp "^${name}\\\[(\[0-9\]+)\\\]\$" $term -> index]} {
                lappend bits [list $index $bterm]
            }
        }
        return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    }

    # Obstructions over the keep-out on every routing and cut layer
    proc block_routing {block} {
        set tech [[$block getDataBase] getTech]
        set dbu  [$tech getDbUnitsPerMicron]
        set box  [lmap value [set [namespace current]::keepout] { expr {round($value * $dbu)} }]
        foreach layer [$tech getLayers] {
            if {[$layer getType] ni {ROUTING CUT}} continue
            odb::dbObstruction_create $block $layer {*}$box
        }
    }

    # Obstructions that lie exactly over the keep-out
    proc routing_obstructions {block} {
        set dbu [[[$block getDataBase] getTech] getDbUnitsPerMicron]
        set box [lmap value [set [namespace current]::keepout] { expr {round($value * $dbu)} }]
        set found {}
        foreach obstruction [$block getObstructions] {
            set bbox [$obstruction getBBox]
            if {[list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] eq $box} {
                lappend found $obstruction
            }
        }
        return $found
    }

    # Macro groups by query: master name and instance name, with or without
    # the escapes that synthesis may leave in front of dots and brackets
    proc macros {block group} {
        set rules {
            store   {fakeregfile_128x64 {u_store\\?\.g_bank\\?\[(\d+)\\?\]\\?\.g_column\\?\[(\d+)\\?\]\\?\.u_ram\\?\.u_macro$}}
            context {fakeregfile_64x64  {u_phase\\?\.u_context_ram\\?\.u_macro$}}
            funnel  {fakeregfile_64x64  {u_funnel\\?\.g_part\\?\[(\d+)\\?\]\\?\.u_leftover_ram\\?\.u_macro$}}
        }
        lassign [dict get $rules $group] master pattern
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne $master} continue
            set indices [lrange [regexp -inline -- $pattern [$inst getName]] 1 end]
            if {[llength $indices] || [regexp -- $pattern [$inst getName]]} {
                lappend found [list {*}$indices $inst]
            }
        }
        return $found
    }
}
