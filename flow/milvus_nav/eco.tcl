# ============================================================================
# eco.tcl
# Timing repair on the routed milvus_nav
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir $out_dir/logs

set eco_setup_margin 5
set eco_hold_margin  5

# The stage ends with the database before the detailed route
# (5_3_eco_groute.odb) and the state that the route needs beside it
# (5_3_eco_groute_state.tcl). The detailed route is a stage of its own
# (eco_droute.tcl), so that it can start again without the repairs.
set eco_route_odb   $out_dir/5_3_eco_groute.odb
set eco_route_state $out_dir/5_3_eco_groute_state.tcl
file delete -force $eco_route_odb $eco_route_state

set spef $out_dir/5_3_eco_before.spef
exec env EXTRACT_ODB=$out_dir/5_route.odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $thread_count \
    [file join [file dirname [info script]] extract.tcl] \
    > $out_dir/logs/5_3_eco_extract.log 2>@1

set_thread_count $thread_count
read_db $out_dir/5_route.odb
rename_nets_like_instances
read_corner_views
set_parasitics
set_dont_use [get_lib_cells $synth_dont_use]

# The extracted networks are read over placement estimates, as in the
# slice's ECO: a net that the repair changes then gets an estimate of its new
# wire instead of none, since the extracted network names only the net's
# old pins.
proc read_constraints {} {
    global spef
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}
read_constraints

