# ============================================================================
# place.tcl
# Placement of the top's own cells
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $thread_count
read_db $out_dir/2_floorplan.odb
read_timing_views
read_sdc $::env(TOP_SDC)
set_parasitics

set block [ord::get_db_block]

set_dont_use [get_lib_cells $synth_dont_use]
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_global_routing_layer_adjustment $route_signal_layers 0.25

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

remove_buffers
buffer_ports

# A first pass without ports places the logic, then ports follow it along
# their edge band and the timing-driven pass starts from there.
global_placement -skip_io -density $place_density
place_pins -hor_layers $fp_pin_hor_layers -ver_layers $fp_pin_ver_layers
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en and test_mode by case analysis,
# which hides their thousands of loads from repair. They are released for
# the repair of their trees and held again for timing.
set static_ports [get_ports {scan_en test_mode}]
unset_case_analysis $static_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $static_ports

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Slow corner, ideal clocks, placement parasitics
sta::redirect_file_begin $report_dir/place_timing.txt
puts "Slice views: $::env(SLICE_VIEW)"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 1
report_checks -path_delay max -group_path_count 3 -sort_by_slack \
    -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
sta::redirect_file_begin $report_dir/place_area.txt
report_design_area
sta::redirect_file_end

# Channel use: cell area in each region of the top over that region's core.
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set core      [$block getCoreArea]
set slices    [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
}]]
set bottom    [[[$block findInst [lindex $slices 0]] getBBox] yMin]
set top_edge  [[[$block findInst [lindex $slices $fp_rows-1]] getBBox] yMax]
set spine_lo  [[[$block findInst [lindex $slices 0]] getBBox] xMax]
set spine_hi  [[[$block findInst [lindex $slices $fp_rows]] getBBox] xMin]

set regions [list \
    bottom_margin [list [$core xMin] [$core yMin] [$core xMax] $bottom] \
    top_margin    [list [$core xMin] $top_edge [$core xMax] [$core yMax]] \
    spine         [list $spine_lo $bottom $spine_hi $top_edge]]
for {set row 0} {$row < $fp_rows - 1} {incr row} {
    set lower [[[$block findInst [lindex $slices $row]] getBBox] yMax]
    set upper [[[$block findInst [lindex $slices $row+1]] getBBox] yMin]
    lappend regions row_channel_$row [list [$core xMin] $lower $spine_lo $upper]
    lappend regions row_channel_[expr {$row + $fp_rows}] [list $spine_hi $lower [$core xMax] $upper]
}
lappend regions side_margins [list 0 0 0 0]

set usage {}
foreach {name box} $regions {
    dict set usage $name 0.0
}
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box  [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cx   [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy   [expr {([$box yMin] + [$box yMax]) / 2}]
    set home side_margins
    foreach {name region} $regions {
        lassign $region x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            set home $name
            break
        }
    }
    dict set usage $home [expr {[dict get $usage $home] + $area}]
    set cell_area [expr {$cell_area + $area}]
}

set core_area [expr {double([$core dx]) * [$core dy]}]
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    set core_area [expr {$core_area - double([$box getDX]) * [$box getDY]}]
}
set region_area 0.0
set table [open $report_dir/place_channels.txt w]
puts $table [format "%-15s %10s %10s %7s" region area_um2 cells_um2 util_%]
foreach {name region} $regions {
    lassign $region x0 y0 x1 y1
    if {$name eq "side_margins"} {
        set area [expr {$core_area - $region_area}]
    } else {
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
        set region_area [expr {$region_area + $area}]
    }
    set used [dict get $usage $name]
    puts $table [format "%-15s %10.1f %10.1f %7.1f" $name \
        [expr {$area / $dbu / $dbu}] [expr {$used / $dbu / $dbu}] [expr {100.0 * $used / $area}]]
}
puts $table [format "%-15s %10.1f %10.1f %7.1f" total \
    [expr {$core_area / $dbu / $dbu}] [expr {$cell_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $core_area}]]
close $table

# Row registers: each broadcast register of the spine should stand beside
# the row that it feeds. Bit b of a row signal belongs to row b / width.
set row_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^u_spine\.([a-z_]+_row)\\\[([0-9]+)\\\]_reg$} [$inst getName] -> signal bit]} {
        dict lappend row_flops $signal [list $bit [$inst getBBox]]
    }
}
set half_gap [expr {round($fp_row_gap * $dbu / 2)}]
set table [open $report_dir/place_rows.txt w]
puts $table [format "%-18s %6s %8s %13s" signal flops beside max_off_um]
foreach signal [lsort [dict keys $row_flops]] {
    set flops  [dict get $row_flops $signal]
    set width  [expr {[llength $flops] / $fp_rows}]
    set beside 0
    set worst  0
    foreach flop $flops {
        lassign $flop bit box
        set row   [lindex $slices [expr {$bit / $width}]]
        set span  [[$block findInst $row] getBBox]
        set y     [expr {([$box yMin] + [$box yMax]) / 2}]
        set off   [expr {max([$span yMin] - $half_gap - $y, $y - [$span yMax] - $half_gap, 0)}]
        if {$off == 0} {
            incr beside
        }
        set worst [expr {max($worst, $off)}]
    }
    puts $table [format "%-18s %6d %8d %13.1f" $signal [llength $flops] $beside [expr {double($worst) / $dbu}]]
}
close $table

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db  $out_dir/3_place.odb
write_def $out_dir/3_place.def

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# The global router blocks the top routing layer over a block whose
# obstructions reach the layer below, which would close M7 over the slices.
# M8 is therefore named as the top layer with no capacity, so that M7 stays
# open over the slices and no guide can use M8.
# A few rip-up rounds are enough for an estimate, and the guides are not kept.
if {$place_congestion_rounds > 0} {
    set_routing_layers -signal $route_estimate_layers -clock $route_clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    set_global_routing_layer_adjustment $route_estimate_closed 1.0
    global_route -allow_congestion -congestion_iterations $place_congestion_rounds \
        -congestion_report_file $report_dir/place_congestion.rpt -verbose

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
    puts "Nets with guides on $route_estimate_closed: $closed_nets"
}
