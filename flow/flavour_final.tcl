# A level's routed database with the flavour swaps of flow/flavour.tcl, fill and final views

source flow/setup.tcl
source flow/parasitics.tcl
switch $level {
  pcl_slice {
    open_stage $build_dir/eco.odb
  }
  sortie_pcl {
    open_top_stage $build_dir/6_route.odb
  }
}
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
proc read_level_constraints {} {
  global constraints level
  read_constraints $constraints
  if {$level eq "sortie_pcl"} {
    set_max_transition 320 [current_design]
  }
}
read_level_constraints

# nets that share their name with an instance get one of their own (rename_nets_apart in
# flow/setup.tcl)
rename_nets_apart

# Apply the swaps. Each must keep the cell's size, so that no wire changes.
set channel [open $build_dir/eco_swaps.txt]
set swapped 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match "#*" $line]} continue
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap list line not found in the design: $line"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "$name: $master_name differs in size from [$old getName]"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel
puts "flavour swaps applied: $swapped"

# Every net with two or more pins must still have its wire.
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets have no wire, first [lindex $open_nets 0]"
}
puts "detailed route: no wire changed by the swaps, 0 markers at the routing stage"

# Fill the free sites, with the fillers of all three threshold flavours (the slice's routed-database
# stage has filled already, and none is added there).
apply_padding
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour}]]
check_placement -verbose
connect_supplies

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

# Time the final wires. The extraction drops the router's patches, so it comes after the writes.
annotate_extracted $build_dir/final.spef
read_level_constraints
report_corner_slack
report_check_types -max_slew -max_capacitance -violators
set reports $build_dir/final
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports.setup.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pin} -digits 1 >> $reports.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $reports.hold.rpt
