# Layout picture of the placed slice

read_db build/pcl_slice/place.odb

# show cells, macros and pins
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die at about 1,000 pixels across its height. The window has no view of its own under a
# virtual display, so the area is named.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set picture [file normalize runs/pcl_slice_placed.png]
save_image -area $area -resolution [expr {[lindex $area 3] / 1000.0}] $picture
if {![file exists $picture]} {
  error "no picture written"
}
puts "wrote $picture"