proc report_stage {name} {
    global report_dir
    sta::redirect_file_begin $report_dir/${name}_timing.txt
    foreach corner {slow fast} {
        puts "Corner $corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 1
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    sta::redirect_file_end
}
report_stage eco_before

# Every endpoint short of the hold margin at each corner, for the reports
# before and after the hold repair
proc report_hold_list {name} {
    global report_dir eco_hold_margin
    sta::redirect_file_begin $report_dir/${name}_hold_list.txt
    foreach corner {slow fast} {
        puts "Corner $corner: endpoints under $eco_hold_margin ps of hold slack"
        report_checks -path_delay min -scenes $corner -slack_max $eco_hold_margin \
            -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1
    }
    sta::redirect_file_end
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Slice clock taps
# ----------------------------------------------------------------------------

# The slice tree's two branches are not routed alike: in R27 the branch of
# rows 2 and 3 came out 10.9 ps after the other, and the eight slice clock
# pins spread 20.9 ps at SS against the 20 ps between row taps. Each branch
# buffer in turn takes a weaker cell of its family: the strongest one that
# comes within 1 ps of the nearest spread at both corners on the extracted
# route, if that gains at least 2 ps and keeps the branch net's slew within
# the clock-pin limit, since a weak cell on the long branch nets would move
# most with the reroute. The tree's cells are fixed and are freed only for
# the trial. The buffer's nets
# are routed again with the ECO's other changes.
# A late row on a branch is not reached by the branches' trim. On the
# first make-built top on R31's slice views the router took branch0's wire
# to row 1 17 um west of the spine and back over four layers, and rows 0
# to 3 reached their slices at 271.4, 299.1, 262.1 and 260.5 ps at SS:
# 38.9 ps of spread, of which the branches' trim took back 7.5 ps. Weaker
# row buffers there delay their own row by up to 19 ps at SS and 10 ps at
# FF, and none of them alone narrows the spread, since the others stay
# early. So after the branches, each row buffer and then each slice's leaf
# buffer takes the weaker cell of its family that brings its slices
# nearest the latest slice clock pin at both corners (the larger of the two
# gaps), with its net's slew within the clock-pin limit; a level whose
# choices do not narrow the spread is taken back. A second pass over the
# rows that let each take any cell of its family, weaker or stronger, for
# the narrowest spread of all slice clock pins was tried on R32's route:
# 22.8 -> 21.4 ps at the worse corner in the ECO's estimate, short of the
# 2 ps gain, so the rows are trimmed once.
set eco_tap_gain_ps   2.0
set eco_tap_near_ps   1.0
set eco_tap_slew_ps  60.0

proc eco_tap_spread {slices} {
    sta::worst_slack_cmd max
    set worst 0.0
    foreach corner {slow fast} {
        set arrivals {}
        foreach name $slices {
            set vertex [lindex [[get_pins $name/clk] vertices] 0]
            set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]
            lappend arrivals [sta::time_sta_ui $arrival]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        set worst [expr {max($worst, $spread)}]
    }
    return $worst
}

proc eco_weaker_cells {master} {
    if {![regexp {^(.*?)x([0-9]+)(f?)_(ASAP7_75t_[LRS])$} $master -> base drive f suffix]} {
        return {}
    }
    set area [get_property [lindex [get_lib_cells $master] 0] area]
    set found {}
    foreach cell [get_lib_cells ${base}x*_$suffix] {
        set name [get_name $cell]
        if {[regexp "^${base}x\[0-9\]+f?_$suffix\$" $name] && [get_property $cell area] < $area} {
            lappend found $name
        }
    }
    return [lsort -unique $found]
}

set tap_slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend tap_slices [$inst getName]
    }
}
set tap_start [eco_tap_spread $tap_slices]
set tap_best $tap_start
foreach branch {slice_clk_branch0 slice_clk_branch1} {
    set inst [get_cells $branch]
    set db_inst [sta::sta_to_db_inst $inst]
    set kept [[$db_inst getMaster] getName]
    set chosen $kept
    set fixed [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    set trials {}
    foreach cell [eco_weaker_cells $kept] {
        replace_cell $inst $cell
        set slew 0.0
        foreach iterm [[[$db_inst findITerm Y] getNet] getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
        if {$slew <= $eco_tap_slew_ps} {
            set spread [eco_tap_spread $tap_slices]
            lappend trials $cell $spread [get_property [lindex [get_lib_cells $cell] 0] area]
            puts [format "ECO: %-20s %-22s spread %.1f ps, slew %.1f ps" $branch $cell $spread $slew]
        }
    }
    set reach $tap_best
    foreach {cell spread area} $trials {
        set reach [expr {min($reach, $spread)}]
    }
    set chosen_area 0.0
    foreach {cell spread area} $trials {
        if {$spread <= $reach + $eco_tap_near_ps && $spread < $tap_best - $eco_tap_gain_ps &&
            $area > $chosen_area} {
            set chosen $cell
            set chosen_area $area
            set chosen_spread $spread
        }
    }
    if {$chosen ne $kept} {
        set tap_best $chosen_spread
    }
    replace_cell $inst $chosen
    $db_inst setDoNotTouch $fixed
    puts [format "ECO: %-20s %-22s -> %-22s" $branch $kept $chosen]
}

proc eco_tap_arrivals {slices} {
    sta::worst_slack_cmd max
    set result {}
    foreach name $slices {
        set vertex [lindex [[get_pins $name/clk] vertices] 0]
        set arrival [::clock_arrival::at_vertex $vertex rise]
        dict set result $name [list [sta::time_sta_ui [dict get $arrival clk slow]] \
                                    [sta::time_sta_ui [dict get $arrival clk fast]]]
    }
    return $result
}

# Slices below a buffer of the slice tree
proc eco_tap_slices_below {db_inst} {
    set found {}
    foreach iterm [[[$db_inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] getName] eq $::slice_master} {
            lappend found [$load getName]
        } elseif {[string match slice_clk_* [$load getName]]} {
            lappend found {*}[eco_tap_slices_below $load]
        }
    }
    return $found
}

proc eco_tap_gap {slices target} {
    set arrivals [eco_tap_arrivals $slices]
    set gap 0.0
    foreach name $slices {
        foreach corner {0 1} {
            set gap [expr {max($gap, abs([lindex $target $corner] - [lindex [dict get $arrivals $name] $corner]))}]
        }
    }
    return $gap
}

foreach level {row leaf} {
    set level_start [eco_tap_spread $tap_slices]
    set arrivals [eco_tap_arrivals $tap_slices]
    set target [list 0.0 0.0]
    dict for {name pair} $arrivals {
        set target [list [expr {max([lindex $target 0], [lindex $pair 0])}] \
                         [expr {max([lindex $target 1], [lindex $pair 1])}]]
    }
    set level_changes {}
    foreach db_inst [$block getInsts] {
        if {![string match slice_clk_${level}* [$db_inst getName]]} {
            continue
        }
        set inst [get_cells [$db_inst getName]]
        set below [eco_tap_slices_below $db_inst]
        set kept [[$db_inst getMaster] getName]
        set chosen $kept
        set best_gap [eco_tap_gap $below $target]
        set fixed [$db_inst isDoNotTouch]
        $db_inst setDoNotTouch 0
        foreach cell [eco_weaker_cells $kept] {
            replace_cell $inst $cell
            set slew 0.0
            foreach iterm [[[$db_inst findITerm Y] getNet] getITerms] {
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
            if {$slew > $eco_tap_slew_ps} {
                continue
            }
            set gap [eco_tap_gap $below $target]
            if {$gap < $best_gap - $eco_tap_near_ps} {
                set best_gap $gap
                set chosen $cell
            }
        }
        replace_cell $inst $chosen
        $db_inst setDoNotTouch $fixed
        if {$chosen ne $kept} {
            lappend level_changes $inst $kept
        }
        puts [format "ECO: %-24s %-22s -> %-22s gap %.1f ps to the latest pin" [$db_inst getName] \
                  $kept $chosen $best_gap]
    }
    set level_end [eco_tap_spread $tap_slices]
    if {$level_end > $level_start - $eco_tap_gain_ps} {
        foreach {inst kept} $level_changes {
            set db_inst [sta::sta_to_db_inst $inst]
            set fixed [$db_inst isDoNotTouch]
            $db_inst setDoNotTouch 0
            replace_cell $inst $kept
            $db_inst setDoNotTouch $fixed
        }
        puts [format "ECO: %s buffers give %.1f ps against %.1f ps and are taken back" $level $level_end $level_start]
    } else {
        puts [format "ECO: %s buffers bring the spread from %.1f to %.1f ps" $level $level_start $level_end]
    }
}

puts [format "ECO: slice clock pins spread %.1f ps before, %.1f ps after (worse corner)" \
          $tap_start [eco_tap_spread $tap_slices]]

# The global route's grid is set up as in the route stage, up to M8 with M8
# closed.
set_routing_layers -signal $route_estimate_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_global_routing_layer_adjustment $route_estimate_closed 1.0
global_route -start_incremental

# The clock tree is final and its nets keep their wires.
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

# Slew and load misses on the extracted route are mended by a stronger
# driver of the same family, never by a new buffer. R21's ECO ran
# repair_design here: it buffered three long spine nets whose slews were
# 324 to 331 ps, and the new nets, routed late through the crowded spine,
# extracted to 78 to 94 fF with up to 508 ps of wire delay (setup -53.2 ->
# -437.3 ps at SS). A resized driver keeps its net, and its new pin is
# routed again along the same corridor. Tried on R21's routed top with its
# extracted parasitics: 25 pins over a limit went to 2, where the wire's
# own resistance sets the slew, at no loss of setup (section 2.3 of R22's
# record).
set eco_slew_limit_ps  320.0
# The target was 272 ps until R34, where place9186 (BUFx4 after the
# upsizing, 261.5 ps in the ECO's estimate) drove 125 um to its load and
# sign-off measured 326.1 ps on the new route.
set eco_slew_target_ps 240.0
# The upsizing judges pins against a limit 5% under the sign-off limit, since
# the reroute moves a net's slew: in R32 u_flag_merge._5_ (INVx1, driving
# fl_ready[1]) was under the limit on the extracted route before the ECO
# and was left, and sign-off measured 320.3 ps on the new route.
set eco_slew_search_ps 304.0

# Pins over their slew or load limit, as report_check_types lists them
proc eco_limit_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            # A slice's input pins have no slew limit of their own in its
            # view, and only the search limit (below) would reach them.
            set sta_pin [eco_find_pin $pin]
            if {$sta_pin ne "" && [get_property $sta_pin direction] eq "input" &&
                [[[sta::sta_to_db_inst [get_cells -of_objects $sta_pin]] getMaster] isBlock]} {
                continue
            }
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

proc eco_escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# A pin by its reported name. The brackets of a flattened register's name
# are part of the name and are escaped; those of a slice's bus pin
# (u_slice2/fl_data[26]) index the bus and are not.
proc eco_find_pin {name} {
    set pin [get_pins -quiet [eco_escape $name]]
    if {$pin eq ""} {
        set pin [get_pins -quiet $name]
    }
    return $pin
}

# The net of a violator, which is a pin or, under the search limit, a port
# (R38's route: the first ECO stopped on a port that named no pin).
# A port is looked up first by its name as reported, since a bus port's bit
# is not found by the escaped name (R41's route: scan_out[21]).
proc eco_violator_net {name} {
    set pin [eco_find_pin $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            set port [get_ports -quiet [eco_escape $name]]
        }
        if {$port eq ""} {
            error "eco: violator $name names no pin or port"
        }
        # The timer gives no net of a port, so the database's is taken,
        # by the name that the database holds.
        set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco: violator $name is a port without a net"
        }
        return [get_nets -quiet [[$bterm getNet] getName]]
    }
    return [get_nets -quiet -of_objects $pin]
}

