# ============================================================================
# retap.tcl
# Late clock branches moved to an earlier tree net
# ============================================================================

# The stage sets retap_estimate to the parasitics that it judges by. On the
# global route each edit is made inside an incremental route, as the
# route stage's balance does.
set retap_estimate -placement

proc retap_edit_begin {} {
    if {$::retap_estimate eq "-global_routing"} {
        global_route -start_incremental
    }
}

proc retap_edit_end {} {
    if {$::retap_estimate eq "-global_routing"} {
        detailed_placement
        global_route -end_incremental -allow_congestion
    }
}

# The nets of the ungated tree below a net, through buffers only, with the
# cell that drives each of them.
proc retap_tree_nets {net} {
    set nets [dict create [$net getName] $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && ![dict exists $nets [$output getName]]} {
                dict set nets [$output getName] $output
                lappend queue $output
            }
        }
    }
    return $nets
}

proc retap_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A tree buffer left with no load goes, and so on up the tree.
proc retap_prune {net} {
    set block [ord::get_db_block]
    set removed 0
    while {$net ne "NULL"} {
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads > 0 || $driver eq "NULL" || [$net getBTerms] ne "" ||
            ![regexp {^(clkbuf|delaybuf)_} [$driver getName]]} {
            break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# A clock gate whose registers arrive more than late_ps after the ungated
# registers' median takes its clock from the tree net, within reach_um of its
# clock pin, whose nearest load sees the arrival that brings the gate's
# registers nearest the median. Buffers left without load are removed. The
# builder's level balancing puts chains of delay buffers before some gates,
# and with the gated tree after them their registers came out up to 117 ps
# late on R23's global route. Timing must be set up with propagated clocks.
proc flow_retap_late_gates {port late_ps reach_um rounds} {
    global retap_estimate
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    set root  [[$block findBTerm $port] getNet]
    set moved 0
    set pruned 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics $retap_estimate
        set arrivals [lsort -real [lmap pin [flow_clock_sinks $root 1] {
            get_property [get_pins $pin] arrival_max_rise
        }]]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set tree [retap_tree_nets $root]

        # Loads of the ungated tree with their arrivals
        set loads {}
        dict for {name net} $tree {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lassign [$iterm getAvgXY] found x y
                    lappend loads [list $name $x $y \
                        [get_property [get_pins [retap_pin_name $iterm]] arrival_max_rise]]
                }
            }
        }

        set changed 0
        foreach inst [$block getInsts] {
            if {![string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set clock_pin [$inst findITerm CLK]
            set old_net [$clock_pin getNet]
            if {$old_net eq "NULL" || ![dict exists $tree [$old_net getName]]} {
                continue
            }
            set sinks [flow_clock_sinks [[$inst findITerm GCLK] getNet] 0]
            if {[llength $sinks] == 0} {
                continue
            }
            set late [expr {[flow_mean_arrival $sinks] - $median}]
            if {$late <= $late_ps} {
                continue
            }
            set arrival [get_property [get_pins [retap_pin_name $clock_pin]] arrival_max_rise]
            set target [expr {$arrival - $late}]
            lassign [$clock_pin getAvgXY] found pin_x pin_y

            # Nearest load of each net within reach
            set nearest {}
            foreach load $loads {
                lassign $load name x y load_arrival
                if {$name eq [$old_net getName]} {
                    continue
                }
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$distance > $reach} {
                    continue
                }
                if {![dict exists $nearest $name] || $distance < [lindex [dict get $nearest $name] 0]} {
                    dict set nearest $name [list $distance $load_arrival]
                }
            }
            set best ""
            set best_error [expr {$late - 10.0}]
            dict for {name entry} $nearest {
                set error [expr {abs([lindex $entry 1] - $target)}]
                if {$error < $best_error} {
                    set best $name
                    set best_error $error
                }
            }
            if {$best eq ""} {
                puts [format "FLOW clock: %s %.1f ps late, no earlier net within %.0f um" \
                    [$inst getName] $late $reach_um]
                continue
            }
            retap_edit_begin
            $clock_pin disconnect
            $clock_pin connect [dict get $tree $best]
            puts [format "FLOW clock: %s %.1f ps late, moved from %s to %s (%.1f ps from its aim)" \
                [$inst getName] $late [$old_net getName] $best $best_error]
            incr pruned [retap_prune $old_net]
            retap_edit_end
            incr moved
            set changed 1
            # The tree has changed, so the next gate waits for the next round.
            break
        }
        if {!$changed} {
            break
        }
    }
    puts "FLOW clock: $moved late gates moved, $pruned buffers left without load removed"
    return $moved
}

