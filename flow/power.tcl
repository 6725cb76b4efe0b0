# Taps and power grid

source flow/setup.tcl
open_stage $build_dir/pins.odb

# Cut the rows 2 um around every macro to keep cells off its pin edge, and tap the rows every
# 25 um, well inside the kit's 30 um reach.
set macro_keepout 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout -halo_width_y $macro_keepout

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

switch $level {
  pcl_slice {
    # M1 and M2 rails under every row, and M5 straps over the whole slice, macros included. The
    # straps are the slice's supply pins, where the top's via stacks land. Their pitch of 62 M5
    # tracks keeps most of each escape channel's M5 free for the macros' pins.
    define_pdn_grid -name core -voltage_domains CORE -pins M5
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 -extend_to_boundary
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}

    # Join the macros' M4 supply bars to the straps that cross them.
    define_pdn_grid -name macros -macro -cells $macro_names -voltage_domains CORE -halo {0 0 0 0}
    add_pdn_connect -grid macros -layers {M4 M5}
  }
  default {
    error "no grid for level $level"
  }
}
pdngen
connect_supplies

# check each supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/power.odb
