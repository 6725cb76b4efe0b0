# Top placement

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)

# open the stitched database with the slice views
read_db $build_dir/3_stitch.odb
read_libraries
read_liberty -corner ss $views_dir/pcl_slice_slow.lib
read_liberty -corner ff $views_dir/pcl_slice_fast.lib
read_constraints $constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
apply_padding
estimate_parasitics -placement
report_corner_slack

# Give each load of a tie cell its own tie cell beside it. Synthesis ties bit 2 of every slice's
# req_op low with one TIELO, and that net across the die reached the slice pins with 1.02 ns of
# slew (run 4 resumed, sign-off's electrical check; the slice views allow 90 ps), since
# repair_design leaves a constant net alone.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement

# repair slew, capacitance and fanout, then setup, and legalize
# The functional constraints hold the scan enable and mode at 0, and repair_design leaves a constant
# net alone, so it would leave scan_en driving every scan flop without a buffer. Both are set free
# while the design rules are repaired.
# The wire length and margins are those of global route (flow/top_global_route.tcl).
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 60
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