# Registers clocked by a buffer, and whether it clocks registers alone
proc retap_leaf_sinks {inst} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {![regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
            return {}
        }
        lappend sinks [retap_pin_name $iterm]
    }
    return $sinks
}

# Leaf buffers whose registers arrive more than late_ps after the ungated
# median are split off their parent's net onto a buffer of their own,
# placed midway between the parent's driver and them, in their row. On
# R23's global route two leaves in the east channel, 70 to 110 um from
# their parent in the spine on a net of 12 loads, came out 142 to 146 ps
# late. A split that gains less than 10 ps is taken out again.
proc flow_split_late_leaves {port late_ps cell rounds} {
    global retap_estimate
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set root [[$block findBTerm $port] getNet]
    set tried {}
    set split 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics $retap_estimate
        set arrivals [lsort -real [lmap pin [flow_clock_sinks $root 1] {
            get_property [get_pins $pin] arrival_max_rise
        }]]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]

        # Late leaves by parent net
        set groups {}
        dict for {name net} [retap_tree_nets $root] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} {
                    continue
                }
                set sinks [retap_leaf_sinks $inst]
                if {[llength $sinks] == 0} {
                    continue
                }
                set late [expr {[flow_mean_arrival $sinks] - $median}]
                if {$late > $late_ps} {
                    dict lappend groups $name [list $inst $late]
                }
            }
        }
        set worst ""
        set worst_late 0
        dict for {name leaves} $groups {
            if {[lsearch -exact $tried $name] >= 0} {
                continue
            }
            foreach leaf $leaves {
                if {[lindex $leaf 1] > $worst_late} {
                    set worst $name
                    set worst_late [lindex $leaf 1]
                }
            }
        }
        if {$worst eq ""} {
            break
        }
        lappend tried $worst
        set parent [$block findNet $worst]
        set leaves [lmap leaf [dict get $groups $worst] {lindex $leaf 0}]
        set driver NULL
        foreach iterm [$parent getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        lassign [[lindex [$driver getITerms] 0] getAvgXY] found driver_x driver_y
        set sum_x 0.0
        set sum_y 0.0
        foreach leaf $leaves {
            lassign [[$leaf findITerm A] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set x [expr {round(($driver_x + $sum_x / [llength $leaves]) / 2.0)}]
        set y [expr {round($sum_y / [llength $leaves])}]

        retap_edit_begin
        set name clkbuf_split_$split
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach leaf $leaves {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $net
        }
        retap_edit_end
        estimate_parasitics $retap_estimate
        set after [lmap leaf $leaves {
            expr {[flow_mean_arrival [retap_leaf_sinks $leaf]] - $median}
        }]
        set gain [expr {$worst_late - [tcl::mathfunc::max {*}$after]}]
        if {$gain < 10.0} {
            retap_edit_begin
            foreach leaf $leaves {
                [$leaf findITerm A] disconnect
                [$leaf findITerm A] connect $parent
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            retap_edit_end
            puts [format "FLOW clock: %d leaves on %s %.1f ps late, a split gains %.1f ps and is taken out" \
                [llength $leaves] $worst $worst_late $gain]
            continue
        }
        puts [format "FLOW clock: %d leaves on %s %.1f ps late, split onto %s, now %.1f ps" \
            [llength $leaves] $worst $worst_late $name [tcl::mathfunc::max {*}$after]]
        incr split
    }
    puts "FLOW clock: $split late leaf groups split"
    return $split
}

# Clock gates and leaf buffers of the ungated tree, each with the registers
# behind it
proc retap_groups {tree} {
    set groups {}
    dict for {name net} $tree {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set sinks [flow_clock_sinks [[$inst findITerm GCLK] getNet] 0]
            } elseif {[string match BUF* $master]} {
                set sinks [retap_leaf_sinks $inst]
            } else {
                continue
            }
            if {[llength $sinks] > 0} {
                lappend groups [list $iterm $sinks]
            }
        }
    }
    return $groups
}

