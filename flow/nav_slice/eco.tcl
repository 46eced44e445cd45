# ============================================================================
# eco.tcl
# Timing repair on the routed nav_slice
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib reports.tcl]
source [file join [file dirname [info script]] .. lib reports_clock.tcl]

set setup_margin      3
set hold_margin       6
set drt_end_iteration 64

set eco_repair 1

flow_read_kit {slow fast}
read_db [file join $flow_build 5_route.odb]
flow_set_rc
set_dont_use [get_lib_cells $synth_dont_use]
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The delay buffers behind the clock gates took the gates' escaped names, and
# OpenSTA's SPEF reader rejects the backslashes. They are renamed here.
set block [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string match clkdly_* $name] && [string first "\\" $name] >= 0} {
        $object rename [string map {"\\" ""} $name]
        incr renamed
    }
}
puts "FLOW eco: $renamed clock delay names without backslashes"

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

# With both corners loaded, extract_parasitics annotated the slow corner with
# a clock 120 ps faster than the extracted SPEF gives, and a repair on those
# figures touched 2,489 nets. The SPEF is therefore written and read back for
# each corner.
flow_step extraction
set rules [file join $kit_platform rcx_patterns.rules]
set spef  [file join $flow_build 5_3_eco_before.spef]
extract_parasitics -ext_model_file $rules
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
flow_report_timing eco_before
flow_report_hold eco_before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

if {$eco_repair} {
    # Every net whose pins change loses its wires, so that the incremental
    # global route gives it new guides and the detailed router wires it again.
    flow_step repair
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0
    detailed_placement
    check_placement -verbose

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "FLOW eco: [dict size $touched] nets lose their wires"
    global_route -end_incremental -allow_congestion \
        -congestion_report_file [file join $flow_reports eco_congestion.rpt]

    flow_step detailed_route
    detailed_route -droute_end_iter $drt_end_iteration \
        -output_drc [file join $flow_reports eco_drc.rpt] -verbose 1
    check_antennas -report_file [file join $flow_reports eco_antennas.rpt]
}
flow_save 5_3_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_step reports
extract_parasitics -ext_model_file $rules
write_spef $spef
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
flow_report_timing eco
flow_report_hold eco
flow_step done
