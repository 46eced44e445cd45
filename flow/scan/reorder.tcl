# ============================================================================
# reorder.tcl
# Scan order by clock leaf, after the clock tree is built
# ============================================================================
#
# The stitcher orders each chain by placement before the clock tree exists.
# A shift hop between two flops on different leaf nets then has only the
# tree's upper levels in common, and the derates on the rest of both branches
# make it a hold miss at the fast corner. Once the tree is built, each chain
# segment is walked again nearest first, with each hop to another leaf net
# counted leaf_penalty_um longer than it is. A segment keeps its flops, its
# first net and its last flop (which the stitcher chose so that no lockup
# latch or port loads a synchronizer's first stage), so chain lengths,
# lockup latches and ports are unchanged.
#
# On the R15 tree database (4,964 hops in the top's chains, 3,159 between
# leaves, 1,171 SI pins missing hold at FF with scan_en free, 12.7 mm of
# chain wire), the penalty traded as follows:
#   5 um: 1,031 hops between leaves, 374 SI misses, 17.0 mm
#  10 um:   745 hops, 244 SI misses, 19.2 mm
#  leaf by leaf: 538 hops, 172 SI misses, 22.5 mm
# The extra wire lies in the spine, where the top's global route overflows;
# 5 um is the default.
#
# scan_reorder_by_leaf ports report_in report_out ?leaf_penalty_um?
#   ports       scan port numbers of the chains to reorder
#   report_in   the stitcher's chain report
#   report_out  the same report with the new order, wire and end flops
# Returns a dict of counts: hops, hops between leaves before and after
# (cross_before, cross_after), and of those the hops whose leaves meet two or
# more levels up the tree (deep_before, deep_after).

namespace eval scan_reorder {
    proc plain {name} {
        return [string map {\\ ""} $name]
    }