# Worst slew over a net's pins
proc eco_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Stronger cells of a cell's family (same name up to the drive), smallest
# area first
proc eco_stronger_cells {master} {
    if {![regexp {^(.*?)x([0-9]+)(f?)_(ASAP7_75t_[LRS])$} $master -> base drive f suffix]} {
        return {}
    }
    set area [get_property [lindex [get_lib_cells $master] 0] area]
    set found {}
    foreach cell [get_lib_cells ${base}x*_$suffix] {
        set name [get_name $cell]
        if {![regexp "^${base}x\[0-9\]+f?_$suffix\$" $name] || [dict exists $found $name]} {
            continue
        }
        set cell_area [get_property $cell area]
        if {$cell_area > $area} {
            dict set found $name $cell_area
        }
    }
    return [lsort -real -index 1 -stride 2 $found]
}

# Each violator's driver takes the smallest stronger cell that brings every
# pin of its net off the violator list and under the target slew; where
# none does, the strongest. A resized driver loads its own input net more,
# so the rounds repeat while a driver changes.
proc eco_upsize_drivers {slew_target rounds} {
    set resized {}
    for {set round 0} {$round < $rounds} {incr round} {
        set changed 0
        set done_nets {}
        foreach pin_name [eco_limit_violators] {
            set net [eco_violator_net $pin_name]
            if {$net eq "" || [dict exists $done_nets [get_full_name $net]]} {
                continue
            }
            dict set done_nets [get_full_name $net] 1
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {[llength $driver] != 1} {
                puts "ECO: [get_full_name $net] has no single cell driver and is left"
                continue
            }
            set inst [get_cells -of_objects $driver]
            set db_inst [sta::sta_to_db_inst $inst]
            if {[[$db_inst getMaster] isBlock] && [[sta::sta_to_db_net $net] getSigType] ne "CLOCK"} {
                dict set ::eco_block_driven [[sta::sta_to_db_net $net] getName] [$db_inst getName]
                puts "ECO: [get_full_name $net] is driven by a slice and gets a buffer at its pin below"
                continue
            }
            if {[$db_inst isDoNotTouch] || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                puts "ECO: [get_full_name $net] is a clock net or has a fixed driver and is left"
                continue
            }
            set old [[$db_inst getMaster] getName]
            set fixed 0
            foreach {cell area} [eco_stronger_cells $old] {
                replace_cell $inst $cell
                set still 0
                foreach name [eco_limit_violators] {
                    set other [eco_violator_net $name]
                    if {$other ne "" && [get_full_name $other] eq [get_full_name $net]} {
                        set still 1
                        break
                    }
                }
                if {!$still && [eco_net_slew $net] <= $slew_target} {
                    set fixed 1
                    break
                }
            }
            # Where no cell of the family meets the target the wire sets the
            # slew, and the driver keeps its cell. In R25 such an upsize
            # rerouted the driver's input net, a reset net, through the spine.
            if {!$fixed} {
                replace_cell $inst $old
                # The database's names, since the timer's drop the escapes of
                # bracketed names (R36: u_flag_merge._4250_ was not found).
                dict set ::eco_wire_bound [$db_inst getName] [[sta::sta_to_db_net $net] getName]
            }
            set new [[$db_inst getMaster] getName]
            puts [format "ECO: %-40s %-22s -> %-22s slew %.1f ps%s" [get_full_name $inst] \
                      $old $new [eco_net_slew $net] [expr {$fixed ? "" : ", wire-bound, kept"}]]
            if {$new ne $old} {
                dict set resized [get_full_name $inst] $new
                set changed 1
            }
        }
        if {!$changed} {
            break
        }
    }
    return $resized
}

