# ============================================================================
# synth.tcl
# Yosys synthesis of milvus_nav around black-box slices
# ============================================================================

yosys -import
source [file join [file dirname [info script]] setup.tcl]

set out_dir    $::env(TOP_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir
set synth_dir [file join [file dirname [info script]] .. synth]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set cell_libs [kit_cell_libs slow $synth_vt]
foreach lib $cell_libs {
    read_liberty -lib $lib
}

set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

# The slice stays a black box, read from its module header alone.
read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions \
    --blackboxed-module $slice_master \
    {*}$::env(TOP_RTL)

setattr -unset init
hierarchy -check -top $design

# yosys-slang names each instance's module after its path, so the units
# take back their plain module names here.
set unit_modules {}
foreach {module instance} $synth_units {
    set listing [tee -q -s result.string select -list-mod =$module =$module\$*]
    set found [lsearch -all -inline -not [split [string trim $listing] \n] Warning*]
    if {[llength $found] == 1} {
        set found [lindex $found 0]
        if {$found ne $module} {
            yosys rename $found $module
            chtype -map $found $module
        }
        lappend unit_modules $module
    }
}
setattr -mod -set keep_hierarchy 1 {*}$unit_modules
flatten
hierarchy -top $design

# ----------------------------------------------------------------------------
# Generic synthesis and flops
# ----------------------------------------------------------------------------

# The spine's broadcast registers are equal in every row, and opt_merge
# would keep one copy for all four rows. Each row keeps its own, to be
# placed beside that row.
# A one-bit row signal is a single four-bit register, whose equal bits
# would merge as well, so the registers are split into bits first.
yosys proc
select -set row_flops top_spine/w:*_row* %ci1 top_spine/t:\$*dff* %i
simplemap @row_flops
select -set row_flops top_spine/w:*_row* %ci1 top_spine/t:\$_*DFF* %i
setattr -set keep 1 @row_flops

# Memories are mapped to registers word by word before synthesis. The
# memory pass in synth otherwise joins the eight 4-bit credit counters of
# the quote input into two 16-bit words, and the registers then no longer
# carry the RTL's names, which the RTL comparison needs.
memory -nowiden

synth -top $design -noabc
opt -purge

dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_N_} 01 \
    -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01

# Flops take the name of the register bit they hold before mapping, since
# the kit's flops drive only the inverted output.
yosys rename -wire -suffix _reg {t:$_DFF_*}
techmap -map $synth_dir/scan_flops.v
simplemap
dfflibmap -liberty [kit_seq_lib slow $synth_vt] \
    -dont_use DFFH* -dont_use DFFL* -dont_use SDF* -dont_use D?Lx* -dont_use ICG*
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_$synth_vt"
puts $constraints "set_load 3.898"
close $constraints

abc -script $synth_dir/abc_delay.script \
    {*}$liberty_args {*}$dont_use_args \
    -D $clock_period_ps -constr $out_dir/abc.constr
opt_clean -purge

# Cells of a unit keep its instance as prefix once the design is flat,
# which the per-unit reports after placement rely on.
foreach module $unit_modules {
    set index 0
    set listing [tee -q -s result.string select -list =$module/c:\$*]
    yosys cd $module
    foreach entry [split [string trim $listing] \n] {
        set slash [string first / $entry]
        if {$slash >= 0} {
            yosys rename [string range $entry $slash+1 end] _[incr index]_
        }
    }
    yosys cd ..
}

# ----------------------------------------------------------------------------
# Count by unit
# ----------------------------------------------------------------------------

set unit_stat [tee -q -s result.string stat {*}$liberty_args]
set unit_area {}
foreach line [split $unit_stat \n] {
    if {[regexp {Chip area for module '\\?([^']+)'.*: ([0-9.]+)} $line -> name value]} {
        dict set unit_area $name $value
    }
}

proc count_cells {module pattern} {
    return [lindex [tee -q -s result.string select -count =$module/t:$pattern] 0]
}

set table [open $out_dir/synth_cells_by_unit.txt w]
puts $table [format "%-14s %-16s %8s %7s %6s %6s %10s" \
    instance module cells flops icgs ties area_um2]
set total_cells 0
set total_area  0.0
set rows {}
foreach {module instance} $synth_units {
    lappend rows $instance $module
}
lappend rows (top) $design
foreach {instance module} $rows {
    if {$module ne $design && $module ni $unit_modules} {
        puts $table [format "%-14s %-16s %8s" $instance $module missing]
        continue
    }
    set all   [count_cells $module *_ASAP7_75t_*]
    set flops [expr {[count_cells $module SDF*] + [count_cells $module DFF*]}]
    set icgs  [count_cells $module ICG*]
    set ties  [count_cells $module TIE*]
    set area  [expr {[dict exists $unit_area $module] ? [dict get $unit_area $module] : 0.0}]
    puts $table [format "%-14s %-16s %8d %7d %6d %6d %10.1f" \
        $instance $module $all $flops $icgs $ties $area]
    incr total_cells $all
    set total_area [expr {$total_area + $area}]
}
puts $table [format "%-14s %-16s %8d %7s %6s %6s %10.1f" total {} $total_cells {} {} {} $total_area]
close $table

# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

setattr -mod -unset keep_hierarchy {*}$unit_modules
flatten
opt_clean -purge

# Scan enables come from the port. Scan inputs stay tied low until the
# chains are stitched in placement order.
yosys cd $design
foreach master $synth_scan_flops {
    foreach flop [tee -q -s result.string select -list t:$master] {
        set name [string range $flop [string first / $flop]+1 end]
        connect -nomap -port $name SE $synth_scan_enable
    }
}
yosys cd ..
opt_clean -purge

# The slices keep their default parameters, which the netlist readers of
# the place and route tools do not take.
setparam -unset LANES t:$slice_master

hilomap -singleton \
    -hicell TIEHIx1_ASAP7_75t_$synth_vt H \
    -locell TIELOx1_ASAP7_75t_$synth_vt L
insbuf -buf BUFx2_ASAP7_75t_$synth_vt A Y
splitnets
opt_clean -purge

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check -assert -mapped
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
