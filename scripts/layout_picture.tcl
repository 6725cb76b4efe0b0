# Layout picture of a level

set database $::env(PICTURE_DB)
set picture [file normalize $::env(PICTURE)]
read_db $database

# show cells, macros, pins and the named layers' wires
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer $::env(PICTURE_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die at about 1,000 pixels across its longer side. The window has no view of its own under
# a virtual display, so the area is named.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set longer [expr {max([lindex $area 2], [lindex $area 3])}]
save_image -area $area -resolution [expr {$longer / 1000.0}] $picture
if {![file exists $picture]} {
  error "no picture written"
}
puts "wrote $picture from $database"
