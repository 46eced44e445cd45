# ============================================================================
# cts.tcl
# Clock trees and timing repair of milvus_nav
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $thread_count
read_db $out_dir/3_scan.odb
read_corner_views
set_parasitics
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use [get_lib_cells $synth_dont_use]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers

# The platform estimates clock wires on its worst layer. The trees run on
# M4 to M7, for which M5 stands.
set_wire_rc -clock -layer $cts_wire_layer

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Slice insertion delay
# ----------------------------------------------------------------------------

set insertion(slow) [slice_insertion $::env(SLICE_LIB)]
set insertion(fast) [slice_insertion $::env(SLICE_LIB_FAST)]
puts [format "Slice insertion (ps): slow %s, fast %s" $insertion(slow) $insertion(fast)]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The slices' clock pins are taken off clk while the tree builder runs, so
# that it builds the register tree alone. The slices get a tree of their own
# below.
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
}]]
set clock_net [[$block findBTerm clk] getNet]
foreach name $slices {
    [[$block findInst $name] findITerm clk] disconnect
}

# The builder's dummy loads are left out: with both corners loaded it finds
# no layout for its chosen cell (CTS-0118). Levels are balanced, since the
# gates' own shallow tree otherwise clocks their registers up to 200 ps
# apart from the ungated ones.
#
# Leaf clusters may span 80 um here, against cts_cluster_diameter (40 um) in
# the setup. The top's registers lie in the spine and the row channels, and
# with 40 um clusters on the R16 slice views the builder hung leaves of the
# east channel under a branch in the west channel, up to 250 um away, whose
# wires repair_clock_nets then buffered: 14 leaves came out 80 to 120 ps
# after the register mean and setup missed by 56.5 ps at SS after repair
# (hold buffers 2,205). With 80 um clusters, on the same placement: setup
# +6.8 ps, hold -1.0 ps at FF, 1,985 hold buffers. Building without
# repair_clock_nets (-65.3 ps) or with -distance_between_buffers 100
# (-87.0 ps) was worse; -obstruction_aware is the default.
set cts_top_cluster_diameter 80
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -balance_levels -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_top_cluster_diameter \
    -dont_use_dummy_load -repair_clock_nets

# Tree buffers back to their loads
# Where a branch point falls on a slice, the builder legalizes the buffer to
# whatever free site it finds. In R17, 115 of 615 tree buffers stood more
# than 20 um from the centroid of their loads, up to 130 um. The gated trees
# of u_flag_merge, whose registers lie in the row channels on both sides of
# the spine, had their leaf buffers in the spine, and their routed leaf wires
# gave clock-pin slews up to 224 ps. Each of the builder's buffers goes to
# the centroid of its loads, leaves first, moved off any slice to the
# nearest channel, and the legalizer then finds a site beside it. On R17's
# placement, at the first global route, setup went from -51.7 to -0.3 ps
# at SS and the clock pins over 60 ps of slew from 484 to 92. Moving the
# builder's delay buffers too, or the leaf buffers alone, gave worse setup
# (-39.5 and -56.6 ps).
set slice_boxes [lmap name $slices {
    set box [[$block findInst $name] getBBox]
    set halo [um [expr {$fp_slice_halo + 1.0}]]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
         [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]

proc off_slices {x y} {
    foreach box $::slice_boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            set moves [list [list [expr {$x1 - $x}] 0] [list [expr {$x2 - $x}] 0] \
                            [list 0 [expr {$y1 - $y}]] [list 0 [expr {$y2 - $y}]]]
            set best [lindex [lsort -real -index 2 [lmap move $moves {
                list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
            }]] 0]
            return [list [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]]
        }
    }
    return [list $x $y]
}

# The builder's net repair (-repair_clock_nets) puts wire buffers on long
# leaf nets. They were not moved with the tree buffers, and the leaf
# buffers above them followed them: on R32's route the flag merge's gated
# leaves had wire buffers 50 to 70 um east of their registers, and 53
# register pins were over 60 ps of slew at TT before the ECO. A wire buffer
# on a clock net (its input net a clock net) is therefore moved like the
# builder's own buffers.
proc is_tree_buffer {inst} {
    if {[string match clkbuf_* [$inst getName]]} {
        return 1
    }
    if {![string match wire* [$inst getName]]} {
        return 0
    }
    set input [$inst findITerm A]
    return [expr {$input ne "NULL" && [$input getNet] ne "NULL" &&
                  [[$input getNet] getSigType] eq "CLOCK"}]
}

