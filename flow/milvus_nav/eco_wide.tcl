# ============================================================================
# eco_wide.tcl
# Last slew repair on the routed milvus_nav: wide wires on the slow nets
# ============================================================================

# After the ECO (R22) six load pins of three nets still slewed 337 to 390 ps
# against 320 ps at SS: reset and enable trees that run 100 to 190 um
# through the channels and the spine from BUFx12f and BUFx24 drivers, where
# the wire's own resistance sets the slew and a stronger driver no longer
# helps. One of them also carried the last setup miss (-6.7 ps, the flag
# merge's reset into a clock-gate enable, with 170 ps on one wire). The ECO's
# own slew repair put buffers on such nets in R21, and the new nets, routed
# late through the crowded spine, came out far longer. Here no cell is added
# or moved: each signal net with a pin over the slew limit is routed again
# at double width on every layer, which halves the wire's resistance, and
# every other net keeps its wires.

source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir $out_dir/logs

set wide_route_rounds 4
set wide_slew_limit_ps 320.0
set wide_widths {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}

file delete -force $report_dir/eco_wide_drc.rpt
set spef $out_dir/5_4_wide_before.spef
exec env EXTRACT_ODB=$out_dir/5_3_eco.odb EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $thread_count \
    [file join [file dirname [info script]] extract.tcl] \
    > $out_dir/logs/5_4_wide_extract.log 2>@1

set_thread_count $thread_count
read_db $out_dir/5_3_eco.odb
rename_nets_like_instances
read_corner_views
set_parasitics

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}

set block [ord::get_db_block]

# Nets with a pin over the slew limit, with scan_en and test_mode free as
# in the ECO
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set_case_analysis 0 $test_ports

set wide_nets {}
set parsed 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin_name limit slew]} {
        continue
    }
    incr parsed
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
    if {$pin eq ""} {
        error "eco_wide: violator $pin_name names no pin"
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} {
        puts "ECO wide: clock net [$net getName] left"
        continue
    }
    dict set wide_nets [$net getName] $net
    puts [format "ECO wide: %-36s %.1f ps on net %s" $pin_name $slew [$net getName]]
}
if {[string match "*VIOLATED*" $text] && $parsed == 0} {
    error "eco_wide: no line of the slew report was read"
}

set table [open $report_dir/eco_wide_summary.txt w]
puts $table [format "%-24s %d" slew_pins_before $parsed]
puts $table [format "%-24s %d" nets_widened [dict size $wide_nets]]

if {[dict size $wide_nets] > 0} {
    create_ndr -name eco_wide -width $wide_widths
    set_routing_layers -signal $route_estimate_layers -clock $route_clock_layers
    foreach {layers adjustment} $route_adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    set_global_routing_layer_adjustment $route_estimate_closed 1.0

    # The incremental global route takes a net again when its pins change,
    # so each widened net's driver is taken off and put back.
    global_route -start_incremental
    foreach net [dict values $wide_nets] {
        assign_ndr -ndr eco_wide -net [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set driver [$net getFirstOutput]
        $driver disconnect
        $driver connect $net
    }
    global_route -end_incremental -allow_congestion \
        -congestion_report_file $report_dir/eco_wide_congestion.rpt

    set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
    detailed_route -droute_end_iter $wide_route_rounds \
        -output_drc $report_dir/eco_wide_drc.rpt -verbose 1
}
write_db $out_dir/5_4_wide.odb

set violations 0
if {[file exists $report_dir/eco_wide_drc.rpt]} {
    set channel [open $report_dir/eco_wide_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr violations
        }
    }
    close $channel
}
puts $table [format "%-24s %d" drc_violations $violations]
close $table
