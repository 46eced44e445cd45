# ============================================================================
# eco_route.tcl
# Detailed route of the routed milvus_nav's ECO
# ============================================================================

# Sourced by eco.tcl after its global route, in every attempt. It needs
# block, out_dir, report_dir, eco_attempt, eco_route_rounds, the routing
# layers of setup.tcl, strip_obstructions and gap_obstructions (the router's
# obstructions, removed before the database is written), eco_new_count and
# eco_rerouted_count.

# A detailed route into report; DRT-1231 ends the attempt with status 3,
# for the make recipe to start the next one.
proc eco_detailed_route {report} {
    global eco_route_rounds eco_attempt
    if {[catch {detailed_route -droute_end_iter $eco_route_rounds \
                    -output_drc $report -verbose 1} message]} {
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        puts "ECO: detailed route stopped on attempt $eco_attempt: $message"
        exit 3
    }
}

# The router's markers: type, sources, layer and box (microns). Another
# indented line of a marker is kept as it stands; any other line, or a marker
# without its box, stops the stage.
proc eco_markers {report} {
    set markers {}
    set channel [open $report]
    while {[gets $channel line] >= 0} {
        if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
            lappend markers [dict create type $type sources {} layer {} box {}]
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            set marker [lindex $markers end]
            dict set marker sources [string trim $sources]
            lset markers end $marker
        } elseif {[regexp {^\s*bbox = \(\s*(\S+),\s*(\S+)\)\s*-\s*\(\s*(\S+),\s*(\S+)\)\s*on Layer\s+(\S+)} \
                       $line -> x1 y1 x2 y2 layer]} {
            set marker [lindex $markers end]
            dict set marker layer $layer
            dict set marker box [list $x1 $y1 $x2 $y2]
            lset markers end $marker
        } elseif {[regexp {^\s+\S} $line] && [llength $markers] > 0} {
            set marker [lindex $markers end]
            dict lappend marker other [string trim $line]
            lset markers end $marker
        } elseif {[string trim $line] ne ""} {
            close $channel
            error "eco: line not understood in $report: $line"
        }
    }
    close $channel
    foreach marker $markers {
        if {[dict get $marker layer] eq ""} {
            error "eco: a marker of $report has no box: $marker"
        }
    }
    return $markers
}

# A marker against the router's own obstructions goes with them.
proc eco_real_markers {markers} {
    return [lmap marker $markers {
        if {[string match *obstruction:* [dict get $marker sources]]} continue
        set marker
    }]
}

# The routing level of a layer name (M3: 3, V3: 3.5)
proc eco_layer_level {name} {
    if {[regexp {^M([0-9]+)$} $name -> level]} {
        return $level
    }
    if {[regexp {^V([0-9]+)$} $name -> level]} {
        return [expr {$level + 0.5}]
    }
    error "eco: layer $name has no routing level"
}

# The signal nets to route again for the markers left: those that a marker
# names, and those with a wire within reach (um) of a marker on its layer or
# the layers next to it. Supply nets never take part, though a short's
# sources may name them: their wires are the grid's special wires, which the
# router does not make. A clock net takes part only when a marker names it,
# so that the tree keeps its wires.
proc eco_mend_nets {markers reach} {
    set block [ord::get_db_block]
    set nets {}
    set boxes {}
    foreach marker $markers {
        foreach {match name} [regexp -all -inline {net:(\S+)} [dict get $marker sources]] {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "eco: violation report names net $name, which is not in the block"
            }
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set nets [$net getName] $net
        }
        lassign [dict get $marker box] x1 y1 x2 y2
        set level [eco_layer_level [dict get $marker layer]]
        lappend boxes [list [ord::microns_to_dbu [expr {$x1 - $reach}]] \
                           [ord::microns_to_dbu [expr {$y1 - $reach}]] \
                           [ord::microns_to_dbu [expr {$x2 + $reach}]] \
                           [ord::microns_to_dbu [expr {$y2 + $reach}]] \
                           [expr {$level - 1}] [expr {$level + 1}]]
    }
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} ||
            [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        set iterator [odb::dbWirePathItr]
        $iterator begin [$net getWire]
        set hit 0
        while {!$hit && [$iterator getNextPath $path]} {
            while {!$hit && [$iterator getNextShape $shape]} {
                set rect [$shape cget -shape]
                set level [eco_layer_level [[$shape cget -layer] getName]]
                foreach box $boxes {
                    lassign $box bx1 by1 bx2 by2 low high
                    if {$level >= $low && $level <= $high &&
                        [$rect xMax] > $bx1 && [$rect xMin] < $bx2 &&
                        [$rect yMax] > $by1 && [$rect yMin] < $by2} {
                        set hit 1
                        break
                    }
                }
            }
        }
        if {$hit} {
            dict set nets [$net getName] $net
        }
    }
    return $nets
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
eco_detailed_route $report_dir/eco_drc.rpt

# A marker that the rounds leave, other than against the router's
# obstructions, is mended by routing its nets again beside the finished ones,
# with the obstructions in place, together with the nets that lie next to it,
# so that the router has their tracks to choose from: routed again alone
# beside the wires around them, a shorted net finds the same way out. A
# first pass takes the nets within 1 um of a marker, a second within 3 um.
set eco_mend_reaches {1.0 3.0}
set eco_mend_pass 0
set eco_first_markers [llength [eco_real_markers [eco_markers $report_dir/eco_drc.rpt]]]
foreach reach $eco_mend_reaches {
    set markers [eco_real_markers [eco_markers $report_dir/eco_drc.rpt]]
    if {[llength $markers] == 0} {
        break
    }
    incr eco_mend_pass
    set mend_nets [eco_mend_nets $markers $reach]
    puts "ECO: mend pass $eco_mend_pass, [llength $markers] markers, [dict size $mend_nets] nets within\
          $reach um routed again: [join [lrange [dict keys $mend_nets] 0 40] {, }]"
    set_routing_layers -signal $route_estimate_layers -clock $route_clock_layers
    global_route -start_incremental
    foreach net [dict values $mend_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/eco_congestion_mend$eco_mend_pass.rpt
    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    file rename -force $report_dir/eco_drc.rpt $report_dir/eco_drc_before_mend$eco_mend_pass.rpt
    eco_detailed_route $report_dir/eco_drc.rpt
    incr eco_rerouted_count [dict size $mend_nets]
}

foreach obstruction [concat $strip_obstructions $gap_obstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_db $out_dir/5_3_eco.odb

set eco_markers_left [eco_markers $report_dir/eco_drc.rpt]
set table [open $report_dir/eco_summary.txt w]
puts $table [format "%-24s %d" cells_new_or_resized $eco_new_count]
puts $table [format "%-24s %d" nets_rerouted $eco_rerouted_count]
puts $table [format "%-24s %d" route_attempts $eco_attempt]
puts $table [format "%-24s %d" drc_before_mend $eco_first_markers]
puts $table [format "%-24s %d" mend_passes $eco_mend_pass]
puts $table [format "%-24s %d" drc_violations [llength $eco_markers_left]]
puts $table [format "%-24s %d" drc_not_obstruction [llength [eco_real_markers $eco_markers_left]]]
close $table
