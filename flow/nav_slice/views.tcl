# ============================================================================
# views.tcl
# Abstract and timing views of nav_slice
# ============================================================================

source [file join [file dirname [info script]] .. lib stage.tcl]

# make's SLICE_THREADS, when given, replaces the fixed count.
if {[info exists ::env(FLOW_THREADS)]} {
    set flow_threads $::env(FLOW_THREADS)
    set_thread_count $flow_threads
}

set view_odb    $::env(FLOW_VIEW_ODB)
set view_kind   $::env(FLOW_VIEW)
set view_output $::env(FLOW_VIEW_OUTPUT)
set view_stage  [file rootname [file tail $view_odb]]
file mkdir [file dirname $view_output]

# Each view names the database it was written from in its first line.
proc write_with_note {written note {edit {}}} {
    global view_output
    set channel [open $written r]
    set text [read $channel]
    close $channel
    if {$edit ne ""} {
        set text [$edit $text]
    }
    set channel [open $view_output w]
    puts -nonewline $channel "$note\n$text"
    close $channel
    file delete $written
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every occupied layer (M1 to M6) is blocked over the whole outline, so the
# top crosses the slice on M7 and above, except over the inner end. A slice
# routed with the M6 keep-out leaves M6 free there but for its supply straps
# and pin stubs, and the top jogs onto M7 over it. There the abstract blocks
# M6 only where the slice has metal, taken from a second abstract that
# follows the shapes.
set inner_end_width 20.0

proc lef_layer_rects {text layer} {
    set rects {}
    set in_layer 0
    foreach line [split [string range $text [string first "  OBS" $text] end] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
            set in_layer [expr {$name eq $layer}]
        } elseif {$in_layer && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
            lappend rects [list $x1 $y1 $x2 $y2]
        } elseif {[regexp {^\s*END\s*$} $line]} {
            break
        }
    }
    return $rects
}

if {$view_kind eq "abstract"} {
    read_db $view_odb
    puts "FLOW view abstract from $view_stage"
    write_abstract_lef -bloat_occupied_layers $view_output.new
    write_abstract_lef -bloat_factor 1 $view_output.shapes

    set channel [open $view_output.new]
    set blocked [read $channel]
    close $channel
    set channel [open $view_output.shapes]
    set shapes [read $channel]
    close $channel
    file delete $view_output.shapes

    set full [lef_layer_rects $blocked M6]
    if {[llength $full] != 1} {
        error "expected one M6 obstruction over the outline, found [llength $full]"
    }
    lassign [lindex $full 0] x1 y1 x2 y2
    set band_start [expr {$x2 - $inner_end_width}]
    set rects [list [list $x1 $y1 $band_start $y2]]
    foreach rect [lef_layer_rects $shapes M6] {
        if {[lindex $rect 2] > $band_start} {
            lappend rects $rect
        }
    }
    set body [join [lmap rect $rects {format "     RECT  %s %s %s %s ;" {*}$rect}] \n]
    set old "    LAYER M6 ;\n     RECT  $x1 $y1 $x2 $y2 ;"
    if {[string first $old $blocked] < 0} {
        error "M6 obstruction not found in the abstract"
    }
    set blocked [string map [list $old "    LAYER M6 ;\n$body"] $blocked]
    puts "FLOW view abstract: M6 open over the inner $inner_end_width um but for [expr {[llength $rects] - 1}] shapes"

    set channel [open $view_output.new w]
    puts -nonewline $channel $blocked
    close $channel
    write_with_note $view_output.new "# nav_slice abstract from $view_stage"
    exit
}

# ----------------------------------------------------------------------------
# Timing, one corner a session
# ----------------------------------------------------------------------------

# With several corners loaded, every view would get the slow corner's
# clock-to-output, so each corner is written by a session of its own.
flow_read_kit [list $view_kind]
read_db $view_odb
flow_set_rc

# The constraints are read without input drivers, since write_timing_model
# would count the clock port's driver into every arc.
if {!([info exists ::env(SDC_NO_DRIVERS)] && $::env(SDC_NO_DRIVERS))} {
    error "timing views need SDC_NO_DRIVERS=1"
}
# The clock-tree stage's views are those that the top is built against; the
# routed block's views are those that it is signed off with.
set routed      [expr {$view_stage eq "6_final"}]
set tree_built  [expr {$view_stage in {4_cts 6_final}}]
if {$routed} {
    read_spef [file join [file dirname $view_odb] 6_final.spef]
}
if {$tree_built} {
    set ::clock_tree_built 1
}
flow_read_sdc $::env(FLOW_SDC)
if {!$routed} {
    # The clock tree stage's own clock wire estimate, M5 for M4 to M6
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set stage_note [dict get {
    2_floorplan "floorplan stage, cells unplaced, ideal clock"
    3_place     "placement stage, placement parasitics, ideal clock"
    4_cts       "clock tree stage, placement parasitics, propagated clock"
    6_final     "routed block, extracted parasitics, propagated clock"
} $view_stage]
puts "FLOW view $view_kind from $view_stage: $stage_note"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Before the tree, write_timing_model takes the unbuffered clock net and the
# clock gates as tree delay (about 230 ps at SS), and a top with an ideal
# clock subtracts it from every clock-to-output arc. Views from before the
# tree therefore write the tree paths as zero.
proc zero_clock_tree {text} {
    regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))} \
        $text {\10.00000\20.00000\3} text
    return $text
}

write_timing_model -library_name nav_slice_$view_kind -cell_name nav_slice $view_output.new
if {$tree_built} {
    write_with_note $view_output.new "/* nav_slice $view_kind view from $view_stage: $stage_note */"
} else {
    write_with_note $view_output.new \
        "/* nav_slice $view_kind view from $view_stage: $stage_note */" zero_clock_tree
    puts "FLOW view $view_kind: clock tree paths written as zero"
}
