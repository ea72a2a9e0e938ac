# ============================================================================
# scan_reorder.tcl  Scan chains reordered by clock leaf after the tree
# ============================================================================

# Sourced by post_cts.tcl once the tree is built. Stitched by location before
# the tree, most links of a chain join flops on different leaf nets, whose
# clock paths part near the root: the 5% derate on about 500 ps of tree then
# costs up to 40 ps of hold on a link that has no logic. On r07 at the fast
# corner, 8,109 of 24,199 such links missed hold (18,266 within the 10 ps
# margin), and none of the 3,366 links inside one leaf net did (worst +14.9
# ps). Each chain keeps its flops, its ports and its last flop; the others
# are ordered by the clock tree, each branch whole and nearest first, so that
# consecutive flops share the tree down to the lowest level they can.

source [file join [file dirname [info script]] scan_chains.tcl]

namespace eval scan_reorder {
    variable block [ord::get_db_block]

    # Clock nets from the port down to a leaf net, through buffers and gates
    variable paths [dict create]
    proc clock_path {net} {
        variable paths
        set leaf [$net getName]
        if {[dict exists $paths $leaf]} { return [dict get $paths $leaf] }
        set path {}
        while {$net ne "NULL"} {
            set path [linsert $path 0 [$net getName]]
            if {[llength [$net getBTerms]]} break
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq ""} break
            set master [[$driver getMaster] getName]
            if {[string match ICG* $master]} {
                set net [[$driver findITerm CLK] getNet]
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                set net [[$driver findITerm A] getNet]
            } else {
                break
            }
        }
        dict set paths $leaf $path
        return $path
    }

    # Flops under one clock net, each branch below it whole and nearest
    # first, so that consecutive flops part as low in the tree as they can
    proc tree_order {flops depth from} {
        set branches [dict create]
        set here {}
        foreach flop $flops {
            set path [clock_path [[$flop findITerm CLK] getNet]]
            if {$depth >= [llength $path]} {
                lappend here [list $flop {*}[$flop getLocation]]
            } else {
                dict lappend branches [lindex $path $depth] $flop
            }
        }
        set order {}
        if {[llength $here]} {
            set order [nearest_first $here $from]
            set from [[lindex $order end] getLocation]
        }
        if {[dict size $branches] == 1} {
            return [concat $order [tree_order [lindex $branches 1] [expr {$depth + 1}] $from]]
        }
        set items {}
        dict for {name members} $branches {
            set xs 0.0
            set ys 0.0
            foreach flop $members {
                lassign [$flop getLocation] x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
            }
            set n [llength $members]
            lappend items [list $name [expr {$xs / $n}] [expr {$ys / $n}]]
        }
        foreach name [nearest_first $items $from] {
            set part [tree_order [dict get $branches $name] [expr {$depth + 1}] $from]
            lappend order {*}$part
            set from [[lindex $part end] getLocation]
        }
        return $order
    }

    proc distance {a b} {
        expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
    }

    # Greedy nearest-first order of items {key x y}, from a place
    proc nearest_first {items from} {
        set order {}
        while {[llength $items]} {
            set best 0
            set best_distance inf
            set index 0
            foreach item $items {
                set d [distance [lrange $item 1 2] $from]
                if {$d < $best_distance} {
                    set best $index
                    set best_distance $d
                }
                incr index
            }
            set item [lindex $items $best]
            set items [lreplace $items $best $best]
            lappend order [lindex $item 0]
            set from [lrange $item 1 2]
        }
        return $order
    }

    # Buffers left with no load, removed back toward their source
    proc remove_dead_buffers {nets} {
        variable block
        set removed 0
        while {[llength $nets]} {
            set nets [lassign $nets net]
            if {[llength [$net getBTerms]]} continue
            set loads 0
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
            }
            if {$loads || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            incr removed
            if {$input ne "NULL"} { lappend nets $input }
        }
        return $removed
    }

    proc run {} {
        variable block

        set chains [scan_chains::chains $block]

        # New order and links
        set links_before 0
        set links_after 0
        set stale {}
        foreach chain $chains {
            lassign $chain port members
            set first [lindex $members 0]
            set last  [lindex $members end]
            set start_net [[$first findITerm SI] getNet]
            foreach a [lrange $members 0 end-1] b [lrange $members 1 end] {
                if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr links_before }
            }

            # Flops by their place in the clock tree, from the chain's input
            set order [tree_order [lrange $members 0 end-1] 0 [$first getLocation]]
            lappend order $last

            # Each SI to the QN of the flop before it, the first to the input
            set net $start_net
            foreach flop $order {
                set si [$flop findITerm SI]
                set old [$si getNet]
                if {$old ne $net} {
                    $si disconnect
                    $si connect $net
                    lappend stale $old
                }
                set net [[$flop findITerm QN] getNet]
            }
            foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
                if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} { incr links_after }
            }
        }
        set removed [remove_dead_buffers [lsort -unique $stale]]
        puts "Scan: [llength $chains] chains reordered by clock leaf, links across leaf nets $links_before -> $links_after, $removed buffers left without load removed"
    }
}

scan_reorder::run
