# ============================================================================
# write_netlist.tcl  Verilog netlist of a layout for scan simulation
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
