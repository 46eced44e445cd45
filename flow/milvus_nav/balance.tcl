# ============================================================================
# balance.tcl
# Latency of the slices' registers against the top's, for the clock stages
# ============================================================================

# Both sides are taken as the flat skew check and sign-off's port budgets
# take a register's latency: midway between its early and late arrival at
# the slow corner. A slice's registers follow its clock pin by the view's
# insertion, from its earliest (min_clock_tree_path) to its latest
# (max_clock_tree_path) register, and the middle of that range stands for
# them. Up to R22 the slices counted with the late arrival at their pin and
# the view's latest register, against the registers' mid arrival: in R21
# the tree stage saw the slices 41 ps late and delayed the register tree,
# while in the flat top the slices' registers arrived from 481.6 to
# 534.7 ps and the top's around 600 ps.
proc balance_slice_latency {slices insertion_slow} {
    sta::worst_slack_cmd max
    set sum 0.0
    foreach name $slices {
        set vertex [lindex [[get_pins $name/clk] vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
        set sum [expr {$sum + [sta::time_sta_ui $arrival]}]
    }
    set inside [expr {([dict get $insertion_slow min] + [dict get $insertion_slow max]) / 2.0}]
    return [expr {$sum / [llength $slices] + $inside}]
}

proc balance_register_latency {} {
    return [mean_clock_arrival clk slow]
}

# The heads of the two trees on the clock port's net: the slice tree's
# first cell (its root or a delay buffer before it) and every other load.
proc balance_heads {block} {
    set slice_head {}
    set register_head {}
    foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[string match slice_clk_* [[$iterm getInst] getName]]} {
            lappend slice_head $pin
        } else {
            lappend register_head $pin
        }
    }
    if {[llength $slice_head] != 1 || [llength $register_head] == 0} {
        error "balance: clk drives [llength $slice_head] slice tree heads and [llength $register_head] other loads"
    }
    return [list $slice_head $register_head]
}
