# Scan flop swap

source flow/setup.tcl

# The slice swaps after its power grid, the top after its own.
switch $level {
  pcl_slice {
    set start_db $build_dir/power.odb
    set scan_db $build_dir/scan.odb
  }
  sortie_pcl {
    set start_db $build_dir/2_pdn.odb
    set scan_db $build_dir/2_scan.odb
  }
  default {
    error "no scan settings for level $level"
  }
}
read_db $start_db

set block [ord::get_db_block]
set db [ord::get_db]

# Replace every DFFHQN by the SDFH of the same drive, which keeps D, CLK and QN. The scan enable
# joins scan_en now. Until the chains are stitched, each scan input takes its own flop's output, so
# that a flop holds its value while scan_en is high and no pin is left open.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $old_master -> drive vt]} continue
  set new_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$new_master eq "NULL"} {
    error "no scan flop for $old_master"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $new_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
puts "swapped $swapped flops to scan flops"

# check that no plain flop is left
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] is still a [[$inst getMaster] getName]"
  }
}
connect_supplies

write_db $scan_db
