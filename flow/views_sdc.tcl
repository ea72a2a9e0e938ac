# ============================================================================
# views_sdc.tcl  Constraints of one mode, resolved on the routed block
# ============================================================================

# The port budgets name the register nearest the mean clock arrival, which the
# sign-off procedures find on the built tree at both corners. The written file
# names that register's clock pin and needs neither the procedures nor a tree.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
read_spef -corner slow $::env(VIEWS_DIR)/kannur_csb_ss.spef
read_spef -corner fast $::env(VIEWS_DIR)/kannur_csb_ff.spef

set ::clock_tree_built 1
read_sdc $::env(CSB_FLOW_DIR)/kannur_csb.$::env(VIEWS_MODE).sdc

write_sdc -no_timestamp -digits 3 $::env(VIEWS_DIR)/kannur_csb.$::env(VIEWS_MODE).sdc
