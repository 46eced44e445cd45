# ============================================================================
# extract.tcl
# Parasitic extraction of a routed nav_slice database
# ============================================================================

# extract_parasitics drops the router's patches from the database in memory,
# so it runs in a session of its own that saves nothing.
source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib names.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

flow_read_kit {slow}
read_db $::env(EXTRACT_ODB)
flow_plain_clock_names
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
