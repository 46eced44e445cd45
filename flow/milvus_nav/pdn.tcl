# ============================================================================
# pdn.tcl
# Bump-fed supply mesh of milvus_nav
# ============================================================================

# Sourced by floorplan.tcl once the slices are fixed.

set core      [$block getCoreArea]
set core_x0   [ord::dbu_to_microns [$core xMin]]
set core_y0   [ord::dbu_to_microns [$core yMin]]
set die_w_um  [ord::dbu_to_microns $die_w]
set die_h_um  [ord::dbu_to_microns $die_h]
set spine_um  [ord::dbu_to_microns [expr {round($spine_mid)}]]

# pdngen counts a strap's offset to its centre line.
proc strap_offset {centre origin pitch} {
    set offset [expr {fmod($centre - $origin, $pitch)}]
    if {$offset < 0} {
        set offset [expr {$offset + $pitch}]
    }
    return [format %.3f $offset]
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

# Checkerboard centred on the die: VDD where column plus row is even.
set bump_columns [expr {int(($die_w_um - $pdn_bump_pad) / $pdn_bump_pitch) + 1}]
set bump_rows    [expr {int(($die_h_um - $pdn_bump_pad) / $pdn_bump_pitch) + 1}]
set bump_x0 [expr {($die_w_um - ($bump_columns - 1) * $pdn_bump_pitch) / 2.0}]
set bump_y0 [expr {($die_h_um - ($bump_rows - 1) * $pdn_bump_pitch) / 2.0}]

# Each bump lies midway between a VDD and a VSS strap on M8 and on M9, so a
# pad of either net covers two M9 straps of its own net. The 5 um M8 pitch
# puts M8 cuts under every feed point. In R17, with M8 at 10 um, a VDD feed
# ran up to 7.5 um along M9 before it reached M8.
set quarter [expr {$pdn_m9_pitch / 4.0}]
set m9_offset [strap_offset [expr {$bump_x0 - $quarter}] $core_x0 $pdn_m9_pitch]
set quarter [expr {$pdn_m8_pitch / 4.0}]
set m8_offset [strap_offset [expr {$bump_y0 - $quarter}] $core_y0 $pdn_m8_pitch]

# Two M5 pairs lie in the spine, half a pitch either side of its middle.
# In R17 one pair in the middle left the edge cells on 4.5 um of rail.
# Each strap's centre sits on an M3 track, so that the 90 nm M3 patch of its
# via stacks down to the rails covers three tracks whole and clears the next
# ones by the minimum spacing. In R22 the patches lay 12 nm off the grid,
# overlapped a fourth track's wires by 6 nm and gave the router's three M3
# shorts and two M3 spacing markers in the spine. The pair's spacing is
# 96 nm, so that both centres fall on the grid (pitch 36 nm, first track at
# 9 nm), as does the 5.4 um pitch.
set m5_spacing 0.096
set m5_pair    [expr {$pdn_m5_width + $m5_spacing}]
set m3_pitch   0.036
set m3_first   0.009
set m5_centre  [expr {$spine_um - ($pdn_m5_pitch + $m5_pair) / 2.0}]
set m5_centre  [expr {$m3_first + $m3_pitch * round(($m5_centre - $m3_first) / $m3_pitch)}]
set m5_offset  [strap_offset $m5_centre $core_x0 $pdn_m5_pitch]

# One M7 pair runs down the middle of the spine. Straps at 5.4 um pitch,
# placed symmetrically about the spine, brought the worst drop from 1.6% to
# 1.1% in the IR study on R17's layout, but took 5.7% of M7's capacity, and
# the global route's overflow rose from 1,318 to 1,668.
set m7_offset [strap_offset [expr {$spine_um - $pdn_m7_pitch / 4.0}] $core_x0 $pdn_m7_pitch]

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $pdn_m5_width -spacing $m5_spacing \
    -pitch $pdn_m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $pdn_m6_width -spacing 0.096 \
    -pitch $pdn_m6_pitch -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $pdn_m7_width \
    -spacing [expr {$pdn_m7_pitch / 2.0 - $pdn_m7_width}] \
    -pitch $pdn_m7_pitch -offset $m7_offset -starts_with POWER
add_pdn_stripe -grid top -layer M8 -width $pdn_m8_width \
    -spacing [expr {$pdn_m8_pitch / 2.0 - $pdn_m8_width}] \
    -pitch $pdn_m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $pdn_m9_width \
    -spacing [expr {$pdn_m9_pitch / 2.0 - $pdn_m9_width}] \
    -pitch $pdn_m9_pitch -offset $m9_offset -starts_with POWER

# The deck wants wider via spacing than pdngen's default arrays above M5.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $pdn_m67_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $pdn_m89_cut_pitch

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------

# The slices' M6 supply pins take the M7 straps that cross them.
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE \
    -halo $pdn_slice_halo
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $pdn_m67_cut_pitch

pdngen

# Where an M5 strap starts at a slice's halo inside an M6 strap, pdngen
# puts a short via on the overlap whose M6 enclosure stands out of the
# strap. R20's deck flagged those on the north channel (M6 may not bend)
# and they shorted M6 signal wires. Such vias are removed; the M5 strap
# meets the next M6 strap of its net 2.7 um on.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set full_via_um [expr {$pdn_m6_width - 0.001}]
set short_vias 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[$via getBottomLayer] ne $m5 || [$via getTopLayer] ne $m6} {
                continue
            }
            if {[ord::dbu_to_microns [$box getDY]] < $full_via_um} {
                odb::dbSBox_destroy $box
                incr short_vias
            }
        }
    }
}
puts "Short M5-M6 vias removed: $short_vias"

# ----------------------------------------------------------------------------
# Checks and bump table
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -dont_require_terminals \
        -error_file $report_dir/pdn_$net.rpt
}

# Feed points lie on the net's own M9 straps under each pad.
set m9 [$tech findLayer M9]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
                dict lappend straps $net [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            }
        }
    }
    dict set straps $net [lsort -real -unique [dict get $straps $net]]
}

set bump_file   [open $out_dir/bumps.tsv w]
set source_file [open $out_dir/power_sources.toml w]
puts $bump_file [join {bump net layer x_um y_um} \t]
set sources {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x   [expr {$bump_x0 + $column * $pdn_bump_pitch}]
        set y   [expr {$bump_y0 + $row * $pdn_bump_pitch}]
        foreach strap_x [dict get $straps $net] {
            if {abs($strap_x - $x) <= $pdn_bump_pad / 2.0} {
                puts $bump_file [join [list B${column}_$row $net M9 \
                    [format %.3f $strap_x] [format %.3f $y]] \t]
                dict lappend sources $net [format {["M9", %.3f, %.3f]} $strap_x $y]
            }
        }
    }
}
close $bump_file
# The sign-off configuration includes a committed copy of this file, which
# make compares with every new floorplan's.
puts $source_file "# Bump feed points of milvus_nav, generated by flow/milvus_nav/pdn.tcl"
foreach net {VDD VSS} {
    puts $source_file "power.sources.$net = \[\n    [join [dict get $sources $net] ",\n    "]\n\]"
}
close $source_file
