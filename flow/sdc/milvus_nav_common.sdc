# ============================================================================
# milvus_nav_common.sdc
# Top-level derates, port budgets and clock crossings
# ============================================================================

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port loads and drivers
# ----------------------------------------------------------------------------

set_load 4 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

proc input_budget {reference max ports} {
    set_input_delay {*}$reference -max $max [get_ports $ports]
    set_input_delay {*}$reference -min 0    [get_ports $ports]
}

proc output_budget {reference max ports} {
    set_output_delay {*}$reference -max $max [get_ports $ports]
    set_output_delay {*}$reference -min 0    [get_ports $ports]
}

# Core links on clk
# The return signal of each link takes the link's own budget, so flag_ready
# has the 410 ps of the flag outputs.
set core_outside [at_mean_arrival clk]
input_budget  $core_outside 460 {qc_valid qc_data*}
output_budget $core_outside 460 qc_ready
input_budget  $core_outside 510 {etf_valid etf_data*}
output_budget $core_outside 510 etf_ready
input_budget  $core_outside 410 flag_ready
output_budget $core_outside 410 {flag_valid flag_data*}

# APB on pclk
set apb_outside [at_mean_arrival pclk]
input_budget  $apb_outside 5000 {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}
output_budget $apb_outside 5000 {apb_prdata* apb_pready apb_pslverr}

# TAP on tck
set tap_outside [at_mean_arrival tck]
input_budget $tap_outside 10000 {tms tdi}

# The board captures TDO and its pad enable on the rising edge of TCK. Both
# change on the falling edge, so the 10 ns budget leaves them no time and
# they miss by their launch-to-pin delay.
output_budget $tap_outside 10000 {tdo tdo_en}

# Scan on clk
# The tester shifts at 10 ns. In the other modes scan_in takes the quote
# link's budget.
if {$sdc_mode eq "shift"} {
    input_budget  $core_outside 4000 scan_in*
    output_budget $core_outside 4000 scan_out*
} else {
    input_budget  $core_outside 460 scan_in*
    output_budget $core_outside 460 scan_out*
}

# Outside shift nothing captures scan_out, and its chain-end lockup latch,
# which opens on the falling edge, could not meet a link budget. Each scan_in
# port feeds the SI pin of its chain's first flop, in the top or in slice 0,
# and a slice's scan_out feeds the next slice's scan_in or a scan_out port.
# Every SE pin is scan_en, held 0 outside shift, so outside shift no flop
# captures either; both are timed in shift, at 10 ns, where a hop between
# slices starts at a lockup latch on the falling edge. The lockup latches are
# the only latches, so before the chains are stitched there is no latch, the
# scan ports are unconnected and there is no path to cut.
if {$sdc_mode ne "shift" && [llength [all_registers -level_sensitive]]} {
    set_false_path -to [get_ports scan_out*]
    set_false_path -from [get_ports scan_in*] -to [get_clocks clk]
    set_false_path -through [get_pins u_slice*/scan_out*]

    # The top's chains (scan_in[16] to [23]) start on pclk flops, so their
    # ports cross from the clk budget to pclk. A crossing needs a bound, and
    # these take one pclk period, the capturing clock's: the clk period less
    # the port's clk budget left the tree's latency no room (-129.9 ps at
    # global route on R17's tree). Their hold is left out with the other clk
    # to pclk paths.
    set_max_delay $pclk_period -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks pclk]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Each reset asserts asynchronously and is released through synchronizers, so
# it is bounded by the period of the fastest clock that it reaches (rst_n
# reaches clk and pclk, presetn pclk, trst_n tck).
set_max_delay $clk_period  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_max_delay $tck_period  -ignore_clock_latency -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# APB handshake between pclk and clk, which are unrelated. The request and
# response toggles and the link reset cross through synchronizers, and the
# request and response words are held until the far end has seen the toggle,
# so each path is bounded by the clk period. Hold between unrelated clocks
# means nothing and is left out.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks pclk]

# BIST handshake between tck and clk, which are unrelated. The start and done
# levels cross through two-flop synchronizers, and the fail bits are held
# while done is high, so each path is bounded by the clk period. Hold between
# unrelated clocks means nothing and is left out. No path joins pclk and tck.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
