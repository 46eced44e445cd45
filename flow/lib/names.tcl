# ============================================================================
# names.tcl
# Plain names for the clock delay buffers
# ============================================================================

# The delay buffers behind the clock gates took the gates' escaped names, and
# OpenSTA's SPEF reader rejects the backslashes.
proc flow_plain_clock_names {} {
    set renamed 0
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string match clkdly_* $name] && [string first "\\" $name] >= 0} {
            $object rename [string map {"\\" ""} $name]
            incr renamed
        }
    }
    return $renamed
}
