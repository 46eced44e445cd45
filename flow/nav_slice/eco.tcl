# ============================================================================
# eco.tcl
# Timing repair on the routed nav_slice
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib reports.tcl]
source [file join [file dirname [info script]] .. lib reports_clock.tcl]
source [file join [file dirname [info script]] .. lib names.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

# Slew is repaired 5% under the limit, since the reroute of a repaired net
# can add a little (R40: a stitch pin at 320.1 ps against 320 ps).
set setup_margin      10
set hold_margin       6
set slew_margin       5

# The detailed route of an ECO can stop with DRT-1231, no access point on a
# pin of a net that the repair did not touch (R13: u_ingress.entry_data[390]_reg/D,
# in its second round; R18: u_egress.entry_word[949]_reg/SE). The route
# session then exits with status 3, the make recipe takes the pins that the router names
# in the log into 5_3_eco_pins.txt and runs the stage again from the routed
# database: those pins' nets lose their wires as well (R18 then routed to 0
# violations), and once a second attempt has stopped the same way every
# signal net loses its wires and is routed again along its guides.
set eco_repair 1
set eco_pins_file [file join $flow_build 5_3_eco_pins.txt]
set eco_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]

file mkdir [file join $flow_build logs]
exec env EXTRACT_ODB=[file join $flow_build 5_route.odb] \
    EXTRACT_SPEF=[file join $flow_build 5_3_eco_before.spef] \
    openroad -no_init -no_splash -exit -threads $flow_threads [file join [file dirname [info script]] extract.tcl] \
    > [file join $flow_build logs 5_3_eco_extract.log] 2>@1

flow_read_kit {slow fast}
read_db [file join $flow_build 5_route.odb]
flow_set_rc
set_dont_use [get_lib_cells $synth_dont_use]
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)

puts "FLOW eco: [flow_plain_clock_names] clock delay names without backslashes"

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# With both corners loaded, extract_parasitics annotated the slow corner with
# a clock 120 ps faster than the extracted SPEF gives, and a repair on those
# figures touched 2,489 nets. It also drops the router's patches. The SPEF is
# therefore written by a session of its own and read for each corner.
flow_step extraction
set spef [file join $flow_build 5_3_eco_before.spef]
# The extracted networks are read over placement estimates. A net that the
# repair changes then gets a new estimate instead of no wire at all, since
# the extracted network names only the net's old pins (R40: a clone and a
# pin swap looked 9 ps better than the routed result).
estimate_parasitics -placement
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
flow_report_timing eco_before
flow_report_hold eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$eco_repair} {
    # Every net whose pins change loses its wires, so that the incremental
    # global route gives it new guides and the detailed router wires it again.
    flow_step repair
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental

    # The test enables and the BIST select are constant in the functional
    # mode, so repair would leave their nets unbuffered; sign-off found the
    # BIST select at 2.4 ns of slew in the capture mode. Their case analysis
    # is lifted while the design is repaired.
    foreach port $test_enable_ports {
        unset_case_analysis [get_ports $port]
    }
    unset_case_analysis [get_pins -of_objects [get_nets bist_busy] -filter "direction == output"]
    repair_design -slew_margin $slew_margin
    flow_read_sdc $::env(FLOW_SDC)
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    # A swap keeps the net but moves it to a pin that its extracted network
    # does not name, so no estimate replaces the missing wire.
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_pin_swap
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    # Unchanged cells are locked while the new and resized ones are
    # legalized, so that only those move. Unlocked, the legalizer moved the
    # neighbours of 189 hold buffers and 2,568 nets lost their wires.
    # New and resized cells keep a site free on either side, because the
    # router found no access point on a pin that one of them was set against.
    set locked {}
    set placed_anew {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
            [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } elseif {![dict exists $before $name] ||
                  [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
            lappend placed_anew [get_cells $name]
        }
    }
    if {[llength $placed_anew] > 0} {
        set_placement_padding -instances $placed_anew -left 1 -right 1
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    # The padding served the legalizer only, and the locked neighbours of a
    # new cell may stand closer.
    if {[llength $placed_anew] > 0} {
        set_placement_padding -instances $placed_anew -left 0 -right 0
    }
    check_placement -verbose

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    # Nets of the pins that an earlier attempt found no access point on
    set named_pins {}
    if {[file exists $eco_pins_file]} {
        set channel [open $eco_pins_file]
        set named_pins [lsort -unique [split [string trim [read $channel]] "\n"]]
        close $channel
    }
    foreach pin $named_pins {
        if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
            error "eco: cannot read pin $pin from $eco_pins_file"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            puts "FLOW eco: $pin from $eco_pins_file names no instance"
            continue
        }
        set net [[$inst findITerm $term_name] getNet]
        if {$net ne "NULL"} {
            dict set touched [$net getName] $net
        }
    }
    if {$eco_attempt >= 3} {
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "FLOW eco: attempt $eco_attempt, [llength $named_pins] pins named before, [dict size $touched] nets lose their wires"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [file join $flow_reports eco_congestion.rpt]
}

# The detailed route runs in a session of its own (eco_route.tcl), which
# holds no timing data. With both corners' parasitics loaded beside the
# router this stage reached 23.5 GB and was killed for memory beside the
# top's sign-off (R31).
flow_save 5_3_eco_repaired.odb
flow_step done
