# ============================================================================
# stitch.tcl
# Scan chain stitching in placement order
# ============================================================================

set scan_level       $::env(SCAN_LEVEL)
set scan_chain_count $::env(SCAN_CHAINS)
set scan_first_port  [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set scan_report_file $::env(SCAN_REPORT)

set lockup_master     DLLx1_ASAP7_75t_L
set tie_masters       {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}

# Chains may differ by this many flops at most.
set chain_spread_limit 4

set_thread_count 4
read_db $::env(SCAN_ODB_IN)
set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return ""
}

proc is_iterm {term} {
    return [string match "*dbITerm*" $term]
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    return [string match SDF* [master_name $inst]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc is_inverter {inst} {
    return [string match INV* [master_name $inst]]
}

proc is_sequential {inst} {
    return [expr {[[$inst getMaster] isBlock] ||
                  [regexp {^(DFF|SDF|DLL|DHL|ICG)} [master_name $inst]]}]
}

# Follows a clock pin back through buffers, inverters and clock gates to a
# port. Returns the port name and whether the clock arrives inverted.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return [list "" $inverted]
        }
        if {![is_iterm $driver]} {
            return [list [$driver getName] $inverted]
        }
        set inst [$driver getInst]
        if {[string match ICG* [master_name $inst]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst] || [is_inverter $inst]} {
            set inverted [expr {$inverted ^ [is_inverter $inst]}]
            set net [[lindex [input_iterms $inst] 0] getNet]
        } else {
            return [list "" $inverted]
        }
    }
    return [list "" $inverted]
}

proc clock_port_net {port} {
    global block
    return [[$block findBTerm $port] getNet]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
    global block
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The flops of other clocks in a flop's data cone. A flop with any is the
# first stage of a synchronizer or takes held data across.
proc crossing_sources {flop domain} {
    global flop_domain
    set seen [dict create]
    set queue [list [[$flop findITerm D] getNet]]
    set foreign {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq "" || ![is_iterm $driver]} {
            continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[is_sequential $inst]} {
            if {[dict exists $flop_domain $name] && [dict get $flop_domain $name] ne $domain} {
                lappend foreign $name
            } elseif {![dict exists $flop_domain $name] && ![[$inst getMaster] isBlock] &&
                      ![string match ICG* [master_name $inst]]} {
                set root [lindex [clock_root [$inst findITerm CLK]] 0]
                if {$root ne $domain} {
                    lappend foreign $name
                }
            }
            continue
        }
        foreach iterm [input_iterms $inst] {
            lappend queue [$iterm getNet]
        }
    }
    return $foreign
}

# Removes ties and buffers left driving nothing, and their empty nets.
proc sweep_unloaded {nets} {
    global block tie_masters
    set removed 0
    while {[llength $nets] > 0} {
        set nets [lassign $nets net_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        if {$driver ne ""} {
            set inst [$driver getInst]
            if {[master_name $inst] ni $tie_masters && ![is_buffer $inst]} {
                continue
            }
            foreach iterm [input_iterms $inst] {
                lappend nets [[$iterm getNet] getName]
            }
            odb::dbInst_destroy $inst
            incr removed
        }
        odb::dbNet_destroy $net
    }
    return $removed
}

proc detach {iterm} {
    global orphan_nets
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        lappend orphan_nets [$net getName]
        $iterm disconnect
    }
}

# The net that an output port is driven through, past any port buffers, with
# its old constant driver taken off.
proc output_port_net {port} {
    global block tie_masters
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || ![is_iterm $driver]} {
            break
        }
        set inst [$driver getInst]
        if {[is_buffer $inst]} {
            set net [[lindex [input_iterms $inst] 0] getNet]
            continue
        }
        if {[master_name $inst] ni $tie_masters} {
            error "$port is driven by [$inst getName], not by a tie"
        }
        odb::dbInst_destroy $inst
        break
    }
    $net setDoNotTouch 0
    return $net
}

# The net that an input port reaches past any port buffers
proc input_port_net {port} {
    global block
    set net [[$block findBTerm $port] getNet]
    while {1} {
        set loads [lsearch -all -inline -not -exact [$net getITerms] [net_driver $net]]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            break
        }
        set buffer [[lindex $loads 0] getInst]
        set net [[$buffer findITerm Y] getNet]
    }
    return $net
}

# The net past any chain of buffers that a net feeds alone
proc past_buffers {net} {
    while {1} {
        set loads [lsearch -all -inline -not -exact [$net getITerms] [net_driver $net]]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0 ||
            ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
    }
}

proc connect_to {iterm net} {
    detach $iterm
    $iterm connect $net
}

