# ============================================================================
# nav_slice_common.sdc
# Slice derates, port loads and port budgets
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's macros have a typical view only, so they carry 10% each way.
foreach macro {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]

# Timing views are written with SDC_NO_DRIVERS set, because write_timing_model
# counts the clock port's driver into every arc of the view.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
    source $sdc_dir/nav_slice_drivers.sdc
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc input_budget {reference min max ports} {
    set_input_delay {*}$reference -max $max [get_ports $ports]
    set_input_delay {*}$reference -min $min [get_ports $ports]
}

proc output_budget {reference max ports} {
    set_output_delay {*}$reference -max $max [get_ports $ports]
    set_output_delay {*}$reference -min 0    [get_ports $ports]
}

# Every link port is registered on both sides of the boundary, and the top
# takes 560 ps of each path, about 55% of the core period.
set link_budget 560

# Hold at the link inputs is shared with the top. The top drives each of them
# from a scan flop whose clock-to-output is at least 28 ps at FF, so 25 ps of
# the early arrival is counted here and the slice buffers only the rest.
set link_hold 25

# Reset and identity
input_budget  $outside $link_hold $link_budget {rst_n slice_id*}

# Quote broadcast
input_budget  $outside $link_hold $link_budget {qb_valid qb_data*}
output_budget $outside $link_budget qb_credit

# ETF quotes
input_budget  $outside $link_hold $link_budget {eq_valid eq_data*}
output_budget $outside $link_budget eq_ready

# FX updates
input_budget  $outside $link_hold $link_budget {fx_valid fx_currency* fx_rate*}

# Configuration
input_budget  $outside $link_hold $link_budget {cfg_valid cfg_write cfg_addr* cfg_wdata*}
output_budget $outside $link_budget {cfg_ack cfg_rdata*}

# Flags
input_budget  $outside $link_hold $link_budget fl_ready
output_budget $outside $link_budget {fl_valid fl_data*}

# BIST
input_budget  $outside $link_hold $link_budget bist_start
output_budget $outside $link_budget {bist_done bist_fail*}

# Scan
# Each chain ends in a lockup latch that opens on the falling edge, so in shift
# the neighbour's scan_out reaches scan_in after half a period and more.
if {$sdc_mode eq "shift"} {
    input_budget  $outside 0 6000 scan_in*
    output_budget $outside 4000 scan_out*
} else {
    input_budget  $outside 0 $link_budget scan_in*
    output_budget $outside $link_budget scan_out*
}

# Outside shift nothing captures scan_out, and its chain-end lockup latch,
# which opens on the falling edge, could not meet a link budget. The lockup
# latches are the only latches, so before the chains are stitched there is no
# latch, scan_out is tied low and there is no path to cut.
if {$sdc_mode ne "shift" && [llength [all_registers -level_sensitive]]} {
    set_false_path -to [get_ports scan_out*]
}
