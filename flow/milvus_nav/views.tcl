# ============================================================================
# views.tcl
# Abstract and timing views of milvus_nav
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set out_dir     $::env(TOP_OUT)
set view_kind   $::env(TOP_VIEW)
set view_output $::env(TOP_VIEW_OUTPUT)
file mkdir [file dirname $view_output]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view_kind eq "abstract"} {
    read_db $out_dir/6_final.odb
    write_abstract_lef -bloat_occupied_layers $view_output
    puts "TOP view abstract written"
    exit
}

# ----------------------------------------------------------------------------
# Timing, one corner a session
# ----------------------------------------------------------------------------

# With several corners loaded the fast view would take the slow delays, so
# each corner is written with its own Liberty and slice view alone.
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
read_db $out_dir/6_final.odb
foreach lib [kit_cell_libs $view_kind $synth_vt] {
    read_liberty $lib
}
read_liberty $::env(SLICE_VIEW_LIB)
set_parasitics
read_spef $out_dir/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name milvus_nav_$view_kind -cell_name milvus_nav $view_output
puts "TOP view $view_kind written from the routed top and the routed slice's $view_kind view"