# Moves the loads and ports of a net without a driver onto another net.
proc merge_into {from_net to_net} {
    foreach iterm [$from_net getITerms] {
        $iterm disconnect
        $iterm connect $to_net
    }
    foreach bterm [$from_net getBTerms] {
        $bterm disconnect
        $bterm connect $to_net
    }
    odb::dbNet_destroy $from_net
}

proc qn_net {flop} {
    global block
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc add_lockup {name data_net clock_net output_net near} {
    global block db lockup_master
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    [$latch findITerm Q] connect $output_net
    lassign [$near getLocation] x y
    $latch setOrient [$near getOrient]
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

# Greedy nearest neighbour from a start point.
proc order_nearest {flops start} {
    global flop_xy
    set order {}
    set here $start
    while {[llength $flops] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach flop $flops {
            set d [distance $here [dict get $flop_xy $flop]]
            if {$d < $best_distance} {
                set best_distance $d
                set best $index
            }
            incr index
        }
        set flop [lindex $flops $best]
        lappend order $flop
        set flops [lreplace $flops $best $best]
        set here [dict get $flop_xy $flop]
    }
    return $order
}

# Sorts flops along one axis (0 for x, 1 for y) and cuts them into count
# bands of equal size.
proc bands {flops count axis} {
    global flop_xy
    set sorted [lsort -integer -index 1 [lmap flop $flops {list $flop [lindex [dict get $flop_xy $flop] $axis]}]]
    set sorted [lmap pair $sorted {lindex $pair 0}]
    set result {}
    set total [llength $sorted]
    for {set band 0} {$band < $count} {incr band} {
        set lo [expr {$band * $total / $count}]
        set hi [expr {($band + 1) * $total / $count - 1}]
        lappend result [lrange $sorted $lo $hi]
    }
    return $result
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

set flop_domain [dict create]
set flop_xy     [dict create]
set domains     [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] root inverted
    if {[string match SDFL* [master_name $inst]]} {
        set inverted [expr {!$inverted}]
    }
    if {$root eq "" || $inverted} {
        error "scan flop [$inst getName] has no rising clock from a port"
    }
    dict set flop_domain [$inst getName] $root
    dict set flop_xy [$inst getName] [center $inst]
    dict lappend domains $root [$inst getName]
}
set flop_count [dict size $flop_domain]
puts "SCAN $flop_count scan flops"
dict for {root flops} $domains {
    puts [format "SCAN   %-6s %6d" $root [llength $flops]]
}

set orphan_nets {}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain is a list of segments: clock, flops. Segments are joined by a
# lockup latch clocked by the launching segment's clock.
set chains {}
set excluded {}

if {$scan_level eq "nav_slice"} {
    # The slice's ports sit at the south end of its east edge. The strip is cut
    # into columns of equal flop count, and each chain walks its column from
    # the point nearest the ports.
    if {[dict size $domains] != 1} {
        error "the slice has scan flops on [dict size $domains] clocks"
    }
    set clock_name [lindex [dict keys $domains] 0]
    set columns [bands [dict get $domains $clock_name] $scan_chain_count 0]
    set columns [lreverse $columns]
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set start [port_center "scan_in\[$chain\]"]
        set order [order_nearest [lindex $columns $chain] $start]
        lappend chains [list [list $clock_name $order]]
    }
} else {
    # The tester does not shift tck, so its flops stay out of the chains.
    # pclk flops lead each chain, and clk flops follow a lockup latch that
    # pclk clocks.
    foreach root [dict keys $domains] {
        if {$root ni {clk pclk tck}} {
            error "scan flops on an unexpected clock $root"
        }
    }
    set excluded [expr {[dict exists $domains tck] ? [dict get $domains tck] : {}}]
    set lead_flops [dict get $domains pclk]
    set main_flops [dict get $domains clk]
    set total [expr {[llength $lead_flops] + [llength $main_flops]}]
    set lead_groups [bands $lead_flops $scan_chain_count 0]

    # clk flops are cut into bands along y, each sized so that the chain with
    # its pclk flops comes to an equal share.
    set flat_main [concat {*}[bands $main_flops 1 1]]
    set offset 0
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set target [expr {($chain + 1) * $total / $scan_chain_count - $chain * $total / $scan_chain_count}]
        set lead [lindex $lead_groups $chain]
        set take [expr {$target - [llength $lead]}]
        set main [lrange $flat_main $offset [expr {$offset + $take - 1}]]
        incr offset $take

        set port [expr {$scan_first_port + $chain}]
        set start [port_center "scan_in\[$port\]"]
        set lead_order [order_nearest $lead $start]
        set here [expr {[llength $lead_order] > 0 ? [dict get $flop_xy [lindex $lead_order end]] : $start}]
        set main_order [order_nearest $main $here]
        set segments {}
        if {[llength $lead_order] > 0} {
            lappend segments [list pclk $lead_order]
        }
        lappend segments [list clk $main_order]
        lappend chains $segments
    }
}

