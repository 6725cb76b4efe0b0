# Detailed route

source flow/setup.tcl
switch $level {
  pcl_slice {
    set start_db $build_dir/global_route.odb
    set routed_db $build_dir/route.odb
    set bottom_layer M1
    set top_layer M5
  }
  sortie_pcl {
    set start_db $build_dir/5_global_route.odb
    set routed_db $build_dir/6_route.odb
    set bottom_layer M1
    set top_layer M7
  }
}
read_db $start_db
set block [ord::get_db_block]

# Route on the level's own layers. Pin access may use M1.
set_routing_layers -signal $bottom_layer-$top_layer
detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter 64 -verbose 1

# Count the router's markers, which must be none.
set markers 0
if {[file exists $build_dir/route.drc.rpt]} {
  set channel [open $build_dir/route.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "detailed route: $markers markers"
write_db $routed_db
if {$markers} {
  error "detailed route left $markers markers"
}
