# ============================================================================
# scan_order.tcl  Chain order of the full outline, for the reduced one
# ============================================================================

# One line a chain: the chain's number, then its flops from scan input to
# scan output, as Tcl list elements. The reduced outline's placement stitches
# them in this order (flow/scan_stitch.tcl), so that its netlist keeps every
# scan link of the frozen one.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_DB)
source $::env(CSB_FLOW_DIR)/scan_chains.tcl

set block [ord::get_db_block]
set file  [open $::env(SCAN_ORDER_OUT).new w]
set flops 0
foreach chain [scan_chains::chains $block] {
    lassign $chain port members
    if {![regexp {^scan_in\[([0-9]+)\]$} $port -> number]} {
        error "scan_order: unexpected scan port $port"
    }
    puts $file [list $number {*}[lmap flop $members { $flop getName }]]
    incr flops [llength $members]
}
close $file
file rename -force $::env(SCAN_ORDER_OUT).new $::env(SCAN_ORDER_OUT)
puts "Scan order: $flops flops of $::env(CHECK_DB) written to $::env(SCAN_ORDER_OUT)"
