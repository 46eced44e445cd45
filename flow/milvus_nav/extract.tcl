# ============================================================================
# extract.tcl
# Parasitic extraction of a routed milvus_nav database
# ============================================================================

# extract_parasitics drops the router's patches from the database in memory,
# so it runs in a session of its own that saves nothing.
source [file join [file dirname [info script]] setup.tcl]

set_thread_count $thread_count
read_db $::env(EXTRACT_ODB)
rename_nets_like_instances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