# Groups whose registers arrive more than early_ps before the ungated
# median get a delay buffer in front of their gate or leaf buffer, one more
# a round while they stay early. A buffer that leaves its group more than
# early_ps late is taken out again. On R26's global route the gated
# branches of flag merge slice 6 arrived 25 to 40 ps ahead of the median,
# and in the routed top they launched onto scan and data paths whose hold
# misses the ECO had to buffer (528 endpoints).
proc flow_delay_early_groups {port early_ps cell rounds} {
    global retap_estimate
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set root   [[$block findBTerm $port] getNet]
    set added  0
    set serial 0
    set settled {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics $retap_estimate
        set arrivals [lsort -real [lmap pin [flow_clock_sinks $root 1] {
            get_property [get_pins $pin] arrival_max_rise
        }]]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set early {}
        foreach group [retap_groups [retap_tree_nets $root]] {
            lassign $group head sinks
            set gap [expr {$median - [flow_mean_arrival $sinks]}]
            if {$gap > $early_ps && ![dict exists $settled [retap_pin_name $head]]} {
                lappend early [list $head $sinks $gap]
            }
        }
        if {[llength $early] == 0} {
            break
        }

        retap_edit_begin
        set inserted {}
        foreach entry $early {
            lassign $entry head sinks gap
            set inst [$head getInst]
            while {[$block findInst clkbuf_early_$serial] ne "NULL"} {
                incr serial
            }
            set name clkbuf_early_$serial
            set buffer [odb::dbInst_create $block $master $name]
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set parent [$head getNet]
            [$buffer findITerm A] connect $parent
            $head disconnect
            $head connect $net
            [$buffer findITerm Y] connect $net
            lappend inserted [list $head $sinks $gap $buffer $net $parent]
            incr added
        }
        retap_edit_end

        estimate_parasitics $retap_estimate
        set undo {}
        foreach entry $inserted {
            lassign $entry head sinks gap buffer net parent
            set after [expr {$median - [flow_mean_arrival $sinks]}]
            set what [retap_pin_name $head]
            if {$after < -$early_ps} {
                lappend undo $entry
                dict set settled $what 1
                puts [format "FLOW clock: %s %.1f ps early, a delay buffer makes it %.1f ps late and is taken out" \
                          $what $gap [expr {-$after}]]
            } else {
                puts [format "FLOW clock: %s %.1f ps early, delay buffer %s, now %+.1f ps" \
                          $what $gap [$buffer getName] [expr {-$after}]]
            }
        }
        if {[llength $undo] > 0} {
            retap_edit_begin
            foreach entry $undo {
                lassign $entry head sinks gap buffer net parent
                $head disconnect
                $head connect $parent
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $net
                incr added -1
            }
            retap_edit_end
        }
    }
    puts "FLOW clock: $added delay buffers before early groups"
    return $added
}

# The delay buffer after a clock gate that the tree stage added (clkdly_*),
# first in the chain, if any
proc retap_gate_delay_buffer {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    set loads [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} {
        return NULL
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match clkdly_* [$inst getName]]} {
        return NULL
    }
    return $inst
}

