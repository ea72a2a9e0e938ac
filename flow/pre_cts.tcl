# ============================================================================
# pre_cts.tcl  Clock wire model and macro clock pins before the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and above, so the estimate takes M5.
set_wire_rc -clock -layer M5

# The tree builder would put the 20 macros on a tree of their own, clocked
# well before the registers. Their clock pins leave the net here and join
# leaf nets of the register tree after it is built.
set block [ord::get_db_block]
set ::csb_macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            error "pre_cts: [$inst getName]/$pin is not connected"
        }
        lappend ::csb_macro_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::csb_macro_clock_pins] macro clock pins taken off the net"
