# Pin placement

source flow/setup.tcl
open_stage $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# list a bus's pins from bit 0 up
proc bus_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

switch $level {
  pcl_slice {
    # Put the clock at the middle of the spine-facing edge, on an M4 track.
    set middle [expr {round(($die_height / 2 - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name core_clk -layer M4 -location [list $die_width $middle] -pin_size {0.2 0.024} \
      -force_to_die_boundary

    # The wires from the pins can turn west only where no macro stands beside the logic strip: in
    # the south margin and above the short leaf column at the east end of the band. The reset,
    # responses and chains use the south margin. The requests, which feed the hash lanes above the
    # leaf columns, and then the write data, which runs furthest west along the north margin, use
    # the north.
    set keepout 2.0
    set corner 1.0
    set east_macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ($east_macro eq "" || [[$inst getBBox] xMax] > [[$east_macro getBBox] xMax])} {
        set east_macro $inst
      }
    }
    set east_bottom [expr {[[$east_macro getBBox] yMin] / double($dbu)}]
    set east_top [expr {[[$east_macro getBBox] yMax] / double($dbu)}]
    set south_pins [concat core_rst_n [bus_pins rsp_rule_id 12] [bus_pins rsp_priority 16] rsp_hit rsp_valid \
                     scan_en scan_mode [bus_pins scan_in 8] [bus_pins scan_out 8]]
    set north_pins [concat req_valid [bus_pins req_op 3] [bus_pins req_key 128] [bus_pins upd_data 384]]
    set_io_pin_constraint -pin_names $south_pins -region right:$corner-[expr {$east_bottom - $keepout}] -group -order
    set_io_pin_constraint -pin_names $north_pins -region right:[expr {$east_top + $keepout}]-[expr {$die_height - $corner}] \
      -group -order
    set pin_edge_x [$die xMax]
  }
  default {
    error "no pin plan for level $level"
  }
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance $corner

# check that every signal pin is on the spine-facing edge on M4
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M4" || [$box xMax] != $pin_edge_x} {
        error "pin [$bterm getName] is off the spine-facing edge or off M4"
      }
    }
  }
}

write_db $build_dir/pins.odb