# Groups whose registers arrive more than late_ps after the ungated median
# are lifted one stage: a gate loses the first delay buffer that the tree
# stage put after it, and a gate or leaf buffer without one takes its clock
# from the net that drives its parent. A lift that leaves its group more
# than late_ps early, or later than before, is taken back. On R26's global
# route the leaves in the channels, 56 to 108 um from their parent in the
# spine, came out 40 to 64 ps late, and flag merge slice 5's gates, behind
# two delay buffers each, about 36 ps late.
proc flow_lift_late_groups {port late_ps rounds} {
    global retap_estimate
    set block  [ord::get_db_block]
    set root   [[$block findBTerm $port] getNet]
    set lifted 0
    set removed 0
    set settled {}
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics $retap_estimate
        set arrivals [lsort -real [lmap pin [flow_clock_sinks $root 1] {
            get_property [get_pins $pin] arrival_max_rise
        }]]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set late {}
        foreach group [retap_groups [retap_tree_nets $root]] {
            lassign $group head sinks
            set gap [expr {[flow_mean_arrival $sinks] - $median}]
            if {$gap > $late_ps && ![dict exists $settled [retap_pin_name $head]]} {
                lappend late [list $head $sinks $gap]
            }
        }
        if {[llength $late] == 0} {
            break
        }

        retap_edit_begin
        set edits {}
        foreach entry $late {
            lassign $entry head sinks gap
            set inst [$head getInst]
            set delay NULL
            if {[string match ICG* [[$inst getMaster] getName]]} {
                set delay [retap_gate_delay_buffer $inst]
            }
            if {$delay ne "NULL"} {
                set from [[$delay findITerm A] getNet]
                set to   [[$delay findITerm Y] getNet]
                set moved [lmap iterm [$to getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set iterm
                }]
                [$delay findITerm A] disconnect
                foreach iterm $moved {
                    $iterm disconnect
                    $iterm connect $from
                }
                lappend edits [list bypass $entry $delay $from $to $moved]
                continue
            }
            set parent [$head getNet]
            set driver [$parent getFirstOutput]
            if {$driver eq "NULL"} {
                continue
            }
            set input [[$driver getInst] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL" ||
                [[$input getNet] getSigType] ne "CLOCK"} {
                continue
            }
            $head disconnect
            $head connect [$input getNet]
            lappend edits [list retap $entry $parent]
        }
        retap_edit_end

        estimate_parasitics $retap_estimate
        set undo {}
        foreach edit $edits {
            lassign [lindex $edit 1] head sinks gap
            set after [expr {[flow_mean_arrival $sinks] - $median}]
            set what [retap_pin_name $head]
            if {$after < -$late_ps || $after > $gap - 5.0} {
                lappend undo $edit
                dict set settled $what 1
                puts [format "FLOW clock: %s %.1f ps late, %s gives %+.1f ps and is taken back" \
                          $what $gap [lindex $edit 0] $after]
            } else {
                puts [format "FLOW clock: %s %.1f ps late, %s, now %+.1f ps" \
                          $what $gap [lindex $edit 0] $after]
            }
        }
        retap_edit_begin
        foreach edit $undo {
            if {[lindex $edit 0] eq "bypass"} {
                lassign $edit kind entry delay from to moved
                foreach iterm $moved {
                    $iterm disconnect
                    $iterm connect $to
                }
                [$delay findITerm A] connect $from
            } else {
                lassign $edit kind entry parent
                set head [lindex $entry 0]
                $head disconnect
                $head connect $parent
            }
        }
        foreach edit $edits {
            if {[lsearch -exact $undo $edit] >= 0} {
                continue
            }
            incr lifted
            if {[lindex $edit 0] eq "bypass"} {
                lassign $edit kind entry delay from to moved
                odb::dbInst_destroy $delay
                odb::dbNet_destroy $to
                incr removed
            } else {
                incr removed [retap_prune [lindex $edit 2]]
            }
        }
        retap_edit_end
    }
    puts "FLOW clock: $lifted late groups lifted, $removed buffers removed"
    return $lifted
}
