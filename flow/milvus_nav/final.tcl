# ============================================================================
# final.tcl
# Fill, extraction and final views of milvus_nav
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $thread_count
read_db $out_dir/5_3_eco.odb
read_corner_views
set_parasitics
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

rename_nets_like_instances

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $route_filler_masters
# The clock tree stage marks its own buffers do-not-touch, and global_connect
# skips such cells (ODB-0383): in the first R17 final, 34 supply pins of the
# slice tree, its delay buffers and the register tree's head were on no net.
set untouched 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        incr untouched
    }
}
puts "Cells released from do-not-touch before global_connect: $untouched"
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating] > 0} {
    error "[llength $floating] supply pins on no net: [lrange $floating 0 9]"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# extract_parasitics drops the router's patches, so the database and the
# DEF are written first. In the first R17 sign-off, without the patches, the
# routing check counted 10,302 Min_Area markers on M2 alone and the deck
# 16,154 V1 enclosure markers.
write_db  $out_dir/6_final.odb
write_def $out_dir/6_final.def

# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/6_final.spef
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------


# Physical-only cells have no timing view and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $out_dir/6_final.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

sta::redirect_file_begin $report_dir/final_timing.txt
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
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

sta::redirect_file_begin $report_dir/final_clock.txt
report_clock_skew -digits 1
report_clock_latency -digits 1
sta::redirect_file_end

sta::redirect_file_begin $report_dir/final_area.txt
report_design_area
sta::redirect_file_end