# No segment may end on a flop that captures from another clock, since the
# lockup latch or the scan port would then load a synchronizer's first
# stage. Such a flop trades places with the nearest earlier one that is not.
set swaps 0
set moved {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set segments [lindex $chains $chain]
    for {set index 0} {$index < [llength $segments]} {incr index} {
        lassign [lindex $segments $index] clock_name order
        set position [expr {[llength $order] - 1}]
        while {$position > 0 &&
               [llength [crossing_sources [$block findInst [lindex $order $position]] $clock_name]] > 0} {
            incr position -1
        }
        if {$position < [llength $order] - 1} {
            set last [lindex $order end]
            lappend moved [list $chain $clock_name $last \
                [lindex [crossing_sources [$block findInst $last] $clock_name] 0]]
            lset order end [lindex $order $position]
            lset order $position $last
            lset chains $chain $index [list $clock_name $order]
            incr swaps
        }
    }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set lockups 0
set chain_rows {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set port [expr {$scan_first_port + $chain}]
    set previous_net [input_port_net "scan_in\[$port\]"]
    set segments [lindex $chains $chain]
    set length 0
    set segment_index 0
    set clocks {}
    set here [port_center "scan_in\[$port\]"]
    set wire 0
    foreach segment $segments {
        lassign $segment clock_name order
        lappend clocks $clock_name
        foreach name $order {
            set flop [$block findInst $name]
            connect_to [$flop findITerm SI] $previous_net
            set previous_net [qn_net $flop]
            incr length
            incr wire [distance $here [dict get $flop_xy $name]]
            set here [dict get $flop_xy $name]
        }
        incr segment_index
        set last_flop [$block findInst [lindex $order end]]
        if {$segment_index < [llength $segments]} {
            set link_net [odb::dbNet_create $block "scan_link_${port}_$segment_index"]
            add_lockup "scan_lockup_${port}_$segment_index" $previous_net \
                [clock_port_net $clock_name] $link_net $last_flop
            set previous_net $link_net
            incr lockups
        }
    }
    set out_net [output_port_net "scan_out\[$port\]"]
    if {$scan_level eq "nav_slice"} {
        add_lockup "scan_lockup_$port" $previous_net [clock_port_net $clock_name] $out_net $last_flop
        incr lockups
    } else {
        # The top's chains end on a clk flop straight into the port.
        merge_into $out_net [qn_net $last_flop]
    }
    incr wire [distance $here [port_center "scan_out\[$port\]"]]
    set first [lindex [lindex $segments 0 1] 0]
    set last  [lindex [lindex $segments end 1] end]
    lappend chain_rows [list $port $length [join $clocks ,] $first $last $segments \
        [expr {double($wire) / [$block getDefUnits]}]]
}

# ----------------------------------------------------------------------------
# Channels through the slices
# ----------------------------------------------------------------------------

# Channel k enters at the top's scan_in[k], runs through chain k of every
# slice in spine order and leaves at scan_out[k]. Each slice ends its chains
# in its own lockup latch. The RTL wires the channels, and they are only
# traced here.
set channel_rows {}
if {$scan_level ne "nav_slice"} {
    set slice_chains [dict create]
    set report [open $::env(SCAN_SLICE_REPORT) r]
    while {[gets $report line] >= 0} {
        if {[regexp {^\s*(\d+)\s+(\d+)\s+clk\s} $line -> chain length]} {
            dict set slice_chains $chain $length
        }
    }
    close $report
    set slices [lsort -dictionary [lmap inst [$block getInsts] {
        expr {[master_name $inst] eq "nav_slice" ? [$inst getName] : [continue]}
    }]]
    for {set channel 0} {$channel < [dict size $slice_chains]} {incr channel} {
        set net [input_port_net "scan_in\[$channel\]"]
        set length 0
        foreach slice $slices {
            set inst [$block findInst $slice]
            if {[[$inst findITerm "scan_in\[$channel\]"] getNet] ne $net} {
                error "channel $channel does not reach $slice/scan_in\[$channel\]"
            }
            set net [[$inst findITerm "scan_out\[$channel\]"] getNet]
            if {$net eq "NULL"} {
                error "$slice/scan_out\[$channel\] is not connected"
            }
            set net [past_buffers $net]
            incr length [dict get $slice_chains $channel]
        }
        if {[[$block findBTerm "scan_out\[$channel\]"] getNet] ne $net} {
            error "scan_out\[$channel\] is not driven by [lindex $slices end]/scan_out\[$channel\]"
        }
        lappend channel_rows [list $channel $length [llength $slices]]
    }
}

# ----------------------------------------------------------------------------
# Clean-up and legalization
# ----------------------------------------------------------------------------

set swept [sweep_unloaded [lsort -unique $orphan_nets]]
puts "SCAN removed $swept ties and buffers left without loads"

set_placement_padding -global -left 0 -right 0
detailed_placement -incremental
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set lengths [lmap row $chain_rows {lindex $row 1}]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $chain_spread_limit} {
    error "chain lengths differ by $spread flops, over the limit of $chain_spread_limit"
}
if {[tcl::mathop::+ {*}$lengths] + [llength $excluded] != $flop_count} {
    error "chains hold [tcl::mathop::+ {*}$lengths] of $flop_count scan flops"
}
set loose 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [$inst getName] ni $excluded} {
        set si_net [[$inst findITerm SI] getNet]
        set driver [net_driver $si_net]
        if {$driver eq "" || ([is_iterm $driver] && [master_name [$driver getInst]] in $tie_masters)} {
            incr loose
        }
    }
}
if {$loose > 0} {
    error "$loose scan flops still have a tied scan input"
}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                error "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc plain {name} {
    return [string map {\\ ""} $name]
}

