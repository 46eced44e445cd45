# ============================================================================
# setup.tcl
# Settings and view loading of milvus_nav
# ============================================================================

set design          milvus_nav
set slice_master    nav_slice
set clock_period_ps 1024
set thread_count    12

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Reset synchronizers and TAP flops keep their asynchronous clear and map to
# the kit's set/reset flop. Every other flop becomes a scan flop.
set synth_vt          L
set synth_scan_flops  {SDFHx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L}
set synth_scan_enable scan_en
set synth_dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Units: module and instance
set synth_units {
    top_quote_in   u_quote_in
    top_etf_in     u_etf_in
    top_fx         u_fx
    top_spine      u_spine
    top_flag_merge u_flag_merge
    top_apb        u_apb
    top_tap        u_tap
    top_bist       u_bist
}

# ----------------------------------------------------------------------------
# Floorplan (um)
# ----------------------------------------------------------------------------

# Two columns of four slices face a vertical spine. Every gap is a channel
# and may not exceed the channel limit after snapping.
set fp_columns       2
set fp_rows          4
set fp_spine         10.0
set fp_row_gap       8.0
set fp_margin        10.0
set fp_channel_limit 10.0
set fp_core_inset    1.08
set fp_snap_margin   0.2
set fp_slice_halo    0.5

# The slice array sits two sites west of the margin. Flush with it, the west
# column's pin centres fell 12 nm past a line of the global router's 0.57 um
# grid, into the cell that the slice edge cuts, and global route overflowed
# about three times as much.
set fp_array_shift_sites 2

# Port groups and the die edge that carries them, centred on the spine
set fp_port_band 40.0
set fp_bottom_ports {
    clk
    qc_valid qc_ready qc_data*
    etf_valid etf_ready etf_data*
    flag_valid flag_ready flag_data*
}
set fp_top_ports {
    rst_n pclk presetn
    tck trst_n tms tdi tdo tdo_en
    apb_*
    test_mode scan_en scan_in* scan_out*
}
set fp_pin_hor_layers {M4 M6}
set fp_pin_ver_layers {M5 M7}

# Routing: signals stop at M7, the supply mesh owns M8 and M9.
set route_signal_layers   M2-M7
set route_clock_layers    M4-M7
set route_top_signal      M7
set route_supply_layers   {M8 M9}

# The congestion estimate runs up to M8 with M8 closed (see place.tcl).
set route_estimate_layers M2-M8
set route_estimate_closed M8

# ----------------------------------------------------------------------------
# Power grid (um)
# ----------------------------------------------------------------------------

# Bumps sit on a checkerboard of VDD and VSS. A bump's feed points are the
# straps of its own net under the pad.
#
# M9 stays under 1.94 um so that the strap at the east core edge is not
# clipped, which would move its feed points. At a 5 um pitch, 1.5 um is the
# widest M8 that keeps the kit's 1.0 um spacing for wide metal.
set pdn_bump_pitch     50.0
set pdn_bump_pad       16.0
set pdn_m9_width       1.9
set pdn_m9_pitch       10.0
set pdn_m8_width       1.5
set pdn_m8_pitch       5.0
set pdn_m7_width       0.544
set pdn_m7_pitch       10.8
set pdn_m6_width       0.288
set pdn_m6_pitch       2.7
set pdn_m5_width       0.12
set pdn_m5_pitch       5.4
set pdn_m67_cut_pitch  {0.34 0.08}
set pdn_m89_cut_pitch  0.114
set pdn_m8_resistance  8.4e-3
set pdn_m9_resistance  8.9e-3

# Grid halo of the slices, left, bottom, right and top. Above and below the
# slices it is narrower than the placement halo, so that the M5 straps reach
# the first row of every channel.
set pdn_slice_halo     {0.5 0.2 0.5 0.2}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density           0.40
set place_tap_distance      25
set place_tie_spacing       2.0
set place_congestion_rounds 3

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

set cts_root_buffer      BUFx12f_ASAP7_75t_L
set cts_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_cluster_size     24
set cts_cluster_diameter 40
set cts_wire_layer       M5
set cts_delay_buffer     BUFx4_ASAP7_75t_L
set cts_balance_rounds   6

