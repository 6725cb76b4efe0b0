# pcl_slice functional constraints

# core clock
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit's SRAM views exist only at the typical corner, so their delays take a 10% derate.
set slice_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $slice_srams
set_timing_derate -late 1.10 -cell_delay $slice_srams

# test controls, both low in functional operation
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# spine drivers and loads
set spine_inputs [get_ports {req_valid req_op* req_key* upd_data* core_rst_n scan_in*}]
set spine_outputs [get_ports {rsp_* scan_out*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $spine_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# requests and write data from the spine's edge-1 registers
set_input_delay {*}$core_outside -max 380 $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs

# responses into the spine's edge-9 merge
set_output_delay {*}$core_outside -max 560 $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs

# upd_data is unchanged from one cycle before a write until one cycle after it, which the slice's
# assertion on the bus checks in every testbench run. So the SRAM write-data pins check hold one
# cycle early, and no hold buffers are needed on the bus.
set slice_sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set_multicycle_path -hold 1 -from [get_ports upd_data*] -to [get_pins -of_objects $slice_sram_cells -filter "direction == input && lib_pin_name =~ wd_in*"]
