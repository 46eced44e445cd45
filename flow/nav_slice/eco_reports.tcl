# ============================================================================
# eco_reports.tcl
# Timing of the nav_slice ECO on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib reports.tcl]
source [file join [file dirname [info script]] .. lib reports_clock.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

set spef [file join $flow_build 5_3_eco.spef]
exec env EXTRACT_ODB=[file join $flow_build 5_3_eco.odb] EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $flow_threads [file join [file dirname [info script]] extract.tcl] \
    > [file join $flow_build logs 5_3_eco_extract_after.log] 2>@1

flow_read_kit {slow fast}
read_db [file join $flow_build 5_3_eco.odb]
flow_set_rc
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)

flow_step reports
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
flow_report_timing eco
flow_report_hold eco
flow_step done
