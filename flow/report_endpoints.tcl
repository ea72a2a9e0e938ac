# ============================================================================
# report_endpoints.tcl  Failing endpoints grouped by unit
# ============================================================================

# One corner alone is loaded. CHECK_DB is the layout, REPORT_CORNER slow or
# fast, REPORT_PATHS the number of worst paths printed in full.

set corner $::env(REPORT_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $::env(CSB_FLOW_DIR)/kannur_csb.func.sdc
source $::env(LAYER_PARASITICS_FILE)
# A synthesized netlist is timed without wires
switch -glob [file tail $::env(CHECK_DB)] {
    1_*     { }
    2_*     { }
    5_*     { estimate_parasitics -global_routing }
    6_*     { estimate_parasitics -global_routing }
    default { estimate_parasitics -placement }
}
puts "Layout: $::env(CHECK_DB), corner $corner"
report_wns -max
report_tns -max

# Endpoint groups: instance path up to the first register name, with
# generate indices replaced by *
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set groups    [dict create]
set worst_pin [dict create]
foreach path $paths {
    set pin   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    regsub -all {\\?\[[0-9]+\\?\]} $pin {[*]} key
    regsub {/[A-Za-z0-9]+$} $key {} key
    regsub {\$_[A-Z0-9_]+$} $key {} key
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 0.0]
        dict set worst_pin $key $pin
    }
    lassign [dict get $groups $key] count worst total
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
puts "Failing endpoints: [llength $paths]"
puts [format "%8s %10s %12s  %s" endpoints worst_ps total_ps group]
set rows {}
dict for {key value} $groups {
    lappend rows [list $key {*}$value]
}
foreach row [lsort -real -index 2 $rows] {
    lassign $row key count worst total
    puts [format "%8d %10.1f %12.1f  %s" $count $worst $total $key]
}

# The worst path of each group, or of the first REPORT_PATHS overall
if {[info exists ::env(REPORT_EACH_GROUP)] && $::env(REPORT_EACH_GROUP)} {
    foreach row [lsort -real -index 2 $rows] {
        set key [lindex $row 0]
        puts "Group $key"
        report_checks -path_delay max -to [get_pins [dict get $worst_pin $key]] -fields {fanout slew}
    }
} else {
    report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -fields {fanout slew}
}
