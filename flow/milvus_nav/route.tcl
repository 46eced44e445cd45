# ============================================================================
# route.tcl
# Global and detailed routing of milvus_nav
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $thread_count
read_db $out_dir/4_cts.odb
read_corner_views
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The global router closes the top routing layer over a block whose
# obstructions reach the layer below, which would close M7 over the slices.
# M8 is therefore named as the top layer with no capacity: M7 stays open
# over the slices and no guide can use M8.
set_routing_layers -signal $route_estimate_layers -clock $route_clock_layers
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
set_global_routing_layer_adjustment $route_estimate_closed 1.0

# The clock tree's wide-spacing rules are dropped before the route. Under
# congestion in the spine the router drops them itself, one clock net at a
# time, and starts all its rounds again for each.
set ndr_nets 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ndr_nets
    }
}
puts "Clock nets routed without their spacing rule: $ndr_nets"

# On the routed slice's abstract the router ends its rounds with a few
# hundred cells of M7 overflow over the slices' inner ends in the middle
# rows. The route is kept with its overflow and the detailed router clears
# it.
set route_rounds_kept 15
global_route -congestion_iterations $route_rounds_kept -allow_congestion \
    -congestion_report_file $report_dir/route_congestion.rpt -verbose

set closed_level [[[ord::get_db_tech] findLayer $route_estimate_closed] getRoutingLevel]
set closed_nets 0
foreach net [$block getNets] {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] >= $closed_level} {
            incr closed_nets
            break
        }
    }
}
if {$closed_nets > 0} {
    error "$closed_nets nets have guides on $route_estimate_closed"
}

# ----------------------------------------------------------------------------
# Repair on the global route
# ----------------------------------------------------------------------------

proc report_global_timing {file_name} {
    sta::redirect_file_begin $file_name
    foreach corner {slow fast} {
        puts "Corner $corner"
        report_checks -path_delay max -scenes $corner -format slack_only -digits 1
        report_checks -path_delay min -scenes $corner -format slack_only -digits 1
    }
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
    report_check_types -max_slew -max_capacitance -violators
    sta::redirect_file_end
}

estimate_parasitics -global_routing
report_global_timing $report_dir/route_global_before_repair.txt

# The resizer routes the nets that it changes as it goes. Legalization
# then runs inside an incremental global route, so that only the nets that
# it moves are routed again. A full second route moves the clock nets in
# the congested spine and undoes the hold repair (R20, section 2.2 of its
# record). Tried on R20's tree: setup -22.2 to -2.5 ps at SS, hold -56.8 ps
# at FF with 563 endpoints (TNS -9,823.5 ps) to one endpoint at -55.6 ps,
# with 39 slew buffers and about 490 hold buffers.
set clock_nets_held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets_held $net
    }
}
# Slews and loads are repaired with a margin. On R21's routed top the
# extracted slews of 25 pins stood over 320 ps (up to 476 ps) that the
# global route's estimate had put under it.
set route_slew_margin 15
set route_cap_margin  10
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set_case_analysis 0 $test_ports
foreach net $clock_nets_held {
    $net setDoNotTouch 0
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0 \
    -max_buffer_percent $repair_hold_buffers
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion \
    -congestion_report_file $report_dir/route_congestion_timing.rpt

estimate_parasitics -global_routing
report_global_timing $report_dir/route_global_timing.txt

# ----------------------------------------------------------------------------
# Late branches of the register tree
# ----------------------------------------------------------------------------

# On the global route the register tree has a late tail that placement's
# estimate does not show: leaves hung 70 to 110 um from their parent in the
# spine, and clock gates behind the builder's chains of delay buffers. Such
# leaves are split onto a buffer of their own and such gates take their
# clock from an earlier tree net close by (retap.tcl). Tried on R23's global
# route: the top's registers at SS went from 682.5 ps (99th percentile) and
# 714.9 ps (latest) to 600.5 and 613.8 ps, with one leaf group split and 13
# gates moved. This comes before the balance, which then sees the new tree.
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] retap.tcl]
set retap_estimate  -global_routing
set retap_leaf_late 40
set retap_gate_late 25
set retap_reach_um  20
flow_split_late_leaves clk $retap_leaf_late BUFx12f_ASAP7_75t_L 6
flow_retap_late_gates  clk $retap_gate_late $retap_reach_um 16