# scan_en and test_mode are constant in the functional mode, so their nets
# would not be judged; their case analysis is lifted for the upsizing, and
# scan_en's again for hold, as after the tree.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
set eco_wire_bound {}
set eco_block_driven {}
set_max_transition $eco_slew_search_ps [current_design]
set eco_upsized [eco_upsize_drivers $eco_slew_target_ps 3]
set_max_transition $eco_slew_limit_ps [current_design]
puts "ECO: [dict size $eco_upsized] drivers upsized for slew or load"
read_constraints

# Long nets with setup slack to spare keep their wires through the timing
# repair. R20's ECO put a hold buffer on one load of the flag merge's reset
# net (71 x 28 um between its pins), rerouted the whole net through the
# middle of the spine, and its 81 fF on an x1 flop cost 475 ps of setup.
# A net with a load short of the hold margin is not held, since the hold
# repair cannot buffer a held net: in R32 the scan stitch from
# u_flag_merge.entry[1606]_reg to u_quote_in.credit[3][3]_reg/SI, a long net
# with 483 ps of setup slack, stayed at -17.0 ps of hold (RSZ-0064) and
# missed by 17.1 ps at FF at sign-off.
set eco_keep_span_um  100.0
set eco_keep_slack_ps 50.0
set long_nets 0
set long_hold_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
        continue
    }
    set box [$net getTermBBox]
    if {[ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]] < $eco_keep_span_um} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slack [get_property $driver_pin slack_max]
    set hold_slack [get_property $driver_pin slack_min]
    if {$hold_slack ne "" && $hold_slack < $eco_hold_margin} {
        incr long_hold_nets
        continue
    }
    if {$slack ne "" && $slack > $eco_keep_slack_ps} {
        $net setDoNotTouch 1
        lappend held_nets $net
        incr long_nets
    }
}
puts "ECO: [llength $held_nets] nets held, $long_nets of them long; $long_hold_nets long nets short of the hold margin are not held"

# A pin swap keeps the net but moves it to a pin that its extracted network
# does not name, so no estimate replaces the missing wire; the repair swaps
# no pins.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_pin_swap
report_stage eco_after_setup

# The slice's timing view gives each output one clock-to-output arc a
# corner, and flat timing of the extracted top reads the configuration read
# row of the spine (u_spine.cfg_rdata_row, captured straight from the
# slices' cfg_rdata and cfg_ack) later in hold than the views do: in R42 the
# ECO met it with its 5 ps margin and sign-off with +1.9 ps on the views,
# while make check-flat-sta found -7.1 ps at FF on five of its registers
# (R34: -5.9 ps). Those registers' clock pins take 15 ps more hold
# uncertainty than the clock's own for the hold repair.
set eco_read_row_hold_ps 15.0
set eco_clock_sdc [file join [file dirname $::env(TOP_SDC)] milvus_nav_clocks.sdc]
set channel [open $eco_clock_sdc]
set clock_text [read $channel]
close $channel
if {![regexp -line {^set_clock_uncertainty\s+-hold\s+([0-9.]+)\s+\[all_clocks\]} $clock_text -> clock_hold_ps]} {
    error "eco: no hold uncertainty of all clocks in $eco_clock_sdc"
}
set read_row_clock_pins {}
foreach cell [get_cells -quiet u_spine.cfg_rdata_row*_reg] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            lappend read_row_clock_pins $pin
        }
    }
}
if {[llength $read_row_clock_pins] == 0} {
    error "eco: no clock pin of u_spine.cfg_rdata_row found"
}
set_clock_uncertainty -hold [expr {$clock_hold_ps + $eco_read_row_hold_ps}] $read_row_clock_pins
puts "ECO: [llength $read_row_clock_pins] read-row clock pins take\
      [expr {$clock_hold_ps + $eco_read_row_hold_ps}] ps of hold uncertainty for the repair"

