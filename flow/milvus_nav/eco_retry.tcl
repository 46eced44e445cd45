# ============================================================================
# eco_retry.tcl
# An attempt at the routed milvus_nav's ECO route, from the repair stage's database
# ============================================================================

# Sourced by eco_droute.tcl in each attempt. The repair stage's database
# before the detailed route is read, and from the second attempt on the
# nets of the pins that the router named (DRT-1231) lose their wires as
# well; only they are routed again globally before the detailed route of
# eco_route.tcl.

if {![file exists $eco_route_odb] || ![file exists $eco_route_state]} {
    error "eco: attempt $eco_attempt needs $eco_route_odb and $eco_route_state from the repair stage"
}
set_thread_count $thread_count
read_db $eco_route_odb
source $eco_route_state
set block [ord::get_db_block]

# The router's obstructions of the repair stage, found by layer and box
set strip_obstructions {}
set gap_obstructions {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$key in $eco_obstruction_keys} {
        lappend strip_obstructions $obstruction
    }
}
if {[llength $strip_obstructions] != [llength $eco_obstruction_keys]} {
    error "eco: [llength $strip_obstructions] of the [llength $eco_obstruction_keys] router obstructions found in $eco_route_odb"
}

set named_pins {}
if {[file exists $eco_pins_file]} {
    set channel [open $eco_pins_file]
    set named_lines [split [string trim [read $channel]] "\n"]
    close $channel
    set named_pins [lsort -unique $named_lines]
    # A pin named again after its net lost its wires would stop every
    # further attempt in the same way.
    if {[llength $named_pins] != [llength $named_lines]} {
        error "eco: a pin of $eco_pins_file is named by two attempts: $named_lines"
    }
}
if {$eco_attempt == 1 && [llength $named_pins] > 0} {
    error "eco: attempt 1, but $eco_pins_file already names pins: $named_pins"
}
if {$eco_attempt > 1 && [llength $named_pins] == 0} {
    error "eco: attempt $eco_attempt, but $eco_pins_file names no pin"
}
set named_nets {}
foreach pin $named_pins {
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
        error "eco: cannot read pin $pin from $eco_pins_file"
    }
    # The router names a port's pin PIN/port.
    if {$inst_name eq "PIN"} {
        set bterm [$block findBTerm $term_name]
        if {$bterm eq "NULL"} {
            error "eco: $pin from $eco_pins_file names no port"
        }
        set net [$bterm getNet]
    } else {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco: $pin from $eco_pins_file names no instance"
        }
        set iterm [$inst findITerm $term_name]
        if {$iterm eq "NULL"} {
            error "eco: $pin from $eco_pins_file names no pin of $inst_name"
        }
        set net [$iterm getNet]
    }
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        error "eco: $pin from $eco_pins_file is on no signal net"
    }
    dict set named_nets [$net getName] $net
}

set_routing_layers -signal $route_estimate_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_global_routing_layer_adjustment $route_estimate_closed 1.0
global_route -start_incremental
foreach net [dict values $named_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/eco_congestion_$eco_attempt.rpt
incr eco_rerouted_count [dict size $named_nets]
puts "ECO: attempt $eco_attempt from $eco_route_odb, [llength $named_pins] pins named:\
      [join [dict keys $named_nets] {, }] lose their wires"