# Slice tree: root, two branches, four row taps, one leaf a slice
set slice_tree_root      BUFx16f_ASAP7_75t_L
set slice_tree_branch    BUFx16f_ASAP7_75t_L
set slice_tree_tap       BUFx12f_ASAP7_75t_L
set slice_tree_leaf      BUFx24_ASAP7_75t_L
set slice_tree_delay     BUFx4_ASAP7_75t_L
set slice_tree_leaf_gap  2.0
set slice_tree_skew_max  20.0
set slice_tree_tolerance 5.0

# Hold is repaired to a margin of zero. With the register tree's skew, a
# 10 ps margin took 7,191 buffers, a third of the cells, and the global
# route then overflowed.
set repair_setup_margin  5
set repair_hold_margin   0
set repair_hold_buffers  25

# ----------------------------------------------------------------------------
# Routing and final stage
# ----------------------------------------------------------------------------

# M2 keeps the platform's reserve for pin access. The spine's vertical
# layers and M6, which reaches M7 over the slices' inner ends, keep none.
set route_adjustments {M2 0.25 M3-M4 0.10 M5-M7 0.0}
set route_rounds      30
set route_drc_rounds  64
set route_filler_masters {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L
                          DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L
                          DECAPx10_ASAP7_75t_L}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. lib kit.tcl]

proc read_kit_lefs {} {
    global synth_vt thread_count

    set_thread_count $thread_count
    foreach lef [kit_lefs [list $synth_vt] {}] {
        read_lef $lef
    }
    read_lef $::env(SLICE_LEF)
}

proc read_timing_views {} {
    global synth_vt

    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    foreach lib [kit_cell_libs slow $synth_vt] {
        read_liberty $lib
    }
    read_liberty $::env(SLICE_LIB)
}

# Slow and fast corners in one session, each with the slice view of its own
# corner, for clock tree balancing and repair.
proc read_corner_views {} {
    global synth_vt

    source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [kit_cell_libs $corner $synth_vt] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner slow $::env(SLICE_LIB)
    read_liberty -corner fast $::env(SLICE_LIB_FAST)
}

# Each corner's insertion is read from the clk pin's min_clock_tree_path and
# max_clock_tree_path arcs in that corner's view.
proc slice_insertion {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp -indices {pin\s*\(\s*"?clk"?\s*\)\s*\{} $text found]} {
        error "$lib_file: no pin clk"
    }
    set body [string range $text [lindex $found 1] end]
    if {[regexp -indices {\n\s*pin\s*\(} $body next]} {
        set body [string range $body 0 [lindex $next 0]]
    }
    set arcs [split [regsub -all {timing\s*\(\s*\)} $body "\x01"] "\x01"]
    set result {}
    foreach kind {min max} {
        set found {}
        foreach arc $arcs {
            if {[regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;" $arc]} {
                set found $arc
            }
        }
        set values [regexp -all -inline {values\s*\(\s*"\s*([-0-9.eE+]+)\s*"\s*\)} $found]
        if {[llength $values] != 4} {
            error "$lib_file: clk has no scalar ${kind}_clock_tree_path for rise and fall"
        }
        lappend result $kind [tcl::mathfunc::$kind [lindex $values 1] [lindex $values 3]]
    }
    return $result
}

# M8 and M9 carry no resistance in the platform, which stops drop analysis.
proc set_parasitics {} {
    global pdn_m8_resistance pdn_m9_resistance

    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set_layer_rc -layer M8 -resistance $pdn_m8_resistance
    set_layer_rc -layer M9 -resistance $pdn_m9_resistance
}

# The slice tree's nets carry their driving buffer's name (slice_clk_root,
# slice_clk_branch*, slice_clk_row*). A SPEF node named NET:INDEX then reads
# as a pin of that instance, and the R17 final SPEF left those nets
# unannotated (STA-1652). They are renamed before each extraction.
proc rename_nets_like_instances {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] ne "NULL"} {
            if {![$net rename ${name}_net]} {
                error "net $name could not be renamed"
            }
            incr renamed
        }
    }
    puts "Nets renamed apart from an instance of the same name: $renamed"
}
