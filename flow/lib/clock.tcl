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
