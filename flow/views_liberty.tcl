# ============================================================================
# views_liberty.tcl  Timing model of the routed block at one corner
# ============================================================================

# One corner's libraries alone are loaded. With both in one session, the fast
# model takes the slow corner's clock-to-output.
set corner $::env(VIEWS_CORNER)
set name   [dict get {slow ss fast ff} $corner]

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/kannur_csb_$name.spef

set ::clock_tree_built 1
read_sdc $::env(CSB_FLOW_DIR)/kannur_csb.views.sdc

write_timing_model -library_name kannur_csb_$name -cell_name kannur_csb $::env(VIEWS_DIR)/kannur_csb_$name.lib
