# sortie_pcl scan shift constraints

# core clock, from the tester at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric clock, from the tester at 100 MHz
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's SRAM views exist only at the typical corner, so their delays take a 10% derate.
set spine_srams [get_lib_cells {*/fakeram7_256x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $spine_srams
set_timing_derate -late 1.10 -cell_delay $spine_srams

# Where the slices are their timing views (the top's flow and sign-off), each view gives one table
# for every arc, formed by write_timing_model from the late analysis with no derates, which serves
# setup and hold alike. Against flat timing with the sign-off's parasitics (run 4), the views read
# output hold up to 28.0 ps better at SS and 18.0 ps at FF, scan_out setup 5.9 ps better and
# scan_in hold 2.3 ps better at SS. These derates on the views' arcs, in place of the 0.95 and
# 1.05 above, and on their input checks, left no slice port group better on the views than flat in
# either mode at either corner on run 4's databases (scripts/flat_timing.tcl compares them; an
# early derate of 0.86 still left scan_out hold 2.7 ps better in shift mode at FF). With flat
# netlists there is no such cell.
set slice_views [get_lib_cells -quiet {pcl_slice_*/pcl_slice}]
if {[llength $slice_views]} {
  set_timing_derate -early 0.84 -cell_delay $slice_views
  set_timing_derate -late 1.075 -cell_delay $slice_views
  set_timing_derate -early 1.05 -cell_check $slice_views
}

# test controls, both high while the chains shift
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# port groups
set key_inputs [get_ports {key_valid key_data* key_tag*}]
set key_outputs [get_ports key_ready]
set result_outputs [get_ports {res_valid res_tag* res_hit res_rule_id* res_action*}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hresetn}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# chains 0 to 34 shift on core_clk, chain 35 on fabric_clk
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set fabric_scan_inputs [get_ports {scan_in[35]}]
set fabric_scan_outputs [get_ports {scan_out[35]}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $key_outputs
set_load 10 $result_outputs
set_load 10 $ahb_outputs
set_load 10 [get_ports scan_out*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# functional ports keep their budgets, since their paths reach the flops' data pins in shift too

# key interface, parser abuts
set_input_delay {*}$core_outside -max 380 $key_inputs
set_input_delay {*}$core_outside -min 0 $key_inputs
set_output_delay {*}$core_outside -max 380 $key_outputs
set_output_delay {*}$core_outside -min 0 $key_outputs

# result interface, action engine across a channel
set_output_delay {*}$core_outside -max 425 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# AHB-Lite, distant bridge
set_input_delay {*}$fabric_outside -max 1250 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1250 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan chains, from the tester
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max 3000 $fabric_scan_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_inputs
set_output_delay {*}$fabric_outside -max 3000 $fabric_scan_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_outputs

# core_rst_n is asynchronous at the pin and enters each domain through pcl_sync. Its paths are
# bounded to one core period and have no hold check.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The clocks are asynchronous. Every crossing is a pcl_sync input or data held stable by the
# request and acknowledge handshake, so each path is bounded to one core period and has no hold
# check.
set_max_delay -ignore_clock_latency 943 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 943 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# scan_mode holds every SRAM's chip and write enables low, so no write-data pin captures while the
# chains shift. The action macros' write data checks hold one cycle early, as in functional mode.
set action_cells [get_cells -hierarchical -filter "ref_name == fakeram7_256x256"]
set_multicycle_path -hold 1 -to [get_pins -of_objects $action_cells -filter "direction == input && lib_pin_name =~ wd_in*"]

# Inside each slice, upd_data bits 32 to 383 feed only SRAM write-data pins, and the bus is unchanged
# from one cycle before such a write until one cycle after it, as the slice's assertion on the bus
# checks (pcl_slice_ctrl). The slice's constraints give those paths two cycles for setup and check
# their hold one cycle early; the slice pins of the same bits get the same exceptions here, so that
# the slices' timing views, whose arcs count one cycle, are read the same way.
set slice_static_data {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  for {set bit 32} {$bit < 384} {incr bit} {
    lappend slice_static_data [get_pins "$slice/upd_data\[$bit\]"]
  }
}
set_multicycle_path -setup 2 -through $slice_static_data
set_multicycle_path -hold 2 -through $slice_static_data
