# ============================================================================
# final.tcl
# Fill, extraction and final views of nav_slice
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib reports.tcl]
source [file join [file dirname [info script]] .. lib reports_clock.tcl]

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

flow_read_kit {slow fast}
read_db [file join $flow_build 5_3_eco.odb]
flow_set_rc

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

flow_step extraction
extract_parasitics -ext_model_file [file join $kit_platform rcx_patterns.rules]
write_spef [file join $flow_build 6_final.spef]
write_def [file join $flow_build 6_final.def]
write_verilog [file join $flow_build 6_final.v]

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
