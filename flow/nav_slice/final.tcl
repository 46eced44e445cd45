# ============================================================================
# final.tcl
# Fill, extraction and final views of nav_slice
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib reports.tcl]
source [file join [file dirname [info script]] .. lib reports_clock.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

flow_read_kit {slow fast}
read_db [file join $flow_build 5_3_eco.odb]
flow_set_rc
file mkdir [file join $flow_build logs]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

flow_step fill
filler_placement $filler_cells
global_connect
check_placement -verbose
flow_check_supplies
flow_save 6_final.odb

# ----------------------------------------------------------------------------
# Views of the routed block
# ----------------------------------------------------------------------------

# The DEF and the netlist are written ahead of extraction, which drops the
# router's patches, and the SPEF comes from a session of its own.
flow_step views
write_def [file join $flow_build 6_final.def]
write_verilog [file join $flow_build 6_final.v]
exec env EXTRACT_ODB=[file join $flow_build 6_final.odb] \
    EXTRACT_SPEF=[file join $flow_build 6_final.spef] \
    openroad -no_init -no_splash -exit -threads $flow_threads [file join [file dirname [info script]] extract.tcl] \
    > [file join $flow_build logs 6_final_extract.log] 2>@1

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so both corners read the same
# parasitics.
flow_step reports
foreach corner {slow fast} {
    read_spef -corner $corner [file join $flow_build 6_final.spef]
}
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
flow_report_timing final
flow_report_hold final
flow_report_clock final
flow_report_area final
report_design_area
flow_step done
