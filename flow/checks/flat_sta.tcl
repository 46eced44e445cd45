# ============================================================================
# flat_sta.tcl
# Flat timing of milvus_nav, one corner and mode
# ============================================================================

source [file join [file dirname [info script]] .. lib kit.tcl]

set corner        $::env(CHECK_CORNER)
set mode          $::env(CHECK_MODE)
set slice_netlist $::env(CHECK_SLICE_NETLIST)
set slice_spef    $::env(CHECK_SLICE_SPEF)
set top_netlist   $::env(CHECK_TOP_NETLIST)
set top_spef      $::env(CHECK_TOP_SPEF)
set result_file   $::env(CHECK_RESULT)
set paths_file    $::env(CHECK_PATHS)
set sdc_file      [file join [file dirname [info script]] .. sdc milvus_nav_$mode.sdc]

set slice_count 8
set macros      {fakeram_256x64 fakeregfile_32x46 fakeregfile_64x64}

# Physical cells have no Liberty and may stay black boxes.
set physical_cells {TAPCELL_* FILLER* DECAP* FILLCELL_*}

set results {}
proc result {args} {
    global results
    lappend results [join $args " "]
}

proc quiet {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        error "$message\n$log"
    }
    return $log
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc_file] {
    if {![file readable $file]} {
        error "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

# The threshold voltages are those that the netlists use.
set vts {}
foreach file [list $slice_netlist $top_netlist] {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    foreach {match vt} [regexp -all -inline {_ASAP7_75t_(SL|L|R)\M} $text] {
        dict set vts $vt 1
    }
}
unset text
if {[dict size $vts] == 0} {
    error "no ASAP7 cell in the netlists"
}

suppress_msg 1212
foreach vt [lsort [dict keys $vts]] {
    foreach lib [kit_cell_libs $corner $vt] {
        read_liberty $lib
    }
}
foreach lib [kit_macro_libs $macros] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $slice_netlist
read_verilog $top_netlist
set log [quiet {link_design milvus_nav}]
foreach {line module} [regexp -all -inline -line {module (\S+) not found.*$} $log] {
    set physical 0
    foreach pattern $physical_cells {
        if {[string match $pattern $module]} {
            set physical 1
        }
    }
    if {!$physical} {
        error "no Liberty or netlist for $module"
    }
}

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == nav_slice" *] {get_full_name $cell}]]
if {[llength $slices] != $slice_count} {
    error "the top holds [llength $slices] nav_slice instances, not $slice_count"
}

# Every SPEF is read before the first timing update, since a parasitic
# network that is joined to another later is not reduced again.
set log [quiet {read_spef $top_spef}]
foreach slice $slices {
    append log [quiet {read_spef -path $slice $slice_spef}]
}
set warnings [regexp -all -inline -line {^Warning.*$} $log]
if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings reading the SPEF:\n[join [lrange $warnings 0 9] \n]"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC takes its port budgets from the mean clock arrival, which it
# measures only once it is told that the tree is built.
set ::clock_tree_built 1
set log [quiet {read_sdc $sdc_file}]
set unmatched [regexp -all -inline -line {^.*(?:not found|matched no|no .* matched).*$} $log]
if {[llength $unmatched] > 0} {
    error "[llength $unmatched] names in $sdc_file match nothing:\n[join $unmatched \n]"
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

result session $corner $mode
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1e20} {
        error "no $check path is constrained in $mode"
    }
    result $check [ps $worst] [ps [sta::total_negative_slack_cmd $side]]
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -format end -digits 1 >> $paths_file
report_checks -path_delay max -digits 1 -fields {slew cap input_pin} >> $paths_file
report_checks -path_delay min -digits 1 -fields {slew cap input_pin} >> $paths_file

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A driver without loads (the tree's dummy loads, an unused input) needs no
# parasitics and is not counted.
proc has_loads {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

set log [quiet {report_parasitic_annotation -report_unannotated}]
set missing {}
set listed 0
foreach line [split $log \n] {
    if {[regexp {^Found (\d+) (?:partially )?unannotated drivers} $line -> count]} {
        incr listed $count
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "unannotated driver $name is no pin"
    }
    if {[has_loads $pin]} {
        lappend missing $name
    }
}
if {![regexp {Found \d+ unannotated} $log] || ![regexp {Found \d+ partially} $log]} {
    error "report_parasitic_annotation gave no count:\n$log"
}
result unannotated [llength $missing] $listed
foreach name [lrange $missing 0 9] {
    result unannotated_net $name
}

# ----------------------------------------------------------------------------
# Clock arrival
# ----------------------------------------------------------------------------

# The arrival of the rising edge of clk at a pin, taken midway between the
# early and the late path, so that the derates do not widen the spread.
proc rise_arrival {pin} {
    set times {}
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
                        dict lappend times $side [$path arrival]
                    }
                }
                $paths finish
            }
        }
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        return ""
    }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late  [tcl::mathfunc::max {*}[dict get $times max]]
    return [ps [expr {($early + $late) / 2}]]
}

# Path iteration reads the search as it stands, so timing is brought up to
# date first.
if {$mode eq "func"} {
    sta::worst_slack_cmd max
    set registers 0
    foreach pin [all_registers -clock_pins -clock clk] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        set kind [expr {$master in $macros ? "macro" : "register"}]
        set arrival [rise_arrival $pin]
        if {$arrival eq ""} {
            error "no arrival of clk at [get_full_name $pin]"
        }
        result arrival $kind [get_full_name $pin] $arrival
        incr registers
    }
    if {$registers == 0} {
        error "no register is clocked by clk"
    }

    # A slice's clk pin is hierarchical and has no arrival of its own, so
    # the arrival is read at the cell inputs on its net inside the slice.
    foreach slice $slices {
        set loads [get_pins -of_objects [get_nets $slice/clk] -filter "direction == input"]
        if {[llength $loads] == 0} {
            error "nothing loads clk inside $slice"
        }
        foreach pin $loads {
            result arrival tap [get_full_name $pin] [rise_arrival $pin]
        }
    }
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set channel [open $result_file.new w]
puts $channel [join $results \n]
close $channel
file rename -force $result_file.new $result_file
