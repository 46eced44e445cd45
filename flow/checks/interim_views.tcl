# ============================================================================
# interim_views.tcl
# Netlist and placement parasitics from an unfinished database
# ============================================================================

source [file join [file dirname [info script]] .. lib kit.tcl]

set odb_file     $::env(CHECK_ODB)
set netlist_file $::env(CHECK_NETLIST)
set spef_file    $::env(CHECK_SPEF)
set block_libs   [expr {[info exists ::env(CHECK_BLOCK_LIBS)] ? $::env(CHECK_BLOCK_LIBS) : {}}]

read_db $odb_file
set block [ord::get_db_block]

# A name made from an escaped name can keep a backslash before an
# underscore, which OpenSTA's SPEF reader refuses. The interim copies drop
# it, and the database is left as it is.
set renamed 0
foreach object [concat [$block getNets] [$block getInsts]] {
    set name [$object getName]
    if {[string first "\\_" $name] >= 0} {
        $object rename [string map {\\_ _} $name]
        incr renamed
    }
}
if {$renamed > 0} {
    puts "CHECK $renamed names with a backslash before an underscore renamed"
}

# ----------------------------------------------------------------------------
# Liberty of the masters in use
# ----------------------------------------------------------------------------

set vts    {}
set blocks {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        lappend vts $vt
    } elseif {[file exists [file join $kit_lib_dir $master.lib]]} {
        lappend blocks $master
    }
}

source $kit_platform/liberty_suppressions.tcl
foreach vt [lsort -unique $vts] {
    foreach lib [kit_cell_libs slow $vt] {
        read_liberty $lib
    }
}
foreach lib [concat [kit_macro_libs $blocks] $block_libs] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

source $kit_platform/setRC.tcl
file mkdir [file dirname $netlist_file] [file dirname $spef_file]
write_verilog $netlist_file
estimate_parasitics -placement -spef_file $spef_file
puts "CHECK interim views of [$block getName] from [file tail $odb_file]"
