# Top global placement

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)

# open the scan database with the slice views
read_db $build_dir/2_scan.odb
read_libraries
read_liberty -corner ss $views_dir/pcl_slice_slow.lib
read_liberty -corner ff $views_dir/pcl_slice_fast.lib
read_constraints $constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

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

# check what the gate checks
check_constraints
check_macros
connect_supplies

write_db $build_dir/3_global_place.odb