# The hold repair loses count of its buffers. In the resizer's public
# source (RepairHold.cc, repairEndHold, of the version whose progress table
# has an Area column, as this OpenROAD's has), a buffer that leaves the
# worst setup slack worse and under the setup margin, or the driver's slew
# more than 20% worse, is backed out and the count of inserted buffers is
# set to zero instead of taken down by one. RSZ-0032 then names only the
# buffers inserted after the last one backed out: the ECO of the R44 build
# reported 10 where the block gained 769 (hold* cells, 1,987 in
# 5_route.odb and 2,756 before the ECO's detailed route). The repair also
# ends when a pass leaves the count no higher than at its start, so a
# buffer backed out in any pass after the first ends it with endpoints
# still short of the margin (RSZ-0064): that ECO ended at -8.4 ps at FF on
# u_fx.g_entry[5].rate[23]_reg/SI, which R42's ECO had repaired on the
# same route. On the slice's clock-tree database with 60 ps more hold
# uncertainty (record R45), one call reported 170 buffers where the block
# gained 33,141 and ended at -37.5 ps (RSZ-0064); a second call added 2,908
# and met the 5 ps margin. The repair is therefore called again while a call
# adds buffers, as counted in the block, and the worst hold slack is under
# the margin, within the buffer allowance of a single call.
set eco_hold_calls 8
proc eco_hold_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            incr count
        }
    }
    return $count
}
proc eco_repair_hold {} {
    global eco_hold_calls eco_hold_margin repair_hold_buffers report_dir
    set insts [llength [[ord::get_db_block] getInsts]]
    set allowance [expr {int($insts * $repair_hold_buffers / 100.0)}]
    set start [eco_hold_cell_count]
    set channel [open $report_dir/eco_hold_calls.txt w]
    puts $channel [format "%-5s %8s %8s %12s" call added total worst_hold_ps]
    for {set call 1} {$call <= $eco_hold_calls} {incr call} {
        set left [expr {$allowance - ([eco_hold_cell_count] - $start)}]
        if {$left <= 0} {
            puts "ECO: hold repair stops at call $call, its allowance of $allowance buffers used"
            break
        }
        set before [eco_hold_cell_count]
        repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 \
            -max_buffer_percent [expr {100.0 * $left / $insts}]
        set added [expr {[eco_hold_cell_count] - $before}]
        set worst [worst_slack -min]
        puts $channel [format "%-5d %8d %8d %12.1f" $call $added \
                           [expr {[eco_hold_cell_count] - $start}] $worst]
        puts [format "ECO: hold repair call %d added %d buffers (%d in all), worst hold slack %.1f ps" \
                  $call $added [expr {[eco_hold_cell_count] - $start}] $worst]
        if {$added == 0 || $worst >= $eco_hold_margin} {
            break
        }
    }
    close $channel
}

unset_case_analysis [get_ports scan_en]
report_stage eco_before_hold
report_hold_list eco_before_hold
eco_repair_hold
report_stage eco_after_hold
report_hold_list eco_after_hold
set_case_analysis 0 [get_ports scan_en]
set_clock_uncertainty -hold $clock_hold_ps $read_row_clock_pins

foreach net $held_nets {
    $net setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Placement buffers every input port, but the stitch wires scan_in[16] to
# scan_in[23] to their chains' first flops afterwards, and it ties the
# flops near scan_en's port and the test logic near test_mode's to the port
# nets (R29). It also ends two of the top's chains on flops that drive other
# logic as well (scan_out[21] and scan_out[23], R30). Each signal port that
# meets anything but a single buffer gets a buffer of its own at the port:
# an input's buffer takes over every load, an output's buffer drives the
# port alone. The port keeps its own net in both cases, and the other pins
# move to the new net, since the netlist writer gives a port's name to the
# net that the port was made on (R40: scan_out[22]'s buffer was left driving
# a net of its own). The cells are made in the database after the last repair,
# since the resizer stops with EST-0104 on cells that it did not make, and
# they are legalized with the other new cells below.
proc eco_is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match {BUF*} $master] || [string match {HB*} $master]}]
}
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {$port_net eq "NULL" || [$port_net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$port_net getITerms]
    if {[$bterm getIoType] eq "INPUT"} {
        if {[llength $iterms] == 0 ||
            ([llength $iterms] == 1 && [eco_is_buffer [[lindex $iterms 0] getInst]])} {
            continue
        }
        set master_name [expr {[llength $iterms] > 4 ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    } else {
        set driver [$port_net getFirstOutput]
        if {$driver eq "NULL" || ([llength $iterms] == 1 && [eco_is_buffer [$driver getInst]])} {
            continue
        }
        set master_name BUFx4_ASAP7_75t_L
    }
    set name [string trimright port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set pin_box [$bterm getBBox]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $buffer_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $port_net
        [$inst findITerm Y] connect $buffer_net
    } else {
        [$inst findITerm A] connect $buffer_net
        [$inst findITerm Y] connect $port_net
    }
    puts "ECO: [$bterm getName] gets $master_name $name"
    incr port_buffers
}
puts "ECO: $port_buffers port buffers"

# ----------------------------------------------------------------------------
# Slice output buffers
# ----------------------------------------------------------------------------

# A slice's output pin cannot be resized, and placement may put its loads
# far from it: in R32 fl_data[218] ran from u_slice2's pin at
# (304.5, 232.8) um to its one load at (241.5, 171.9) um (513.4 ps at SS),
# and fl_valid[4] from u_slice4's pin 85 um to seven loads (345.1 ps). Each
# slice-driven net over its slew limit in the upsizing above gets a BUFx6f
# that takes over every load. Like the port buffers, the cells are made
# after the last repair. In R34 the buffer stood beside the pin, just off
# the slice, and still drove the whole 125 um to fl_data[218]'s load:
# 401.9 ps at SS at sign-off. The buffer therefore stands halfway along an
# L from the pin to its loads' centroid, with the bend chosen so that the
# point is within 5 um of a channel (and then moved into it), else in the
# channel nearest the straight midpoint, so that the slice's pin and the
# buffer each drive about half of the wire.
# A point on a slice (with its halo and a micron) goes to the nearest edge.
set eco_slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend eco_slice_boxes [$inst getBBox]
    }
}
proc eco_off_slices {x y} {
    set halo [ord::microns_to_dbu [expr {$::fp_slice_halo + 1.0}]]
    foreach box $::eco_slice_boxes {
        set x1 [expr {[$box xMin] - $halo}]
        set y1 [expr {[$box yMin] - $halo}]
        set x2 [expr {[$box xMax] + $halo}]
        set y2 [expr {[$box yMax] + $halo}]
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set best {}
            foreach point [list [list $x1 $y] [list $x2 $y] [list $x $y1] [list $x $y2]] {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 2]} {
                    set best [list {*}$point $distance]
                }
            }
            return [lrange $best 0 1]
        }
    }
    return [list $x $y]
}

