#!/usr/bin/env tclsh
# ============================================================================
# check_latency.tcl  Slot-to-egress latency from a sign-off report
# ============================================================================

# Usage: check_latency.tcl REPORT_JSON
# The bench measures the latency of every turn and prints the largest as the
# figure bench_latency_cycles. The specification allows at most 9 cycles.

package require json

set limit 9
if {[llength $argv] != 1} {
    puts stderr "usage: check_latency.tcl REPORT_JSON"
    exit 2
}
set path [lindex $argv 0]
if {[catch {open $path} channel]} {
    puts "FAIL latency: cannot read $path"
    exit 1
}
set report [json::json2dict [read $channel]]
close $channel

# The largest over all runs, where signoff gives it
set figures [expr {[dict exists $report figures] ? [dict get $report figures] : {}}]
set latency ""
foreach name {bench_max_latency_cycles bench_latency_cycles} {
    if {[dict exists $figures $name]} {
        set latency [dict get $figures $name]
        break
    }
}
if {$latency eq ""} {
    puts "FAIL latency: no bench_latency_cycles figure in $path"
    exit 1
}
if {$latency > $limit} {
    puts "FAIL latency: $latency cycles, limit $limit"
    exit 1
}
puts "PASS latency: $latency cycles, limit $limit"
