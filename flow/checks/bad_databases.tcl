# ============================================================================
# bad_databases.tcl
# Damaged copies of the final databases for the self-test
# ============================================================================

source [file join [file dirname [info script]] .. lib kit.tcl]

set bad_dir $::env(CHECK_BAD)
file mkdir $bad_dir

# ----------------------------------------------------------------------------
# Slice: one macro gone, every third LVT cell on SLVT
# ----------------------------------------------------------------------------

if {$::env(CHECK_LEVEL) eq "nav_slice"} {
    read_db $::env(CHECK_SLICE_ODB)
    read_lef [file join $kit_lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set macro [lindex [lsort [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}
    }]] end]
    odb::dbInst_destroy [$block findInst $macro]

    set swapped 0
    set index 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] getType] ne "CORE" || ![regsub {_L$} $name _SL slvt_name]} {
            continue
        }
        if {[incr index] % 3 == 0} {
            set slvt [$db findMaster $slvt_name]
            if {$slvt ne "NULL" && [$inst swapMaster $slvt]} {
                incr swapped
            }
        }
    }
    if {$swapped == 0} {
        error "no cell could be swapped to SLVT"
    }
    puts "CHECK removed $macro, $swapped cells swapped to SLVT"
    write_db [file join $bad_dir bad_slice.odb]
    exit
}

# ----------------------------------------------------------------------------
# Top: u_slice7 moved 30 um east
# ----------------------------------------------------------------------------

read_db $::env(CHECK_TOP_ODB)
set block [ord::get_db_block]
set slice [$block findInst u_slice7]
if {$slice eq "NULL"} {
    error "the top has no u_slice7"
}
lassign [$slice getLocation] x y
set status [$slice getPlacementStatus]
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + [ord::microns_to_dbu 30.0]}] $y
$slice setPlacementStatus $status
puts "CHECK moved u_slice7 30 um east"
write_db [file join $bad_dir bad_top.odb]