    proc center {inst} {
        set box [$inst getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc port_center {block name} {
        set box [[$block findBTerm $name] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    proc distance {a b} {
        return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
    }

    proc leaf {inst} {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            error "scan element [$inst getName] has no clock net"
        }
        return [$net getName]
    }

    # The clock nets above a leaf net, leaf first, through buffers,
    # inverters and clock gates up to the net that no such cell drives.
    variable ancestry_cache [dict create]
    proc ancestry {net_name} {
        variable ancestry_cache
        if {[dict exists $ancestry_cache $net_name]} {
            return [dict get $ancestry_cache $net_name]
        }
        set block [ord::get_db_block]
        set chain [list $net_name]
        set net [$block findNet $net_name]
        for {set depth 0} {$depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$driver getMaster] getName]]} {
                break
            }
            set input ""
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" &&
                    [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set input [$iterm getNet]
                }
            }
            if {$input eq ""} {
                break
            }
            set net $input
            lappend chain [$net getName]
        }
        dict set ancestry_cache $net_name $chain
        return $chain
    }

    # Tree levels between two leaf nets and their nearest common net.
    proc tree_distance {a b} {
        if {$a eq $b} {
            return 0
        }
        set up_a [ancestry $a]
        set up_b [ancestry $b]
        set index_a 0
        foreach net $up_a {
            set index_b [lsearch -exact $up_b $net]
            if {$index_b >= 0} {
                return [expr {max($index_a, $index_b)}]
            }
            incr index_a
        }
        return [expr {max([llength $up_a], [llength $up_b])}]
    }

    # The next chain element on a net: a scan flop's SI, a lockup latch's D,
    # or the chain's scan_out port.
    proc next_element {net out_port} {
        set found {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {([string match SDF* $master] && $pin eq "SI") ||
                ([string match DLL* $master] && $pin eq "D" &&
                 [string match scan_lockup_* [$inst getName]])} {
                lappend found [list inst $inst]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} {
                lappend found [list port $bterm]
            }
        }
        if {[llength $found] != 1} {
            error "scan net [$net getName] has [llength $found] chain loads"
        }
        return [lindex $found 0]
    }

    proc output_net {inst} {
        set master [[$inst getMaster] getName]
        set pin [expr {[string match DLL* $master] ? "Q" : "QN"}]
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "scan element [$inst getName] has no $pin net"
        }
        return $net
    }

    # Segments of one chain: each a dict of head net, flops and the element
    # after it (a lockup latch or the port).
    proc trace {block port} {
        set in_port "scan_in\[$port\]"
        set out_port "scan_out\[$port\]"
        set net [[$block findBTerm $in_port] getNet]
        set segments {}
        set head $net
        set flops {}
        for {set steps 0} {$steps < 100000} {incr steps} {
            lassign [next_element $net $out_port] kind object
            if {$kind eq "port"} {
                lappend segments [dict create head $head flops $flops end port]
                return $segments
            }
            set master [[$object getMaster] getName]
            if {[string match DLL* $master]} {
                lappend segments [dict create head $head flops $flops end [$object getName]]
                set net [output_net $object]
                set head $net
                set flops {}
            } else {
                lappend flops $object
                set net [output_net $object]
            }
        }
        error "chain $port does not reach $out_port"
    }

    # Nearest-first walk through a group of flops from a point.
    proc nearest {flops here} {
        set order {}
        while {[llength $flops] > 0} {
            set best 0
            set best_distance inf
            set index 0
            foreach flop $flops {
                set d [distance $here [center $flop]]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best $index
                }
                incr index
            }
            set flop [lindex $flops $best]
            lappend order $flop
            set flops [lreplace $flops $best $best]
            set here [center $flop]
        }
        return $order
    }

    # Hops whose flops' leaves meet at least levels up the tree.
    proc cross_count {flops {levels 1}} {
        set count 0
        for {set i 1} {$i < [llength $flops]} {incr i} {
            if {[tree_distance [leaf [lindex $flops $i]] [leaf [lindex $flops [expr {$i - 1}]]]] >= $levels} {
                incr count
            }
        }
        return $count
    }

    # New order of one segment: a nearest-first walk in which a hop to
    # another leaf counts penalty (database units) of extra distance. The
    # last flop stays last.
    proc order_segment {flops here penalty} {
        if {[llength $flops] < 3} {
            return $flops
        }
        set last [lindex $flops end]
        set open {}
        foreach flop [lrange $flops 0 end-1] {
            lappend open [list $flop [leaf $flop] [center $flop]]
        }
        set current_leaf ""
        set order {}
        while {[llength $open] > 0} {
            set best 0
            set best_cost inf
            set index 0
            foreach item $open {
                lassign $item flop name xy
                set cost [distance $here $xy]
                if {$current_leaf ne "" && $name ne $current_leaf} {
                    set cost [expr {$cost + $penalty}]
                }
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best $index
                }
                incr index
            }
            lassign [lindex $open $best] flop current_leaf here
            lappend order $flop
            set open [lreplace $open $best $best]
        }
        lappend order $last
        return $order
    }

    proc rewire {head flops} {
        set net $head
        foreach flop $flops {
            set iterm [$flop findITerm SI]
            $iterm disconnect
            $iterm connect $net
            set net [output_net $flop]
        }
    }
}

