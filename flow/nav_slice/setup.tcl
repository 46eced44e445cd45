# ============================================================================
# setup.tcl
# Block settings of nav_slice
# ============================================================================

set design          nav_slice
set clock_period_ps 1024

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Reset synchronizer flops keep their asynchronous clear, so they map to the
# kit's set/reset flop. Every other flop becomes a scan flop.
set synth_vt          L
set kit_vts           {L}
set synth_async_flop  DFFASRHQNx1_ASAP7_75t_L
set synth_scan_flop   SDFHx1_ASAP7_75t_L
set synth_scan_enable scan_en
set synth_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set scan_chains       16

# Units reported by the hierarchical pass, in data-flow order
set synth_units {
    u_ingress u_lookup u_dispatch u_lane0 u_lane1 u_bank0 u_bank1
    u_dirty u_compare u_egress u_csr u_bist
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is sized from the synthesized area. The utilization target is
# the one for RTL freeze; the check fails only above the limit, since
# repair, taps and the tree add area after this point.
set core_utilization  0.52
set core_aspect       4.0
set utilization_limit 0.70
set core_margin_x     0.54
set core_margin_y     0.27

# Macros: instance, master, orientation, x of the lower-left corner in um
# from the west edge of the core, and the edge it stands on. A negative x
# counts from the west edge of the port band, so the lookup macros keep
# their place beside it while the lanes between take up any change of
# width. The compare region is the first 60 um and the sums region the next
# 28 um. Every signal pin sits on the x=0 side of the master, so R0 faces
# the pins west and MY faces them east.
set port_band_width 30.0
set macro_plan {
    u_quote     fakeregfile_64x64 MY   0.00  south
    u_param     fakeregfile_64x64 MY  14.00  north
    u_sum_bid0  fakeregfile_32x46 MY  60.00  north
    u_sum_ask0  fakeregfile_32x46 MY  60.00  south
    u_sum_bid1  fakeregfile_32x46 MY  81.92  north
    u_sum_ask1  fakeregfile_32x46 MY  81.92  south
    u_member0   fakeram_256x64    R0 -60.00  south
    u_member1   fakeram_256x64    R0 -38.36  south
    u_index     fakeram_256x64    R0 -16.72  south
}
set macro_pin_channel 3.0
set macro_halo        1.0

# Tap cells, one every tap_distance along a row, in a checkerboard
set tap_cell     TAPCELL_ASAP7_75t_L
set tap_distance 25

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# All ports sit on the east edge, from south to north, one interface a line
set port_order {
    {clk rst_n test_mode scan_en scan_in scan_out}
    {slice_id}
    {qb_valid qb_data qb_credit}
    {eq_valid eq_data eq_ready}
    {fx_valid fx_currency fx_rate}
    {cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata}
    {fl_valid fl_data fl_ready}
    {bist_start bist_done bist_fail}
}
set port_layers      {M4 M6}
set port_edge_margin 1.0
set port_group_gap   4
set port_length      0.20

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M1 and M2 rails follow the rows. M5 straps cross the rows and the macros,
# and the M6 straps along the strip are the block's supply pins.
set supply_pin_layer  M6
set rail_width        0.018
set m5_strap_width    0.120
set m5_strap_spacing  0.072
set m5_strap_pitch    5.400
set m5_strap_offset   0.300
set m6_strap_width    0.288
set m6_strap_spacing  0.096
set m6_strap_pitch    5.400
set m6_strap_offset   0.513

# Each macro draws its whole power through the vias where these straps cross
# its M4 supply pins. At 2.7 um a sum macro had two straps, and its edge was
# the slice's worst static drop (0.74% against 0.5%).
set macro_strap_pitch 1.080

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers    {M2 M6}
set clock_layers     {M4 M6}
set route_adjustment 0.25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.62
set place_padding     1
set test_enable_ports {scan_en test_mode}
