# ============================================================================
# eco_route.tcl
# Detailed route of the nav_slice ECO
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

set drt_end_iteration 64
set eco_attempt [expr {[info exists ::env(ECO_ATTEMPT)] ? $::env(ECO_ATTEMPT) : 1}]

flow_read_kit {slow}
read_db [file join $flow_build 5_3_eco_repaired.odb]
flow_set_rc

# The router names a pin without access point in its log only; the make
# recipe takes it from there into 5_3_eco_pins.txt (eco.tcl).
flow_step detailed_route
if {[catch {detailed_route -droute_end_iter $drt_end_iteration \
                -output_drc [file join $flow_reports eco_drc.rpt] -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    puts "FLOW eco: detailed route stopped on attempt $eco_attempt: $message"
    exit 3
}
check_antennas -report_file [file join $flow_reports eco_antennas.rpt]
flow_save 5_3_eco.odb
flow_step done
