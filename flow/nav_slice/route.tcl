# ============================================================================
# route.tcl
# Global route and repair of nav_slice
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib reports.tcl]
source [file join [file dirname [info script]] .. lib reports_clock.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

set route_iterations   30
set hold_margin        8

flow_read_kit {slow fast}
read_db [file join $flow_build 4_cts.odb]
flow_set_rc
set_dont_use [get_lib_cells $synth_dont_use]
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The top's vertical buses in the spine jog onto M7 over the slice's inner
# end on M6, so the slice keeps M6 free there. Its M6 pins, on the die edge
# outside the core, stay reachable from M5.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set keepout_width 20.0
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
    [expr {[$die xMax] - round($keepout_width * $dbu)}] [$core yMin] [$core xMax] [$core yMax]

flow_step global_route
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment

pin_access
global_route -congestion_iterations $route_iterations -verbose \
    -congestion_report_file [file join $flow_reports route_congestion.rpt]
estimate_parasitics -global_routing
flow_report_timing grt_before_repair
flow_report_hold grt_before_repair

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

# The incremental router did not finish within 20 minutes after this repair,
# so the placement is routed again from the start, which takes 2 minutes.
flow_step repair

# The BIST select reaches the multiplexers of all nine macro wrappers and is
# constant in the functional mode, so repair would leave it unbuffered, as it
# did in R14 (2.1 ns of slew, -824 ps in the capture mode). Its case analysis
# is lifted while the design is repaired, as in the ECO stage.
unset_case_analysis [get_pins -of_objects [get_nets bist_busy] -filter "direction == output"]
repair_design
flow_read_sdc $::env(FLOW_SDC)
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
detailed_placement
check_placement -verbose
flow_save 5_0_repair.odb

# The hold buffers of the input ports (about 750 in the bottom of the port
# band) leave a few hundred edges of overflow there against the 25% derate.
# The detailed router, which may use every track, is left to clear them, and
# its DRC count decides.
flow_step global_route_repaired
global_route -congestion_iterations $route_iterations -verbose -allow_congestion \
    -congestion_report_file [file join $flow_reports route_congestion_repair.rpt]
estimate_parasitics -global_routing
flow_report_timing grt
flow_report_hold grt
write_guides [file join $flow_build route.guide]
flow_save 5_1_grt.odb

flow_step done
