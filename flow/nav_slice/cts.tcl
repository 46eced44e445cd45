# ============================================================================
# cts.tcl
# Clock tree and timing repair of nav_slice, both corners
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]
source [file join [file dirname [info script]] .. lib reports.tcl]
source [file join [file dirname [info script]] .. lib clock.tcl]
source [file join [file dirname [info script]] .. lib reports_clock.tcl]

# Settings of this stage
set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     16
set cts_cluster_diameter 20
set cts_macro_buffer     BUFx12f_ASAP7_75t_L
set cts_delay_buffer     BUFx4_ASAP7_75t_L
set cts_balance_rounds   6
set setup_margin         5
# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
set hold_margin          10
set hold_buffer_percent  25

flow_read_kit {slow fast}
read_db [file join $flow_build 3_scan.odb]
flow_set_rc
set_dont_use [get_lib_cells $synth_dont_use]

# The platform's clock wire estimate (51 ohm/um) is the worst layer's; the
# tree is routed on M4 to M6, and M5 stands for them.
set_wire_rc -clock -layer M5

flow_read_sdc $::env(FLOW_SDC)

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The macros' clock pins are taken off the clock net while the tree is
# built, since the tree builder would give them a macro tree of their own,
# clocked apart from the registers around them. They join the register
# tree afterwards.
flow_step clock_tree
set macro_clock_pins [flow_detach_macro_clocks clk]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -balance_levels -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets
flow_attach_macro_clocks clk $macro_clock_pins $cts_macro_buffer

# The port budgets count from the registers' mean clock arrival once the
# tree is built, so the constraints are read again.
set ::clock_tree_built 1
flow_read_sdc $::env(FLOW_SDC)
flow_balance_gated_branches clk $cts_delay_buffer $cts_balance_rounds
flow_save 4_1_tree.odb

# ----------------------------------------------------------------------------
# Timing repair with the built tree
# ----------------------------------------------------------------------------

flow_step repair_timing
flow_read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
flow_report_timing cts_before_repair
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
# Hold is repaired with a margin, because flat timing across the hierarchy
# reads hold inside a block a few ps worse than the block alone.
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 \
    -max_buffer_percent $hold_buffer_percent

flow_step detailed_placement
detailed_placement
optimize_mirroring
check_placement -verbose
flow_check_macros
global_connect
flow_check_supplies
flow_save 4_cts.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

flow_step reports
estimate_parasitics -placement
flow_report_timing cts
flow_report_hold cts
flow_report_clock cts
set utilization [flow_report_area cts]
if {$utilization > $utilization_limit} {
    error [format "utilization %.1f%% is above the limit of %.1f%%" \
        [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
}
flow_step done
