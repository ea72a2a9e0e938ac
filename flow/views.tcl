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

set lef $views/kannur_csb.lef
write_abstract_lef -bloat_occupied_layers $lef

# write_abstract_lef takes SIZE from the die's upper corner and keeps the
# frame's coordinates, which would hand the reduced outline's strip to the
# block. Its abstract is moved so that the die's lower-left corner is the
# origin, and FOREIGN puts the GDS, which keeps the frame, back in place.
set die [$block getDieArea]
set x0 [expr {[$die xMin] / double($dbu)}]
set y0 [expr {[$die yMin] / double($dbu)}]
if {$x0 != 0 || $y0 != 0} {
    set width  [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel

    set moved {}
    foreach line $lines {
        if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(.*)$} $line -> head xa ya xb yb tail]} {
            set line [format "%s%.3f %.3f %.3f %.3f%s" $head \
                [expr {$xa - $x0}] [expr {$ya - $y0}] [expr {$xb - $x0}] [expr {$yb - $y0}] $tail]
        } elseif {[regexp {^(\s*)SIZE } $line -> indent]} {
            set line [format "%sSIZE %.3f BY %.3f ;" $indent $width $height]
        } elseif {[regexp {^(\s*)FOREIGN (\S+) } $line -> indent name]} {
            set line [format "%sFOREIGN %s %.3f %.3f ;" $indent $name [expr {0.0 - $x0}] [expr {0.0 - $y0}]]
        }
        lappend moved $line
    }

    set channel [open $lef w]
    puts -nonewline $channel [join $moved \n]
    close $channel
    puts "Abstract: origin moved to the die's corner ($x0, $y0), size $width x $height"
}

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
