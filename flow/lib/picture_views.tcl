# ============================================================================
# picture_views.tcl
# Display settings and images, run inside the GUI
# ============================================================================

set width  [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set resolution [expr {$width / 2400.0}]

gui::clear_highlights -1
gui::clear_selections
gui::fit

# Cells and macros, one highlight colour a unit group
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Highlight selected" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(FLOW_PICTURE_GROUPS)]} {
    set group 0
    foreach patterns $::env(FLOW_PICTURE_GROUPS) {
        foreach pattern $patterns {
            select -type Inst -name $pattern -highlight $group
        }
        incr group
    }
}
save_image -resolution $resolution $::env(FLOW_PICTURE).png
gui::clear_highlights -1

# Placement density
gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -resolution $resolution $::env(FLOW_PICTURE)_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Supply grid
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution $resolution $::env(FLOW_PICTURE)_grid.png

# Signal routing, when the database is routed
if {[info exists ::env(FLOW_PICTURE_ROUTING)] && $::env(FLOW_PICTURE_ROUTING)} {
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -resolution $resolution $::env(FLOW_PICTURE)_routing.png
}
