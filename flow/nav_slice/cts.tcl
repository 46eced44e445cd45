# ============================================================================
# cts.tcl
# Clock tree and timing repair of nav_slice, both corners
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib reports.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib reports_clock.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

# Settings of this stage
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     16
set cts_cluster_diameter 20
set cts_macro_buffer     BUFx12f_ASAP7_75t_L
set cts_delay_buffer     BUFx4_ASAP7_75t_L
set cts_balance_rounds   6
set cts_sink_reach       30
set cts_sink_group       10
set cts_far_buffer       BUFx4_ASAP7_75t_L
set cts_strap_masters    {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_strap_slack      24
set scan_port_buffer     BUFx4_ASAP7_75t_L
set setup_margin         5
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin          10
set hold_buffer_percent  25

flow_read_kit {slow fast}
read_db [file join $flow_build 3_scan.odb]
flow_set_rc
set_dont_use [get_lib_cells $synth_dont_use]

# The platform's clock wire estimate (51 ohm/um) is the worst layer's; the
# tree is routed on M4 to M6, and M5 stands for them.
set_wire_rc -clock -layer M5

flow_read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan port buffers
# ----------------------------------------------------------------------------

# The chains are stitched after placement has buffered the ports, so a scan
# port meets its chain's first flop or last lockup latch with nothing between.
# Each gets a buffer beside the port. The lockup latch's long net then ends
# on a cell, and repair buffers it (R19: scan_lockup_13/Q at 364 ps of slew,
# wired straight to scan_out[13] 230 um away).
flow_step scan_port_buffers

proc port_buffered {bterm} {
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc buffer_port {bterm master_name} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set port_net [$bterm getNet]
    set name [string map {\[ _ \] ""} [$bterm getName]]
    set master [[ord::get_db] findMaster $master_name]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set inner  [odb::dbNet_create $block ${name}_buffered]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $port_net
    }
    set box [$bterm getBBox]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $row_height}]
    $buffer setLocation [expr {[$core xMax] - 2 * [$master getWidth]}] \
        [expr {[$core yMin] + $row * $row_height}]
    $buffer setPlacementStatus PLACED
}

set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]] && ![port_buffered $bterm]} {
        buffer_port $bterm $scan_port_buffer
        incr port_buffers
    }
}
puts "FLOW scan: $port_buffers scan ports buffered"
detailed_placement

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The macros' clock pins are taken off the clock net while the tree is
# built, since the tree builder would give them a macro tree of their own,
# clocked apart from the registers around them. They join the register
# tree afterwards.
flow_step clock_tree
set macro_clock_pins [flow_detach_macro_clocks clk]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -balance_levels -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets
flow_attach_macro_clocks clk $macro_clock_pins $cts_macro_buffer

# A cluster can take in a flop that stands alone between the lookup macros,
# 49 um from its leaf buffer (R19: u_lookup.row_ask[14]_reg, 81 ps of clock
# slew at TT). Sinks further than cts_sink_reach from their leaf buffer move
# to a buffer of their own, one for each group within cts_sink_group, fed
# from the net above the leaf so that it stands level with the leaves.
proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set far_buffers 0
foreach leaf [flow_clock_leaves clk] {
    set driver [[flow_net_driver $leaf] getInst]
    lassign [inst_center $driver] driver_x driver_y
    set far {}
    foreach iterm [$leaf getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [inst_center [$iterm getInst]] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $cts_sink_reach * $dbu} {
            lappend far [list $iterm $x $y]
        }
    }
    while {[llength $far] > 0} {
        lassign [lindex $far 0] first first_x first_y
        set group {}
        set rest {}
        foreach sink $far {
            lassign $sink iterm x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $cts_sink_group * $dbu} {
                lappend group $sink
            } else {
                lappend rest $sink
            }
        }
        set far $rest

        set parent ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set parent [$iterm getNet]
            }
        }
        set master [[ord::get_db] findMaster $cts_far_buffer]
        set name "clkbuf_far_$far_buffers"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "clknet_far_$far_buffers"]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
            lassign $sink iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
            puts [format "FLOW clock: %s moves from %s to %s" [[$iterm getInst] getName] [$leaf getName] $name]
        }
        $buffer setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
            [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        incr far_buffers
    }
}
puts "FLOW clock: $far_buffers buffers for far sinks"

# The port budgets count from the registers' mean clock arrival once the
# tree is built, so the constraints are read again.
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
flow_balance_gated_branches clk $cts_delay_buffer $cts_balance_rounds

# ----------------------------------------------------------------------------
# Strong clock buffers onto the straps
# ----------------------------------------------------------------------------