proc scan_reorder_by_leaf {ports report_in report_out {leaf_penalty_um 5.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set hops 0
    set cross_before 0
    set cross_after 0
    set deep_before 0
    set deep_after 0
    set rows [dict create]
    foreach port $ports {
        set segments [scan_reorder::trace $block $port]
        set here [scan_reorder::port_center $block "scan_in\[$port\]"]
        set names {}
        set wire 0
        set first ""
        set last ""
        foreach segment $segments {
            set flops [dict get $segment flops]
            incr hops [expr {max(0, [llength $flops] - 1)}]
            incr cross_before [scan_reorder::cross_count $flops]
            set order [scan_reorder::order_segment $flops $here [expr {round($leaf_penalty_um * $dbu)}]]
            if {[lsort [lmap f $order {$f getName}]] ne [lsort [lmap f $flops {$f getName}]]} {
                error "chain $port: reordering changed a segment's flops"
            }
            incr cross_after [scan_reorder::cross_count $order]
            incr deep_before [scan_reorder::cross_count $flops 2]
            incr deep_after [scan_reorder::cross_count $order 2]
            scan_reorder::rewire [dict get $segment head] $order
            foreach flop $order {
                incr wire [scan_reorder::distance $here [scan_reorder::center $flop]]
                set here [scan_reorder::center $flop]
                lappend names [list flop [scan_reorder::plain [$flop getName]]]
            }
            if {$first eq "" && [llength $order] > 0} {
                set first [scan_reorder::plain [[lindex $order 0] getName]]
            }
            if {[llength $order] > 0} {
                set last [scan_reorder::plain [[lindex $order end] getName]]
            }
            if {[dict get $segment end] ne "port"} {
                lappend names [list lockup [dict get $segment end]]
            }
        }
        incr wire [scan_reorder::distance $here [scan_reorder::port_center $block "scan_out\[$port\]"]]
        # The traced order must agree with the netlist after rewiring.
        set check {}
        foreach segment [scan_reorder::trace $block $port] {
            foreach flop [dict get $segment flops] {
                lappend check [list flop [scan_reorder::plain [$flop getName]]]
            }
            if {[dict get $segment end] ne "port"} {
                lappend check [list lockup [dict get $segment end]]
            }
        }
        if {$check ne $names} {
            error "chain $port: the rewired netlist does not follow the new order"
        }
        dict set rows $port [dict create names $names wire [expr {double($wire) / $dbu}] \
            first $first last $last]
    }
    scan_reorder_report $rows $report_in $report_out
    return [dict create hops $hops cross_before $cross_before cross_after $cross_after \
        deep_before $deep_before deep_after $deep_after]
}

# Rewrites the stitcher's report: each reordered chain's table row (wire,
# first and last flop), the total wire and the chain's order list.
proc scan_reorder_report {rows report_in report_out} {
    set channel [open $report_in r]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel

    # Clock of each element from the stitcher's order list
    set clock_of [dict create]
    set in_order 0
    foreach line $lines {
        if {[string match "Order, scan input first*" $line]} {
            set in_order 1
        } elseif {$in_order && [regexp {^  (\S+) (\S+)$} $line -> clock name]} {
            dict set clock_of $name $clock
        }
    }

    set out {}
    set wire_total 0.0
    set in_order 0
    set chain ""
    set skip_next 0
    set table_wire [dict create]
    foreach line $lines {
        if {$skip_next} {
            set skip_next 0
            continue
        }
        if {[string match "Order, scan input first*" $line]} {
            set in_order 1
            lappend out $line
            continue
        }
        if {!$in_order} {
            if {[regexp {^\s*(\d+)\s+(\d+)\s+(\S+)\s+(\d+)\s+([0-9.]+)\s+(\S+)$} $line \
                    -> port length clocks latches wire first]} {
                if {[dict exists $rows $port]} {
                    set row [dict get $rows $port]
                    set wire [dict get $row wire]
                    lappend out [format "%6d %7d  %-9s %7d %8.1f  %s" $port $length $clocks $latches \
                        $wire [dict get $row first]]
                    lappend out [format "%6s %7s  %-9s %7s %8s  %s" "" "" "" "" "" [dict get $row last]]
                    set skip_next 1
                } else {
                    lappend out $line
                }
                set wire_total [expr {$wire_total + $wire}]
                continue
            }
            if {[regexp {^wire \(um\)\s+[0-9.]+$} $line]} {
                lappend out [format "wire (um)       %8.1f" $wire_total]
                continue
            }
            lappend out $line
            continue
        }
        if {[regexp {^chain (\d+)$} $line -> chain]} {
            lappend out $line
            if {[dict exists $rows $chain]} {
                foreach element [dict get $rows $chain names] {
                    lassign $element kind name
                    if {![dict exists $clock_of $name]} {
                        error "$name is not in the order list of $report_in"
                    }
                    lappend out "  [dict get $clock_of $name] $name"
                }
            }
            continue
        }
        if {$chain ne "" && [dict exists $rows $chain] && [string match "  *" $line]} {
            continue
        }
        lappend out $line
    }
    set channel [open $report_out w]
    puts $channel [join $out "\n"]
    close $channel
}
