# ============================================================================
# droute.tcl
# Detailed route of nav_slice
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

set drt_end_iteration 64

flow_read_kit {slow}
read_db [file join $flow_build 5_1_grt.odb]
flow_set_rc

flow_step detailed_route
detailed_route -droute_end_iter $drt_end_iteration \
    -output_drc [file join $flow_reports route_drc.rpt] \
    -drc_report_iter_step 10 -save_guide_updates -verbose 1
check_antennas -report_file [file join $flow_reports route_antennas.rpt]

# The M6 keep-out of the inner end only steered the router.
foreach obstruction [[ord::get_db_block] getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
flow_save 5_route.odb
flow_step done
