# ============================================================================
# floorplan.tcl
# Die, slice columns, ports and taps of milvus_nav
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

read_kit_lefs
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap_down {value origin pitch} {
    return [expr {$origin + int(floor(double($value - $origin) / $pitch)) * $pitch}]
}

# ----------------------------------------------------------------------------
# Sizes from the slice abstract
# ----------------------------------------------------------------------------

set slice  [[ord::get_db] findMaster $slice_master]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} {
        break
    }
}
set slice_w [$slice getWidth]
set slice_h [$slice getHeight]
set site_w  [$site getWidth]
set site_h  [$site getHeight]

# Every position is an integer in database units. The core starts a whole
# number of rows inside the die, and every slice lies on the site grid in x.
# In y the slices are moved onto the pin layers' tracks, by less than the
# snap margin, which is why the south and north margins aim that much short.
set inset    [expr {[um $fp_core_inset] / $site_h * $site_h}]
set margin   [um $fp_margin]
set margin_y [um [expr {$fp_margin - $fp_snap_margin}]]
set spine    [um $fp_spine]
set row_gap  [um $fp_row_gap]

set left_x  [expr {[snap_down $margin $inset $site_w] - $fp_array_shift_sites * $site_w}]
set right_x [snap_down [expr {$left_x + $slice_w + $spine}] $inset $site_w]

# The east column's pins reach 0.2 um into its slices from their west edge.
# Where the edge lies within that depth of a line of the global router's
# grid, the pin centres fall into the next cell, which the slice blocks, and
# the router overflows there. The column moves west, narrowing the spine,
# until its edge lies 0.15 to 0.35 um past a line of the 0.57 um grid.
set grid      [um 0.57]
set edge_low  [um 0.15]
set edge_high [um 0.35]
while {($right_x % $grid) < $edge_low || ($right_x % $grid) > $edge_high} {
    set right_x [expr {$right_x - $site_w}]
}
puts [format "East column edge %.3f um, %.3f um past a router grid line" \
    [expr {double($right_x) / $::dbu}] [expr {double($right_x % $grid) / $::dbu}]]
set die_w   [expr {$right_x + $slice_w + $margin}]

set row_y {}
set y [snap_down $margin_y $inset $site_h]
for {set row 0} {$row < $fp_rows} {incr row} {
    lappend row_y $y
    set y [snap_down [expr {$y + $slice_h + $row_gap}] $inset $site_h]
}
set die_h [expr {[lindex $row_y end] + $slice_h + $margin_y}]

set core_x1 [snap_down [expr {$die_w - $inset}] $inset $site_w]
set core_y1 [snap_down [expr {$die_h - $inset}] $inset $site_h]

initialize_floorplan \
    -die_area  [list 0 0 [ord::dbu_to_microns $die_w] [ord::dbu_to_microns $die_h]] \
    -core_area [list [ord::dbu_to_microns $inset] [ord::dbu_to_microns $inset] \
                     [ord::dbu_to_microns $core_x1] [ord::dbu_to_microns $core_y1]] \
    -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Left column R0 with ports east, right column MY with ports west, both
# numbered from the bottom row up.
set slices [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    $inst getName
}]]
if {[llength $slices] != $fp_columns * $fp_rows} {
    error "floorplan: expected [expr {$fp_columns * $fp_rows}] slices, found [llength $slices]"
}

set index 0
foreach name $slices {
    set column [expr {$index / $fp_rows}]
    set row    [expr {$index % $fp_rows}]
    set x      [expr {$column == 0 ? $left_x : $right_x}]
    set orient [expr {$column == 0 ? "R0" : "MY"}]
    place_macro -macro_name $name -orientation $orient \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [lindex $row_y $row]]]
    [$block findInst $name] setPlacementStatus FIRM
    incr index
}

# Keep the top's cells out of the slices, halo included.
set halo [um $fp_slice_halo]
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

set spine_left  [expr {$left_x + $slice_w}]
set spine_right $right_x
set spine_mid   [expr {($spine_left + $spine_right) / 2.0}]
set band_lo     [ord::dbu_to_microns [expr {round($spine_mid - [um $fp_port_band] / 2.0)}]]
set band_hi     [ord::dbu_to_microns [expr {round($spine_mid + [um $fp_port_band] / 2.0)}]]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set_io_pin_constraint -pin_names [port_names $fp_bottom_ports] -region bottom:$band_lo-$band_hi
set_io_pin_constraint -pin_names [port_names $fp_top_ports]    -region top:$band_lo-$band_hi
place_pins -hor_layers $fp_pin_hor_layers -ver_layers $fp_pin_ver_layers

# ----------------------------------------------------------------------------
# Ties, taps and power grid
# ----------------------------------------------------------------------------

# Every scan input is tied low until the chains are stitched, so each flop
# gets a tie cell of its own beside it.
repair_tie_fanout -separation $place_tie_spacing TIELOx1_ASAP7_75t_$synth_vt/L
repair_tie_fanout -separation $place_tie_spacing TIEHIx1_ASAP7_75t_$synth_vt/H

tapcell \
    -distance $place_tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_$synth_vt \
    -endcap_master  TAPCELL_ASAP7_75t_$synth_vt \
    -halo_width_x $fp_slice_halo \
    -halo_width_y $fp_slice_halo

source [file join [file dirname [info script]] pdn.tcl]

# ----------------------------------------------------------------------------
# Reports and output
# ----------------------------------------------------------------------------

set summary [open $report_dir/floorplan.txt w]
puts $summary [format "%-12s %10.3f x %8.3f um" die \
    [ord::dbu_to_microns $die_w] [ord::dbu_to_microns $die_h]]
puts $summary [format "%-12s %10.3f x %8.3f um" slice \
    [ord::dbu_to_microns $slice_w] [ord::dbu_to_microns $slice_h]]
foreach name $slices {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    puts $summary [format "%-12s %-3s %9.3f %9.3f %9.3f %9.3f" $name [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $summary

write_db $out_dir/2_floorplan.odb
