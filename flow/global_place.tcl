# Global placement

source flow/setup.tcl
open_stage $build_dir/scan.odb
set padded [apply_padding]
puts "padding [llength $padded] masters by one site each side"

# Buffer the ports, so that the slice's pins see one known cell each.
buffer_ports
connect_supplies

# Place for timing with the padding of the manufacturability rules. The low density keeps the logic
# near the pins that it serves instead of spreading it over the free rows.
set density 0.55
global_placement -timing_driven -density $density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# report
report_design_area
report_corner_slack

# check what the gate checks
check_constraints
check_macros
connect_supplies

write_db $build_dir/global_place.odb