proc tree_buffer_depth {inst} {
    global tree_depth
    if {[info exists tree_depth($inst)]} {
        return $tree_depth($inst)
    }
    set depth 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]]} {
            set depth [expr {max($depth, [tree_buffer_depth [$iterm getInst]] + 1)}]
        }
    }
    set tree_depth($inst) $depth
    return $depth
}

set tree_buffers {}
foreach inst [$block getInsts] {
    if {[is_tree_buffer $inst]} {
        lappend tree_buffers [list $inst [tree_buffer_depth $inst]]
    }
}
set pulled 0
set far_before 0
foreach entry [lsort -integer -index 1 $tree_buffers] {
    set inst [lindex $entry 0]
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {$loads == 0} {
        continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found old_x old_y
    lassign [off_slices [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]] new_x new_y
    set distance [expr {abs($new_x - $old_x) + abs($new_y - $old_y)}]
    if {$distance > [um 20]} {
        incr far_before
    }
    if {$distance > [um 2]} {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {round($new_x - $width / 2.0)}] [expr {round($new_y)}]
        $inst setPlacementStatus PLACED
        incr pulled
    }
}
detailed_placement
puts "Tree buffers moved to their loads: $pulled of [llength $tree_buffers], $far_before more than 20 um away"
puts "Tree buffers of the net repair among them: [llength [lsearch -all -inline -regexp [lmap entry $tree_buffers {[lindex $entry 0] getName}] {^wire}]]"

# As in the slice, the tree builder clocks the clock gates from a shallow
# tree of their own, and the registers behind them come out early (351 to
# 546 ps at SS in R10). A buffer goes behind each early gate until its
# registers lie within 8 ps of the ungated median.
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib names.tcl]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
flow_balance_gated_branches clk $cts_delay_buffer $cts_balance_rounds
flow_plain_clock_names

# ----------------------------------------------------------------------------
# Slice tree
# ----------------------------------------------------------------------------

# An H-tree in the spine: the port feeds a root midway between the rows'
# clock pins, the root two branches, each branch two row taps, and each row
# tap one leaf beside each of its row's two slice pins. Every stage is
# placed midway between the stages that it feeds, so the wires of each
# level have equal lengths.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect_term {inst term net} {
    [$inst findITerm $term] connect $net
}

set spine_x [expr {([[[$block findInst [lindex $slices 0]] getBBox] xMax] +
                    [[[$block findInst [lindex $slices $fp_rows]] getBBox] xMin]) / 2}]

set tap_y {}
for {set row 0} {$row < $fp_rows} {incr row} {
    set left  [[$block findInst [lindex $slices $row]] findITerm clk]
    set right [[$block findInst [lindex $slices [expr {$row + $fp_rows}]]] findITerm clk]
    lappend tap_y [expr {([lindex [pin_centre $left] 1] + [lindex [pin_centre $right] 1]) / 2}]
}
set branch_y [list [expr {([lindex $tap_y 0] + [lindex $tap_y 1]) / 2}] \
                   [expr {([lindex $tap_y 2] + [lindex $tap_y 3]) / 2}]]
set root_y [expr {([lindex $branch_y 0] + [lindex $branch_y 1]) / 2}]

set root [new_buffer slice_clk_root $slice_tree_root $spine_x $root_y]
connect_term $root A $clock_net
set root_net [odb::dbNet_create $block slice_clk_root]
connect_term $root Y $root_net
set tree_insts [list $root]
set tree_nets  [list $root_net]

for {set branch 0} {$branch < 2} {incr branch} {
    set inst [new_buffer slice_clk_branch$branch $slice_tree_branch $spine_x [lindex $branch_y $branch]]
    connect_term $inst A $root_net
    set branch_net [odb::dbNet_create $block slice_clk_branch$branch]
    connect_term $inst Y $branch_net
    lappend tree_insts $inst
    lappend tree_nets $branch_net

    foreach row [list [expr {2 * $branch}] [expr {2 * $branch + 1}]] {
        set tap [new_buffer slice_clk_row$row $slice_tree_tap $spine_x [lindex $tap_y $row]]
        connect_term $tap A $branch_net
        set tap_net [odb::dbNet_create $block slice_clk_row$row]
        connect_term $tap Y $tap_net
        lappend tree_insts $tap
        lappend tree_nets $tap_net

        foreach name [list [lindex $slices $row] [lindex $slices [expr {$row + $fp_rows}]]] {
            set pin [[$block findInst $name] findITerm clk]
            lassign [pin_centre $pin] pin_x pin_y
            set side [expr {$pin_x < $spine_x ? 1 : -1}]
            set leaf_x [expr {$pin_x + $side * [um $slice_tree_leaf_gap]}]
            set leaf [new_buffer slice_clk_leaf_$name $slice_tree_leaf $leaf_x $pin_y]
            connect_term $leaf A $tap_net
            set leaf_net [odb::dbNet_create $block slice_clk_$name]
            connect_term $leaf Y $leaf_net
            $pin connect $leaf_net
            lappend tree_insts $leaf
            lappend tree_nets $leaf_net
        }
    }
}
foreach net $tree_nets {
    $net setSigType CLOCK
}

