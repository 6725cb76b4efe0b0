# Top taps and power grid

source flow/setup.tcl
read_db $build_dir/2_floorplan.odb

set block [ord::get_db_block]

# Cut the rows 2 um around the slices and macros and tap them every 25 um.
set macro_keepout 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine and channels: rails under the rows and M5 straps as in the slices. M8 and M9 cover the whole
# die and carry only power, with M9 as the block's supply pins. M8 is 10.8 um apart for each net,
# within the 20 um that the slices' drop analysis assumes. M9 has the same pitch, so that no point of
# an M8 strap is more than 5.4 um from a feed of its net.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# M5 to M8 stacks: one column of eight cuts at a pitch of 0.078 um on each of V5, V6 and V7. With a
# cut under the whole 1.6 um of the M8 strap, the M6 pad stood 1.51 um tall against the deck's
# 0.64 um at most (M6.W.2), the V5 cuts snapped to the 0.064 um M6 tracks stood 32 nm apart against
# 33 (V5.S.1-2-3), and V7's end cuts had no M7 beyond them (V7.M7.EN.1). Eight rows give a 0.60 um
# M6 pad, and with only M7 snapped to its tracks V5 keeps the 0.078 um pitch, so that the V6 stack's
# M7 pad reaches 11 nm past the end cuts of V7.
set stack_connect {-max_columns 1 -max_rows 8 -ongrid {M7} -cut_pitch 0.078}
add_pdn_connect -grid core -layers {M5 M8} {*}$stack_connect
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M5 straps to the M8 straps that cross it.
define_pdn_grid -name slices -macro -cells pcl_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M8} {*}$stack_connect

# Join the action macros' M4 supply bars to the M5 straps that cross them.
define_pdn_grid -name actions -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid actions -layers {M4 M5}

# The hit bitmap draws its 0.9 mW through M4 bars only 8 um long, which the core's straps cross two
# or three times, so the drop analysis put 1.4% on it. Straps at a quarter of the core pitch bring
# that under 1%.
define_pdn_grid -name bitmap -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid bitmap -layer M5 -width 0.12 -spacing 0.072 -pitch 0.768 -offset 0.3
add_pdn_connect -grid bitmap -layers {M4 M5}
add_pdn_connect -grid bitmap -layers {M5 M8} {*}$stack_connect

pdngen
connect_supplies

# Cover every reserved M7 track, the one that the floorplan's track grid leaves out of each four,
# with an obstruction one wire wide over the whole height. The global router counts it and it stops
# off-track and wrong-way wires. This comes after pdngen, which drops every via stack near an
# obstruction, although its stacks stand on the remaining tracks.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer_m7 [[ord::get_db_tech] findLayer M7]
set reserved 0
for {set track 0} {(0.016 + 0.064 * $track + 0.016) * $dbu <= [$die xMax]} {incr track 4} {
  set x [expr {round((0.016 + 0.064 * $track) * $dbu)}]
  set half_width [expr {round(0.016 * $dbu)}]
  odb::dbObstruction_create $block $layer_m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "reserved $reserved M7 tracks under obstructions"

# check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/2_pdn.odb