# What is left of the spread is narrowed group by group, a group being a
# clock gate or a leaf buffer of the ungated tree with its registers. Early
# groups get a delay buffer before them, late ones take their clock one
# stage up the tree, and a second pass delays the groups that the lift has
# left early. Tried on R26's global route after its balance: the top's clk
# registers went from 466.5-577.1 ps to 489.3-549.4 ps (1st to 99th
# percentile 470.8-544.9 ps to 496.9-538.9 ps), with 26 delay buffers and
# 19 groups lifted.
set retap_group_early 15
set retap_group_late  20
flow_delay_early_groups clk $retap_group_early BUFx2_ASAP7_75t_L 4
flow_lift_late_groups   clk $retap_group_late 3
flow_delay_early_groups clk $retap_group_early BUFx2_ASAP7_75t_L 4

# ----------------------------------------------------------------------------
# Slices against registers on the global route
# ----------------------------------------------------------------------------

# The tree stage balances the slices' registers against the top's on
# placement parasitics. On R21's global route the top's register tree came
# out about 80 ps slower than there (mean late arrival 553.5 ps at the tree
# stage, 632.4 ps on the global route and 632.1 ps extracted), and the
# slices' tree, short and wide in the spine, about 16 ps slower: the global
# route foretold the extracted latencies within 1 ps. The early tree gets a
# buffer before its head, routed in an incremental global route, and the
# delay cell that brings the two nearest is kept. This comes after the
# repair: once a cell has been added in the database, the next repair in
# the session stopped with EST-0104 (inconsistent parasitics state), so the
# ECO repairs what the balance moves, on the extracted route.
source [file join [file dirname [info script]] balance.tcl]
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
}]]
set insertion_slow [slice_insertion $::env(SLICE_LIB)]

proc route_balance_gap {} {
    global slices insertion_slow
    estimate_parasitics -global_routing
    return [expr {[balance_slice_latency $slices $insertion_slow] - [balance_register_latency]}]
}

set route_balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
                         BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_table [open $report_dir/route_balance.txt w]