set slice_output_buffers 0
dict for {net_name inst_name} $eco_block_driven {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "eco: slice-driven net $net_name is not found"
    }
    set pin_iterm [$net getFirstOutput]
    if {$pin_iterm eq "NULL" || [[$pin_iterm getInst] getName] ne $inst_name} {
        error "eco: $net_name is no longer driven by $inst_name"
    }
    set pin_name "$inst_name/[[$pin_iterm getMTerm] getName]"
    lassign [$pin_iterm getAvgXY] found pin_x pin_y
    if {!$found} {
        error "eco: $pin_name has no shape to place a buffer at"
    }
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
    set sum_x 0.0
    set sum_y 0.0
    set load_count 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $pin_iterm} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr load_count
    }
    if {$load_count == 0} {
        error "eco: $net_name has no load"
    }
    set to_x [expr {$sum_x / $load_count}]
    set to_y [expr {$sum_y / $load_count}]
    set half [expr {(abs($to_x - $pin_x) + abs($to_y - $pin_y)) / 2.0}]
    set dir_x [expr {$to_x >= $pin_x ? 1 : -1}]
    set dir_y [expr {$to_y >= $pin_y ? 1 : -1}]
    set target {}
    foreach first {y x} {
        if {$first eq "y"} {
            set leg [expr {abs($to_y - $pin_y)}]
            if {$half <= $leg} {
                set mid_x $pin_x
                set mid_y [expr {$pin_y + $dir_y * $half}]
            } else {
                set mid_x [expr {$pin_x + $dir_x * ($half - $leg)}]
                set mid_y $to_y
            }
        } else {
            set leg [expr {abs($to_x - $pin_x)}]
            if {$half <= $leg} {
                set mid_x [expr {$pin_x + $dir_x * $half}]
                set mid_y $pin_y
            } else {
                set mid_x $to_x
                set mid_y [expr {$pin_y + $dir_y * ($half - $leg)}]
            }
        }
        # A leg that runs along a slice's edge (the pin is on it) lies in
        # the slice's halo; a point within 5 um of the halo's edge moves out.
        lassign [eco_off_slices [expr {round($mid_x)}] [expr {round($mid_y)}]] off_x off_y
        if {abs($off_x - $mid_x) + abs($off_y - $mid_y) <= [ord::microns_to_dbu 5.0]} {
            set target [list $off_x $off_y]
            break
        }
    }
    if {$target eq ""} {
        set target [eco_off_slices [expr {round(($pin_x + $to_x) / 2.0)}] \
                        [expr {round(($pin_y + $to_y) / 2.0)}]]
    }
    lassign $target x y
    set name [string trimright slice_buffer_[regsub -all {[^A-Za-z0-9]+} [$net getName] _] _]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
        if {$iterm eq $pin_iterm} {
            continue
        }
        $iterm disconnect
        $iterm connect $buffer_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $buffer_net
    puts [format "ECO: %s from %s gets %s at (%.1f, %.1f) um" [$net getName] $pin_name $name \
              [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr slice_output_buffers
}
puts "ECO: $slice_output_buffers slice output buffers"

# ----------------------------------------------------------------------------
# Wire-bound drivers
# ----------------------------------------------------------------------------

# A driver that no cell of its family brings under the slew target drives a
# net that the wire rules. In R29 place8758 stood in the spine beside its
# own driver, 125 um of wire from its three loads in the middle channel
# (636 ps at the loads). Such a driver is moved halfway along an L to its
# loads' centre, taking the bend that keeps the midpoint off the slices, so
# that its input and output nets share the wire. The L of a buffer or
# inverter starts at the cell that drives it, because in R40 the moves of
# place8305 and place8241 from their places left 111 to 118 um of input net
# on a BUFx2 and an AND2x2 (470 and 328 ps at SS).
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slice_boxes [$inst getBBox]
    }
}
proc eco_over_slice {x y} {
    foreach box $::slice_boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            return 1
        }
    }
    return 0
}
set moved_drivers 0
dict for {inst_name net_name} $eco_wire_bound {
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        puts "ECO: $inst_name or its net $net_name is not found and stays"
        continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    if {$count == 0} {
        continue
    }
    lassign [$inst getLocation] place_x place_y
    set from_x $place_x
    set from_y $place_y
    set master_name [[$inst getMaster] getName]
    if {[eco_is_buffer $inst] || [string match INV* $master_name]} {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set input_driver [[$iterm getNet] getFirstOutput]
            if {$input_driver ne "NULL"} {
                set pin_box [$input_driver getBBox]
                set from_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
                set from_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            }
        }
    }
    set to_x [expr {$sum_x / $count}]
    set to_y [expr {$sum_y / $count}]
    set half [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / 2.0}]
    set dir_x [expr {$to_x >= $from_x ? 1 : -1}]
    set dir_y [expr {$to_y >= $from_y ? 1 : -1}]
    set target {}
    # vertical leg first, then horizontal first
    foreach first {y x} {
        if {$first eq "y"} {
            set leg [expr {abs($to_y - $from_y)}]
            if {$half <= $leg} {
                set x $from_x
                set y [expr {$from_y + $dir_y * $half}]
            } else {
                set x [expr {$from_x + $dir_x * ($half - $leg)}]
                set y $to_y
            }
        } else {
            set leg [expr {abs($to_x - $from_x)}]
            if {$half <= $leg} {
                set x [expr {$from_x + $dir_x * $half}]
                set y $from_y
            } else {
                set x $to_x
                set y [expr {$from_y + $dir_y * ($half - $leg)}]
            }
        }
        if {![eco_over_slice $x $y]} {
            set target [list [expr {round($x)}] [expr {round($y)}]]
            break
        }
    }
    if {$target eq ""} {
        puts "ECO: $inst_name has no midpoint off the slices and stays"
        continue
    }
    $inst setLocation {*}$target
    incr moved_drivers
    puts [format "ECO: %-40s moved from (%.1f, %.1f) to (%.1f, %.1f) um" $inst_name \
              [ord::dbu_to_microns $place_x] [ord::dbu_to_microns $place_y] \
              [ord::dbu_to_microns [lindex $target 0]] [ord::dbu_to_microns [lindex $target 1]]]
}
puts "ECO: $moved_drivers wire-bound drivers moved"

