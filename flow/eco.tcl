# Hold repair on the routed database, fill and final views

source flow/setup.tcl
switch $level {
  pcl_slice {
    set routed_db $build_dir/route.odb
    open_stage $routed_db
    set top_layer M5
  }
  sortie_pcl {
    set routed_db $build_dir/6_route.odb
    open_top_stage $routed_db
    set top_layer M7
  }
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $constraints

# Time the routed wires as extracted.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slack

# Repair setup by threshold flavour alone, which keeps every cell's footprint and pins, so that no
# wire moves.
repair_timing -setup -repair_tns 100 -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_size_down -skip_last_gasp

# Repair hold with the HB delay cells allowed. Every placed cell is locked, so that only the new
# buffers move in legalization, and the nets whose pins they touch are routed again.
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [llength [$net getITerms]]
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -repair_tns 100
set_dont_use $dont_use_cells
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed, and route those nets again.
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] != [llength [$net getITerms]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "nets to route again: $changed"
global_route -end_incremental
set_routing_layers -signal M1-$top_layer
detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1

# Fill the free sites after routing, so that the router's pin access is not crowded.
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R}
check_placement -verbose
connect_supplies

# Count the router's markers, which must be none.
set markers 0
if {[file exists $build_dir/eco.drc.rpt]} {
  set channel [open $build_dir/eco.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "detailed route after hold repair: $markers markers"

# time the final wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slack

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
if {$markers} {
  error "detailed route after hold repair left $markers markers"
}