set gap [route_balance_gap]
puts $balance_table [format "%-28s %+8.1f ps" "slices minus registers" $gap]
set balance_count 0
while {abs($gap) > $slice_tree_tolerance && $balance_count < 4} {
    lassign [balance_heads $block] slice_head register_head
    if {$gap < 0} {
        set head $slice_head
        set name slice_clk_route_delay$balance_count
        set side "slice tree"
    } else {
        set head $register_head
        set name clk_route_delay$balance_count
        set side "register tree"
    }
    # The cell stands beside the head's first cell, so that it drives a short
    # net and its delay is mostly its own: driving the spine from the clock
    # port, the smallest step was about 40 ps.
    set head_box [[$block findInst [lindex [split [lindex $head 0] /] 0]] getBBox]
    set x [ord::dbu_to_microns [$head_box xMin]]
    set y [ord::dbu_to_microns [$head_box yMin]]
    # The cell is made and wired in the database, as the tree stage builds
    # the slice tree: the resizer's insert_buffer stops with a floating-point
    # exception in its legalizer inside an incremental global route.
    global_route -start_incremental
    set old_net [[[$block findInst [lindex [split [lindex $head 0] /] 0]] findITerm [lindex [split [lindex $head 0] /] 1]] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $slice_tree_delay] $name]
    $inst setLocation [expr {[ord::microns_to_dbu $x] - [[$inst getMaster] getWidth] / 2}] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    # The tree stage fixes its own cells; those at the head are freed while
    # they are wired to the new cell.
    set fixed {}
    foreach pin $head {
        set head_inst [$block findInst [lindex [split $pin /] 0]]
        if {[$head_inst isDoNotTouch]} {
            $head_inst setDoNotTouch 0
            lappend fixed $head_inst
        }
        set iterm [$head_inst findITerm [lindex [split $pin /] 1]]
        $iterm disconnect
        $iterm connect $new_net
    }
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $new_net
    $new_net setSigType CLOCK
    foreach head_inst $fixed {
        $head_inst setDoNotTouch 1
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    # The delay cell that brings the two trees nearest, if any does
    # Each trial is legalized and routed inside an incremental global route:
    # a cell swapped outside one leaves the estimator's invalid nets behind,
    # and the later repair stops with EST-0104.
    set tried {}
    foreach cell $route_balance_cells {
        global_route -start_incremental
        replace_cell [get_cells $name] $cell
        detailed_placement
        global_route -end_incremental -allow_congestion
        lappend tried [list $cell [route_balance_gap]]
    }
    lassign [lindex [lsort -real -index 2 [lmap entry $tried {
        list {*}$entry [expr {abs([lindex $entry 1])}]
    }]] 0] best best_gap
    global_route -start_incremental
    if {abs($best_gap) < abs($gap)} {
        replace_cell [get_cells $name] $best
        detailed_placement
        # Fixed inside the incremental route: a database change after the
        # last estimate leaves nets that the estimator counts as invalid,
        # and the repair then stops with EST-0104.
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        $new_net setDoNotTouch 1
        set kept 1
    } else {
        foreach head_inst $fixed {
            $head_inst setDoNotTouch 0
        }
        foreach pin $head {
            set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm [lindex [split $pin /] 1]]
            $iterm disconnect
            $iterm connect $old_net
        }
        foreach head_inst $fixed {
            $head_inst setDoNotTouch 1
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $new_net
        set kept 0
    }
    detailed_placement
    global_route -end_incremental -allow_congestion
    set gap [route_balance_gap]
    if {!$kept} {
        puts $balance_table [format "%-36s %+8.1f ps (no delay cell before the %s brings them nearer)" "none" $gap $side]
        break
    }
    puts $balance_table [format "%-36s %+8.1f ps (before the %s)" "$name $best" $gap $side]
    puts [format "Route balance: %s %s before the %s, slices minus registers %+.1f ps" $name $best $side $gap]
    incr balance_count
}
close $balance_table

estimate_parasitics -global_routing
report_global_timing $report_dir/route_global_balanced.txt

write_guides $out_dir/route.guide
write_db $out_dir/5_1_global_route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# The detailed router takes its layers from set_routing_layers. M8 is
# taken out again, so that no repair can reach it.
# The rounds stop at 13 and the ECO's detailed route takes the rest. In
# R23 the violations stood at 87 after round 13, and one worker of round 14
# then ran alone for 57 minutes, and one of round 15 for more than an hour.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set route_drc_rounds_kept 13
detailed_route -output_drc $report_dir/route_drc.rpt \
    -output_maze $out_dir/route_maze.log \
    -droute_end_iter $route_drc_rounds_kept -verbose 1

write_db $out_dir/5_route.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Every violation in the report starts with its type on a line of its own.
set violations 0
set channel [open $report_dir/route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel

check_antennas -report_file $report_dir/route_antennas.txt

set unrouted 0
foreach net [$block getNets] {
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {[$net getSigType] ni {POWER GROUND} && $terms > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set table [open $report_dir/route_summary.txt w]
puts $table [format "%-24s %d" drc_violations $violations]
puts $table [format "%-24s %d" unrouted_nets $unrouted]
close $table

# Violations left after the rounds go on to the ECO stage, whose detailed
# route starts from them. An unrouted net stops the flow here.
if {$unrouted > 0} {
    error "$unrouted nets unrouted"
}