# Unchanged cells are locked while the new and resized ones are legalized,
# and those keep a site free on either side, as in the slice's ECO.
set locked {}
set placed_anew {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend placed_anew [get_cells $name]
    }
}
puts "ECO: [llength $placed_anew] cells new or resized"
if {[llength $placed_anew] > 0} {
    set_placement_padding -instances $placed_anew -left 1 -right 1
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[llength $placed_anew] > 0} {
    set_placement_padding -instances $placed_anew -left 0 -right 0
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires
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
# ----------------------------------------------------------------------------
# Slice edge strips
# ----------------------------------------------------------------------------

# The first M3 track outside each slice's inner edge lies 27 nm from the
# slice's M1 to M3 obstruction, so an M3 wire there meets spacing, but the M2
# enclosure of a V2 on it comes within 13 nm of the obstruction's M2 (18 nm
# needed). R22's ECO left 11 such markers that its rounds did not clear. That
# track is closed by an M3 obstruction while the router runs, nets with wires
# or vias within 50 nm of the edge lose them, and the obstructions are
# removed before the database is written.
set strip_width_dbu 36
set strip_reach_dbu 50
set strip_layer [[ord::get_db_tech] findLayer M3]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $die_centre} {
        lappend strips [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip_width_dbu}] [$box yMax] \
                            [$box xMax] [expr {[$box xMax] + $strip_reach_dbu}]]
    } else {
        lappend strips [list [expr {[$box xMin] - $strip_width_dbu}] [$box yMin] [$box xMin] [$box yMax] \
                            [expr {[$box xMin] - $strip_reach_dbu}] [$box xMin]]
    }
}
set strip_obstructions {}
foreach strip $strips {
    lappend strip_obstructions [odb::dbObstruction_create $block $strip_layer {*}[lrange $strip 0 3]]
}

set strip_nets 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
        while {!$hit && [$iterator getNextShape $shape]} {
            set layer [$shape cget -layer]
            if {$layer ne "NULL" && [$layer getName] ni {M2 M3}} {
                continue
            }
            set rect [$shape cget -shape]
            foreach strip $strips {
                lassign $strip x1 y1 x2 y2 reach_low reach_high
                if {[$rect xMax] > $reach_low && [$rect xMin] < $reach_high &&
                    [$rect yMax] > $y1 && [$rect yMin] < $y2} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] $net
        incr strip_nets
    }
}
puts "ECO: [llength $strips] edge strips on M3, $strip_nets nets with wires beside them"

