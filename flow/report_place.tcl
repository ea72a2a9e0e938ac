# ============================================================================
# report_place.tcl  Slack and area of a placed layout at one corner
# ============================================================================

# One corner alone is loaded, as sign-off times it. REPORT_CORNER is slow
# or fast, CHECK_DB the layout.

set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CSB_FLOW_DIR)/kannur_csb.func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

puts "Layout: $::env(CHECK_DB), corner $corner, placement parasitics"
report_wns -max
report_tns -max
report_worst_slack -min
report_design_area
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
