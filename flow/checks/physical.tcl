# ============================================================================
# physical.tcl
# Area, threshold mix and macro counts of a final database
# ============================================================================

set level        $::env(CHECK_LEVEL)
set figures_file $::env(CHECK_FIGURES)

set slvt_limit        0.25
set hold_buffer_limit 0.08

if {$level eq "nav_slice"} {
    source [file join [file dirname [info script]] .. nav_slice setup.tcl]
    set block_masters [lmap {inst master orient x edge} $macro_plan {set master}]
} elseif {$level eq "milvus_nav"} {
    source [file join [file dirname [info script]] .. milvus_nav setup.tcl]
    set block_masters [lrepeat [expr {$fp_columns * $fp_rows}] $slice_master]
} else {
    error "unknown level $level"
}

if {![file readable $::env(CHECK_ODB)]} {
    error "cannot read $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    error "$::env(CHECK_ODB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

set failed  0
set figures {}

proc verdict {ok item detail} {
    global failed level
    if {!$ok} {
        incr failed
    }
    puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] "$level $item" $detail]
}

proc figure {name value} {
    global figures level
    lappend figures "FIGURE ${level}_$name $value"
}

proc area {master} {
    global dbu
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

# Fillers and decaps are left out of every figure, since they only fill
# what placement left free.
set count(cell)   0
set count(filler) 0
set count(tap)    0
set count(block)  0
set count(slvt)   0
set count(hold)   0
set area(cell)    0.0
set area(tap)     0.0
set area(block)   0.0
set area(hold)    0.0
set blocks        {}
set unknown_vt    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set type   [$master getType]
    if {[$master isBlock]} {
        set kind block
        lappend blocks $name
    } elseif {$type eq "CORE_SPACER"} {
        incr count(filler)
        continue
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind tap
    } else {
        set kind cell
        if {![regexp {_(SL|L|R)$} $name -> vt]} {
            lappend unknown_vt $name
        } elseif {$vt eq "SL"} {
            incr count(slvt)
        }
        if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} $name]} {
            incr count(hold)
            set area(hold) [expr {$area(hold) + [area $master]}]
        }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + [area $master]}]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set utilization [expr {($area(cell) + $area(tap) + $area(block)) / $core_area}]
if {$level eq "nav_slice"} {
    verdict [expr {$utilization <= $utilization_limit}] utilization \
        [format "%.1f %% of %.1f um2 (limit %.0f %%)" [expr {100 * $utilization}] $core_area \
            [expr {100 * $utilization_limit}]]
} else {
    puts [format "%-4s %-28s %s" INFO "$level utilization" \
        [format "%.1f %% of %.1f um2" [expr {100 * $utilization}] $core_area]]
}
figure utilization_pct [format %.2f [expr {100 * $utilization}]]

if {$count(cell) == 0} {
    verdict 0 "standard cells" "none in the database"
} else {
    set slvt_share [expr {double($count(slvt)) / $count(cell)}]
    verdict [expr {$slvt_share <= $slvt_limit && [llength $unknown_vt] == 0}] "SLVT share" \
        [format "%.2f %% of %d cells (limit %.0f %%)%s" [expr {100 * $slvt_share}] $count(cell) \
            [expr {100 * $slvt_limit}] \
            [expr {[llength $unknown_vt] ? ", [llength $unknown_vt] with no Vt: [lrange [lsort -unique $unknown_vt] 0 3]" : ""}]]
    figure slvt_pct [format %.2f [expr {100 * $slvt_share}]]

    set hold_share [expr {$area(hold) / $area(cell)}]
    verdict [expr {$hold_share < $hold_buffer_limit}] "hold buffer area" \
        [format "%.2f %% of %.1f um2, %d buffers (limit under %.0f %%)" [expr {100 * $hold_share}] \
            $area(cell) $count(hold) [expr {100 * $hold_buffer_limit}]]
    figure hold_buffer_pct [format %.2f [expr {100 * $hold_share}]]
    figure hold_buffers $count(hold)
}

set expected [lsort $block_masters]
set found    [lsort $blocks]
verdict [expr {$found eq $expected}] macros \
    "[llength $found] of [llength $expected] ([join [lsort -unique $expected] {, }])"
if {$found ne $expected} {
    foreach master [lsort -unique [concat $expected $found]] {
        puts [format "       %-20s %2d placed, %2d planned" $master \
            [llength [lsearch -all -exact $found $master]] [llength [lsearch -all -exact $expected $master]]]
    }
}
figure macros [llength $found]
figure cells $count(cell)
figure fillers $count(filler)

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set channel [open $figures_file w]
puts $channel [join $figures \n]
close $channel
exit [expr {$failed > 0}]