# Legalize the new cells, then fix them so that no later step moves them.
detailed_placement
foreach inst $tree_insts {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Balance against the slices
# ----------------------------------------------------------------------------

# The slices' registers see the tree's latency to their clock pin plus the
# view's insertion. The register tree's mean latency is brought to within
# the tolerance of theirs at the slow corner by delay buffers at the head of
# whichever tree is early (balance.tcl says how each side is measured). The
# route stage balances them again on the global route.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] balance.tcl]

proc slice_latency {} {
    global slices insertion
    return [balance_slice_latency $slices $insertion(slow)]
}

proc register_latency {} {
    return [balance_register_latency]
}

# Delay buffers go in front of the head of the early tree, one at a time,
# until the gap changes sign or falls within the tolerance.
proc insert_delay {head_pins name} {
    global slice_tree_delay spine_x block
    set net [get_nets -of_objects [lindex [get_pins $head_pins] 0]]
    lassign [pin_centre [$block findBTerm clk]] port_x port_y
    set buffer [insert_buffer -buffer_cell $slice_tree_delay -net [get_full_name $net] \
        -load_pins [get_pins $head_pins] \
        -location [list [ord::dbu_to_microns $spine_x] [ord::dbu_to_microns [expr {$port_y + [um 2.0]}]]] \
        -buffer_name $name -net_name ${name}_net]
    return [get_full_name $buffer]
}

set slice_head [list slice_clk_root/A]
set register_head {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "slice_clk_root"} {
        lappend register_head "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

set delay_count 0
set gap [expr {[slice_latency] - [register_latency]}]
puts [format "Balance: slices minus registers %+.1f ps" $gap]
while {abs($gap) > $slice_tree_tolerance && $delay_count < 60} {
    set name slice_clk_delay$delay_count
    if {$gap > 0} {
        set buffer [insert_delay $register_head $name]
        set register_head [list $buffer/A]
    } else {
        set buffer [insert_delay $slice_head $name]
        set slice_head [list $buffer/A]
    }
    lappend tree_insts [$block findInst $buffer]
    incr delay_count
    estimate_parasitics -placement
    set last $gap
    set gap [expr {[slice_latency] - [register_latency]}]
    puts [format "Balance: %d delay buffers, slices minus registers %+.1f ps" $delay_count $gap]
    if {$gap * $last < 0} {
        if {abs($last) < abs($gap)} {
            remove_buffers [get_cells $buffer]
            set tree_insts [lrange $tree_insts 0 end-1]
            incr delay_count -1
            estimate_parasitics -placement
            set gap [expr {[slice_latency] - [register_latency]}]
            puts [format "Balance: last buffer taken out, %+.1f ps" $gap]
        }
        break
    }
}
if {$delay_count >= 60} {
    error [format "clock balance did not converge, %.1f ps apart" $gap]
}
detailed_placement
foreach inst $tree_insts {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $tree_insts {get_cells [$inst getName]}]
set_dont_touch [lmap net $tree_nets {get_nets [$net getName]}]

# ----------------------------------------------------------------------------
# Scan order by clock leaf
# ----------------------------------------------------------------------------

# The top's own chains (scan ports 16 to 23) were stitched by placement. A
# shift hop between leaves shares only the tree's upper levels, and with the
# derates on the rest it misses hold at FF: in R15 such hops were 1,127 of
# the 1,453 hold endpoints before repair. Each segment is walked again with
# hops between leaves counted 5 um longer (flow/scan/reorder.tcl, which gives
# the trade-off against chain wire). The chain report with the new order is
# scan_chains_cts.rpt.
source [file join [file dirname [info script]] .. scan reorder.tcl]
set reorder [scan_reorder_by_leaf {16 17 18 19 20 21 22 23} \
    $out_dir/scan_chains.rpt $out_dir/scan_chains_cts.rpt]
puts "Scan reorder by leaf: $reorder"
write_db $out_dir/4_1_tree.odb

# ----------------------------------------------------------------------------
# Timing repair with the built trees
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival once the
# trees are built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

sta::redirect_file_begin $report_dir/cts_before_repair.txt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
sta::redirect_file_end

# Chain hops between slices
# A slice's scan_out is driven by its chain-end lockup latch (DLLx1), and the
# next slice's scan_in loads the chain's first flop somewhere along its strip,
# about 60 fF. The views give neither pin a slew limit, so repair leaves the
# hop alone; each hop gets a buffer beside its driving pin instead.
set hop_buffer BUFx4_ASAP7_75t_L
set hop_count  0
foreach name $slices {
    foreach iterm [[$block findInst $name] getITerms] {
        if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [pin_centre $iterm] pin_x pin_y
        set side [expr {$pin_x < $spine_x ? 1 : -1}]
        set hop_name [string map {[ _ ] {}} scan_hop_${name}_[[$iterm getMTerm] getName]]
        set hop_net [get_nets -of_objects [get_pins $name/[[$iterm getMTerm] getName]]]
        insert_buffer -buffer_cell $hop_buffer -net $hop_net \
            -location [list [ord::dbu_to_microns [expr {$pin_x + $side * [um 2.0]}]] \
                            [ord::dbu_to_microns $pin_y]] \
            -buffer_name $hop_name -net_name ${hop_name}_net
        incr hop_count
    }
}
puts "Scan hops buffered: $hop_count"
estimate_parasitics -placement

# Other long nets that no slew limit reaches are buffered by length. The
# clock nets, built and balanced by now, are held out of this repair.
set clock_nets_held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend clock_nets_held $net
    }
}
puts "Clock nets held out of repair_design: [llength $clock_nets_held]"
set repair_max_wire 150
repair_design -max_wire_length $repair_max_wire
foreach net $clock_nets_held {
    $net setDoNotTouch 0
}
repair_timing -setup -setup_margin $repair_setup_margin -repair_tns 100