# The builder's strongest buffers and the macros' own clock buffers gather at
# the row ends beside a macro's halo, where the rails reach the nearest M5
# strap over 2 to 4 um from one side only. There they gave 0.72% of static
# drop on VDD against 0.5% (R19). Each clock buffer of cts_strap_masters is
# moved over the nearest pair of core straps within its row segment, next to
# any fixed cell already there, and fixed, so that the later legalizations
# move its neighbours instead.
flow_step clock_buffers_to_straps

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            set over_macro 0
            foreach box $macro_boxes {
                if {$x > [$box xMin] && $x < [$box xMax] &&
                    [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
                    set over_macro 1
                }
            }
            if {!$over_macro} {
                lappend straps [list $net_name $x [$wire yMin] [$wire yMax]]
            }
        }
    }
}

# Taps, end caps and other fixed cells of each row, as x intervals
set fixed_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([$inst getPlacementStatus] in {FIXED FIRM LOCKED} ||
                                          [[$inst getMaster] getName] eq $tap_cell)} {
        set box [$inst getBBox]
        dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

proc nearest_strap {net_name x y} {
    global straps
    set best ""
    foreach strap $straps {
        lassign $strap strap_net strap_x low high
        if {$strap_net eq $net_name && $y >= $low && $y <= $high &&
            ($best eq "" || abs($strap_x - $x) < abs($best - $x))} {
            set best $strap_x
        }
    }
    return $best
}

proc free_spot {row_y low high} {
    global fixed_cells
    if {![dict exists $fixed_cells $row_y]} {
        return 1
    }
    foreach interval [dict get $fixed_cells $row_y] {
        lassign $interval fixed_low fixed_high
        if {$low < $fixed_high && $fixed_low < $high} {
            return 0
        }
    }
    return 1
}

set rows {}
foreach row [$block getRows] {
    set row_box [$row getBBox]
    lappend rows [list $row [$row_box xMin] [$row_box yMin] [$row_box xMax] [$row_box yMax]]
}

# A buffer that finds the spot over the straps taken goes to the nearest free
# one within cts_strap_slack sites.
set strap_steps {0}
for {set step 1} {$step <= $cts_strap_slack} {incr step} {
    lappend strap_steps $step [expr {-$step}]
}

set snapped 0
set unmoved {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cts_strap_masters} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set box [$inst getBBox]
    set width [$box getDX]
    lassign [inst_center $inst] x y

    # The tree builder's buffers are not legalized yet, so the row segment
    # nearest to the cell is taken.
    set best ""
    set best_cost 0
    foreach candidate $rows {
        lassign $candidate row row_x_min row_y_min row_x_max row_y_max
        set cost [expr {abs($row_y_min - [$box yMin]) + max($row_x_min - $x, 0, $x - $row_x_max)}]
        if {$best eq "" || $cost < $best_cost} {
            set best $candidate
            set best_cost $cost
        }
    }
    lassign $best row row_x_min row_y row_x_max row_y_max
    set y [expr {($row_y + $row_y_max) / 2}]
    set ground [nearest_strap VSS $x $y]
    set power  [expr {$ground eq "" ? "" : [nearest_strap VDD $ground $y]}]
    if {$power eq ""} {
        lappend unmoved [$inst getName]
        continue
    }
    set site_width [[$row getSite] getWidth]
    set centre [expr {($power + $ground) / 2}]
    set site [expr {round(($centre - $width / 2.0 - $row_x_min) / double($site_width))}]
    set placed 0
    foreach step $strap_steps {
        set low [expr {$row_x_min + ($site + $step) * $site_width}]
        set high [expr {$low + $width}]
        if {$low >= $row_x_min && $high <= $row_x_max && [free_spot $row_y $low $high]} {
            $inst setOrient [$row getOrient]
            $inst setLocation $low $row_y
            $inst setPlacementStatus FIRM
            dict lappend fixed_cells $row_y [list $low $high]
            set placed 1
            break
        }
    }
    if {$placed} {
        incr snapped
    } else {
        lappend unmoved [$inst getName]
    }
}
puts "FLOW clock: $snapped buffers fixed over a strap pair, [llength $unmoved] left: [lrange $unmoved 0 9]"
flow_save 4_1_tree.odb

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------

flow_step repair_timing
flow_read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
flow_report_timing cts_before_repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold is repaired with a margin, because flat timing across the hierarchy
# reads hold inside a block a few ps worse than the block alone.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
    -max_buffer_percent $hold_buffer_percent

flow_step detailed_placement
detailed_placement
optimize_mirroring
check_placement -verbose
flow_check_macros
global_connect
flow_check_supplies
flow_save 4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_step reports
estimate_parasitics -placement
flow_report_timing cts
flow_report_hold cts
flow_report_clock cts
set utilization [flow_report_area cts]
if {$utilization > $utilization_limit} {
    error [format "utilization %.1f%% is above the limit of %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}
flow_step done