# The slice's abstract leaves M6 open over the 20 um next to its inner edge,
# where the top reaches M7, and blocks the rest of M6. Against that wide
# blockage M6 needs 72 nm of spacing, and the router's rounds did not clear
# wires that end or jog at its edge: R29 kept an M6 spacing marker at
# u_slice2's edge and a gated clock net whose M6 jog crossed u_slice6's
# edge onto a supply rail (three markers, one LVS short), both since R26.
# A 40 nm M6 obstruction lines each edge while the router runs, and nets
# with M6 wires within 150 nm of it lose them.
set zone_strip_dbu 40
set zone_reach_dbu 150
set zone_layer [[ord::get_db_tech] findLayer M6]
# The open zone's edge is the end of the abstract's largest M6 obstruction.
set zone_depth 0
set zone_area 0
foreach box [[[ord::get_db] findMaster $slice_master] getObstructions] {
    set area [expr {wide([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {[$box getTechLayer] eq $zone_layer && $area > $zone_area} {
        set zone_area $area
        set zone_depth [expr {[$box xMax] - [$box xMin]}]
    }
}
if {$zone_depth == 0} {
    error "eco: the slice abstract has no M6 obstruction"
}
puts "ECO: the slices' M6 obstruction reaches [ord::dbu_to_microns $zone_depth] um from the outer edge"
set zone_strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} {
        continue
    }
    set box [$inst getBBox]
    if {([$box xMin] + [$box xMax]) / 2 < $die_centre} {
        set edge [expr {[$box xMin] + $zone_depth}]
        lappend zone_strips [list $edge [$box yMin] [expr {$edge + $zone_strip_dbu}] [$box yMax]]
    } else {
        set edge [expr {[$box xMax] - $zone_depth}]
        lappend zone_strips [list [expr {$edge - $zone_strip_dbu}] [$box yMin] $edge [$box yMax]]
    }
}
foreach strip $zone_strips {
    lappend strip_obstructions [odb::dbObstruction_create $block $zone_layer {*}$strip]
}
set zone_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
        while {!$hit && [$iterator getNextShape $shape]} {
            if {[$shape cget -layer] ne $zone_layer} {
                continue
            }
            set rect [$shape cget -shape]
            foreach strip $zone_strips {
                lassign $strip x1 y1 x2 y2
                if {[$rect xMax] > $x1 - $zone_reach_dbu && [$rect xMin] < $x2 + $zone_reach_dbu &&
                    [$rect yMax] > $y1 && [$rect yMin] < $y2} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] $net
        incr zone_nets
    }
}
puts "ECO: [llength $zone_strips] M6 strips at the slices' open zones, $zone_nets nets with M6 wires beside them"

# ----------------------------------------------------------------------------
# Strap-pair gaps
# ----------------------------------------------------------------------------

# The top grid's M5 straps come in VSS/VDD pairs 96 nm apart. The router
# counts that gap as room for one M5 wire, but the sign-off deck's spacing to
# a wide strap does not: in R26 the router put fl_ready[1] into the gap of
# the spine's pair where it crosses the lower row channel, which gave two M5
# spacing and two "M4 may not bend" markers there. Each gap of at most
# 150 nm between two supply straps of M5 is closed by an M5 obstruction while
# the router runs, nets with M5 wires in a gap lose them, and the
# obstructions are removed before the database is written.
set gap_max_dbu 150
set gap_layer [[ord::get_db_tech] findLayer M5]
set gap_straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $gap_layer} {
                continue
            }
            lappend gap_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}
set gap_straps [lsort -integer -index 0 $gap_straps]
set gaps {}
set gap_count [llength $gap_straps]
for {set i 0} {$i < $gap_count} {incr i} {
    lassign [lindex $gap_straps $i] ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < $gap_count} {incr j} {
        lassign [lindex $gap_straps $j] bx1 by1 bx2 by2
        if {$bx1 - $ax2 > $gap_max_dbu} {
            break
        }
        set gy1 [expr {max($ay1, $by1)}]
        set gy2 [expr {min($ay2, $by2)}]
        if {$bx1 > $ax2 && $gy2 > $gy1} {
            lappend gaps [list $ax2 $gy1 $bx1 $gy2]
        }
    }
}
set gaps [lsort -unique $gaps]
if {[llength $gaps] == 0} {
    error "eco: no gap between M5 supply straps found; the grid has changed"
}
set gap_obstructions {}
foreach gap $gaps {
    lappend gap_obstructions [odb::dbObstruction_create $block $gap_layer {*}$gap]
}
set gap_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
        continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    set hit 0
    while {!$hit && [$iterator getNextPath $path]} {
        while {!$hit && [$iterator getNextShape $shape]} {
            if {[$shape cget -layer] ne $gap_layer} {
                continue
            }
            set rect [$shape cget -shape]
            foreach gap $gaps {
                lassign $gap x1 y1 x2 y2
                if {[$rect xMax] > $x1 && [$rect xMin] < $x2 &&
                    [$rect yMax] > $y1 && [$rect yMin] < $y2} {
                    set hit 1
                    break
                }
            }
        }
    }
    if {$hit} {
        dict set touched [$net getName] $net
        incr gap_nets
    }
}
puts "ECO: [llength $gaps] M5 strap-pair gaps closed, $gap_nets nets with M5 wires in them"

foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets lose their wires"

global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/eco_congestion.rpt

# The database before the detailed route, for the detailed route stage. The
# obstructions that the router sees only while it runs are named by layer
# and box, so that each attempt of that stage finds them in the database.
set eco_new_count      [llength $placed_anew]
set eco_rerouted_count [dict size $touched]
set eco_obstruction_keys {}
foreach obstruction [concat $strip_obstructions $gap_obstructions] {
    set box [$obstruction getBBox]
    lappend eco_obstruction_keys [list [[$box getTechLayer] getName] \
                                      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
write_db $eco_route_odb
set channel [open $eco_route_state w]
puts $channel "# Written by flow/milvus_nav/eco.tcl beside 5_3_eco_groute.odb"
puts $channel [list set eco_new_count $eco_new_count]
puts $channel [list set eco_rerouted_count $eco_rerouted_count]
puts $channel [list set eco_obstruction_keys $eco_obstruction_keys]
close $channel