# scan_en is released for hold repair so that the shift paths, which the
# functional constraints hold off, are repaired too.
set static_ports [get_ports scan_en]
unset_case_analysis $static_ports
repair_timing -hold -hold_margin $repair_hold_margin -setup_margin 0 \
    -max_buffer_percent $repair_hold_buffers
set_case_analysis 0 $static_ports

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

write_db $out_dir/4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

sta::redirect_file_begin $report_dir/cts_timing.txt
puts "Slice views: $::env(SLICE_VIEW)"
foreach corner {slow fast} {
    puts "Corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

# Slice tree: latency at each slice pin and each row's spread
set table [open $report_dir/cts_slice_tree.txt w]
puts $table [format "%-20s %12s %12s" pin slow_max_ps slow_min_ps]
set row_latency {}
for {set row 0} {$row < $fp_rows} {incr row} {
    set values {}
    foreach name [list [lindex $slices $row] [lindex $slices [expr {$row + $fp_rows}]]] {
        set late  [get_property [get_pins $name/clk] arrival_max_rise]
        set early [get_property [get_pins $name/clk] arrival_min_rise]
        puts $table [format "%-20s %12.1f %12.1f" $name/clk $late $early]
        lappend values $late
    }
    lappend row_latency [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}
set spread [expr {[tcl::mathfunc::max {*}$row_latency] - [tcl::mathfunc::min {*}$row_latency]}]
puts $table [format "%-20s %12.1f" row_tap_spread $spread]
puts $table [format "%-20s %12.1f" slice_insertion [dict get $insertion(slow) max]]
puts $table [format "%-20s %12.1f" slice_latency [slice_latency]]
puts $table [format "%-20s %12.1f" register_mean [register_latency]]
puts $table [format "%-20s %12d" delay_buffers $delay_count]
close $table

sta::redirect_file_begin $report_dir/cts_clock.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end
sta::redirect_file_begin $report_dir/cts_area.txt
report_design_area
sta::redirect_file_end

if {$spread > $slice_tree_skew_max} {
    error [format "row taps %.1f ps apart, above %.1f ps" $spread $slice_tree_skew_max]
}
