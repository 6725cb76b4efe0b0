# Global route and repair

source flow/setup.tcl
switch $level {
  pcl_slice {
    set start_db $build_dir/cts.odb
    set routed_db $build_dir/global_route.odb
    open_stage $start_db
  }
  sortie_pcl {
    set start_db $build_dir/4_cts.odb
    set routed_db $build_dir/5_global_route.odb
    open_top_stage $start_db
  }
}
apply_padding
set ::clock_tree_built 1
read_constraints $constraints

# Reserve 10% of every layer. With the kit's 25% the slice's tree and hold buffers left the router
# overflowing at the macros' pin edges after 50 extra passes, at 25% average use.
set_global_routing_layer_adjustment $signal_layers 0.10
set report $build_dir/global_route.congestion.rpt
file delete $report
global_route -congestion_report_file $report -verbose
estimate_parasitics -global_routing
report_corner_slack

# Repair design rules and setup on the routed wires. The scan enable and mode are set free while the
# design rules are repaired, as at placement. Hold was repaired with the tree. Repairing it here
# reroutes after every buffer, which took 20 minutes for 250 endpoints of the slice, so what the
# extracted wires still show is left for the routed database.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -repair_tns 100

# Legalize the repair cells and route every net again. An incremental route of the moved cells' nets
# ran for over 15 minutes on the slice, longer than a whole route.
detailed_placement
check_placement -verbose
global_route -congestion_report_file $report
estimate_parasitics -global_routing

# report
report_corner_slack
report_clock_skew
report_design_area
set reports $build_dir/global_route
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports.setup.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $reports.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_constraints
connect_supplies
write_db $routed_db
