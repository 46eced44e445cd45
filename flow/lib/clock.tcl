# ============================================================================
# clock.tcl
# Macro clock pins around clock tree synthesis
# ============================================================================

# Takes every macro clock pin on the net of the named port off that net and
# returns them as {instance-name pin-name} pairs.
proc flow_detach_macro_clocks {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set detached {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend detached [list [$inst getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
    puts "FLOW clock: [llength $detached] macro clock pins taken off $port"
    return $detached
}

# A leaf of the register tree is a net that a tree buffer drives and that
# loads register clock pins, reached from the port through buffers and
# inverters alone (so no clock gate lies on the way). An inverting path is
# skipped, since the macros capture on the rising edge.
proc flow_clock_leaves {port} {
    set block [ord::get_db_block]
    set start [[$block findBTerm $port] getNet]
    set leaves {}
    set queue [list [list $start 0]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net inversions
        set queue [lrange $queue 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [lindex [lmap term [$inst getITerms] {
                    expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    set flip [string match INV* $master]
                    lappend queue [list [$output getNet] [expr {($inversions + $flip) % 2}]]
                }
            } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
                incr registers
            }
        }
        if {$registers > 0 && $inversions == 0 && $net ne $start} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc flow_net_driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc flow_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driving cell"
}

# A macro clock pin loads 25 fF, as much as a whole leaf of registers, so a
# macro on a leaf net would be clocked late and slow the registers beside it.
# Each macro gets a buffer of its own instead, placed at its clock pins and
# fed from the net that drives the nearest leaf buffer, one level up, so that
# it stands level with the leaves.
proc flow_attach_macro_clocks {port detached buffer_master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [flow_clock_leaves $port]
    if {[llength $leaves] == 0} {
        error "no leaf of the register tree found under $port"
    }
    set places [lmap net $leaves {flow_net_driver_location $net}]
    set master [[ord::get_db] findMaster $buffer_master]
    if {$master eq "NULL"} {
        error "no master $buffer_master"
    }

    # Pins of one macro share its buffer.
    set pins_of {}
    foreach pair $detached {
        dict lappend pins_of [lindex $pair 0] [lindex $pair 1]
    }
    dict for {inst_name pin_names} $pins_of {
        set inst [$block findInst $inst_name]
        set px 0
        set py 0
        foreach pin_name $pin_names {
            set pin_box [[$inst findITerm $pin_name] getBBox]
            incr px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            incr py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        }
        set px [expr {$px / [llength $pin_names]}]
        set py [expr {$py / [llength $pin_names]}]

        set best ""
        set best_distance 0
        foreach net $leaves place $places {
            lassign $place x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        set leaf_buffer [[flow_net_driver $best] getInst]
        set parent ""
        foreach iterm [$leaf_buffer getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set parent [$iterm getNet]
            }
        }

        set name [string map {. _} "clkbuf_macro_$inst_name"]
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        $net setSigType CLOCK
        $buffer setLocation [expr {$px - [$master getWidth] / 2}] $py
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        foreach pin_name $pin_names {
            [$inst findITerm $pin_name] connect $net
        }
        puts [format "FLOW clock: %s on %s from %s, beside leaf buffer %s %.1f um away" \
            $inst_name $name [$parent getName] [$leaf_buffer getName] \
            [expr {$best_distance / double($dbu)}]]
    }
}

# ----------------------------------------------------------------------------
# Gated branches
# ----------------------------------------------------------------------------

# Register clock pins reached from a net through tree buffers and inverters.
# With stop_at_gates, clock gates end the search; otherwise their outputs are
# followed too.
proc flow_clock_sinks {net stop_at_gates} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB)} $master] || (!$stop_at_gates && [regexp {^ICG} $master])} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend queue [$term getNet]
                    }
                }
            } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc flow_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The tree builder clocks the clock gates from a shallow tree of their own,
# so the registers behind a gate come out 40 to 70 ps ahead of the others.
# Buffers are added after each such gate until its registers' mean arrival
# lies within half a buffer of the ungated registers' median. Timing must be
# set up with propagated clocks.
proc flow_balance_gated_branches {port buffer_master rounds} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_master]
    set root [[$block findBTerm $port] getNet]
    set ungated [flow_clock_sinks $root 1]
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }

    set added 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        set arrivals [lsort -real [lmap pin $ungated {get_property [get_pins $pin] arrival_max_rise}]]
        set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        set step_ps 0
        set inserted 0
        foreach gate $gates {
            set gclk [$gate findITerm GCLK]
            set sinks [flow_clock_sinks [$gclk getNet] 0]
            if {[llength $sinks] == 0} {
                continue
            }
            set early [expr {$target - [flow_mean_arrival $sinks]}]
            # One buffer adds about 12 ps at SS.
            if {$early < 8.0} {
                continue
            }
            set name "clkdly_[string map {. _ \[ _ \] _} [$gate getName]]_$round"
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block $master $name]
            set location [$gate getLocation]
            $buffer setLocation [lindex $location 0] [lindex $location 1]
            $buffer setPlacementStatus PLACED
            set old_net [$gclk getNet]
            $gclk disconnect
            $gclk connect $net
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $old_net
            incr inserted
        }
        puts [format "FLOW clock: round %d, ungated median %.1f ps, %d gated branches delayed" \
            $round $target $inserted]
        incr added $inserted
        if {$inserted == 0} {
            break
        }
    }
    puts "FLOW clock: $added delay buffers after clock gates"
}
