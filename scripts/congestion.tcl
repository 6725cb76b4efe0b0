# Global route congestion of the placed slice

source flow/setup.tcl
open_stage $build_dir/place.odb

# route as the router will, with the kit's 25% reserve on every layer
set_global_routing_layer_adjustment $signal_layers 0.25

# The router writes its report only when edges overflow, so remove an old one first.
set report $build_dir/congestion.rpt
file delete $report
global_route -allow_congestion -verbose -congestion_report_file $report

# Count the overflowing edges by 10 um square of the slice, so that the map shows where they lie.
set text ""
if {[file exists $report]} {
  set channel [open $report]
  set text [read $channel]
  close $channel
}
set edges 0
set squares [dict create]
foreach {match x y} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\)} $text] {
  incr edges
  dict incr squares [expr {int($y / 10) * 10}],[expr {int($x / 10) * 10}]
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
puts "overflowing edges by 10 um square, north at the top:"
for {set y [expr {int([$die yMax] / $dbu / 10) * 10}]} {$y >= 0} {incr y -10} {
  set line [format "%5d" $y]
  for {set x 0} {$x <= [$die xMax] / $dbu} {incr x 10} {
    append line [format "%5d" [expr {[dict exists $squares $y,$x] ? [dict get $squares $y,$x] : 0}]]
  }
  puts $line
}
if {$edges} {
  error "global route leaves $edges overflowing edges"
}
puts "global route without overflow"