set channel [open $scan_report_file w]
puts $channel "Scan chains of $scan_level"
puts $channel ""
puts $channel "Each stage inverts (SDFHx1 has QN only). Lockup latches are DLLx1,"
puts $channel "transparent while their clock is low, and do not invert."
puts $channel ""
puts $channel "Wire is the Manhattan length from scan_in through the flops to scan_out."
puts $channel ""
puts $channel [format "%-6s %7s  %-9s %-7s %8s  %s" chain length clocks lockups wire_um "first flop / last flop"]
foreach row $chain_rows {
    lassign $row port length clocks first last segments wire
    set latches [expr {[llength $segments] - 1 + ($scan_level eq "nav_slice")}]
    puts $channel [format "%6d %7d  %-9s %7d %8.1f  %s" $port $length $clocks $latches $wire [plain $first]]
    puts $channel [format "%6s %7s  %-9s %7s %8s  %s" "" "" "" "" "" [plain $last]]
}
puts $channel ""
puts $channel [format "scan flops      %6d" $flop_count]
puts $channel [format "chained         %6d" [tcl::mathop::+ {*}$lengths]]
puts $channel [format "left out        %6d" [llength $excluded]]
puts $channel [format "lockup latches  %6d" $lockups]
puts $channel [format "length spread   %6d" $spread]
puts $channel [format "end swaps       %6d" $swaps]
puts $channel [format "wire (um)       %8.1f" [tcl::mathop::+ {*}[lmap row $chain_rows {lindex $row 6}]]]
if {[llength $channel_rows] > 0} {
    puts $channel ""
    puts $channel "Channels through the slices, in spine order"
    puts $channel ""
    puts $channel [format "%-7s %7s %7s" channel length slices]
    foreach row $channel_rows {
        puts $channel [format "%7d %7d %7d" {*}$row]
    }
}
if {[llength $moved] > 0} {
    puts $channel ""
    puts $channel "Flops moved off a segment end, since they capture from another clock"
    puts $channel ""
    puts $channel [format "%-6s %-6s %s" chain clock "flop (a source)"]
    foreach row $moved {
        lassign $row chain clock_name name source
        puts $channel [format "%6d %-6s %s (%s)" [expr {$scan_first_port + $chain}] $clock_name \
            [plain $name] [plain $source]]
    }
}
if {[llength $excluded] > 0} {
    puts $channel ""
    puts $channel "Scan flops on tck, left out of the chains"
    puts $channel ""
    foreach name [lsort $excluded] {
        puts $channel "  [plain $name]"
    }
}
puts $channel ""
puts $channel "Order, scan input first"
foreach row $chain_rows {
    lassign $row port length clocks first last segments wire
    puts $channel ""
    puts $channel "chain $port"
    set segment_index 0
    foreach segment $segments {
        lassign $segment clock_name order
        foreach name $order {
            puts $channel "  $clock_name [plain $name]"
        }
        incr segment_index
        if {$segment_index < [llength $segments]} {
            puts $channel "  $clock_name scan_lockup_${port}_$segment_index"
        } elseif {$scan_level eq "nav_slice"} {
            puts $channel "  $clock_name scan_lockup_$port"
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

write_db $::env(SCAN_ODB_OUT)
write_verilog $::env(SCAN_NETLIST)
puts "SCAN [llength $chain_rows] chains, lengths [lsort -integer -unique $lengths], $lockups lockup latches"
