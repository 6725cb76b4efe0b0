# Top placement

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)

# open the grid's database with the slice views
read_db $build_dir/2_pdn.odb
read_libraries
read_liberty -corner ss $views_dir/pcl_slice_slow.lib
read_liberty -corner ff $views_dir/pcl_slice_fast.lib
read_constraints $constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Replace every DFFHQN by the SDFH of the same drive, as in the slice. The scan enable joins scan_en
# now, and the scan inputs stay open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [[$inst getMaster] getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan flops"
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a [[$inst getMaster] getName]"
  }
}
connect_supplies

# pad the clock gates and the wide cells, scan flops included
set padded [apply_padding]
puts "padding [llength $padded] masters by one site each side"

# Buffer the ports, so that each pin sees one known cell.
buffer_ports
connect_supplies

# place for timing
set density 0.55
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_corner_slack

# repair slew, capacitance and fanout, then setup, and legalize
repair_design
estimate_parasitics -placement
report_corner_slack
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement
estimate_parasitics -placement
report_corner_slack

# report the worst paths at each corner
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 3 -fields {fanout capacitance slew} -digits 1
}
report_checks -path_delay min -scenes ff -group_path_count 3 -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# check what the next stage needs
check_constraints
check_macros
connect_supplies

write_db $build_dir/3_place.odb
