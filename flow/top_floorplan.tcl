# Top floorplan, slices, spine macros and pins

source flow/setup.tcl
set views_dir $::env(VIEWS_DIR)

# read the netlist with the slice views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $views_dir/pcl_slice.lef]] {
  read_lef $lef
}
read_libraries
read_liberty -corner ss $views_dir/pcl_slice_slow.lib
read_liberty -corner ff $views_dir/pcl_slice_fast.lib
read_verilog $::env(NETLIST)
link_design $level
read_constraints $constraints
check_constraints

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the macros by master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
set slices [lmap name {u_slice0 u_slice1 u_slice2 u_slice3} {$block findInst $name}]
set actions [instances_of fakeram7_256x256]
set bitmap [instances_of fakeregfile_64x64]
if {"NULL" in $slices || [llength $actions] != 4 || [llength $bitmap] != 1} {
  error "top macros not as planned: slices $slices, [llength $actions] action macros, [llength $bitmap] bitmaps"
}
set slice_master [$db findMaster pcl_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set action_master [[lindex $actions 0] getMaster]
set action_width [microns [$action_master getWidth]]
set action_height [microns [$action_master getHeight]]
set bitmap_master [[lindex $bitmap 0] getMaster]
set bitmap_width [microns [$bitmap_master getWidth]]
set bitmap_height [microns [$bitmap_master getHeight]]

# The west channel takes the key pins at its mouth on M4 and M6, two tracks apart, with 1 um left
# at each end. It is rounded up to 2.16 um, the common step of rows and M4 tracks, so that the
# north slices stay on the same grids as the south ones.
set key_pins 0
foreach bterm [$block getBTerms] {
  if {[string match key_* [$bterm getName]]} {
    incr key_pins
  }
}
set pins_per_micron [expr {1 / (2 * 0.048) + 1 / (2 * 0.064)}]
set channel [expr {ceil(($key_pins / $pins_per_micron + 2.0) / 2.16) * 2.16}]
if {$channel > 12.0} {
  error "channel of [format %.2f $channel] um is over 12 um"
}

# Stack two slices in each half and make the die 1.5 times as wide as tall, on the 0.432 um step of
# sites and M1, M3 and M5 tracks. The spine is what the slices leave. The core is inset from the die
# so that the outer rails keep their vias: by 0.432 um at the sides and by 2.16 um at the top and
# bottom, which keeps the slices on the M4 tracks and the rows.
set core_offset_x 0.432
set core_offset_y 2.16
set die_height [expr {2 * $slice_height + $channel + 2 * $core_offset_y}]
set die_width [expr {round(1.5 * $die_height / 0.432) * 0.432}]
set spine_left [expr {$core_offset_x + $slice_width}]
set spine_right [expr {$die_width - $core_offset_x - $slice_width}]
set spine_width [expr {$spine_right - $spine_left}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
puts [format "slice %.3f x %.3f um, %d key pins, channel %.2f um" $slice_width $slice_height $key_pins $channel]
puts [format "die %.3f x %.3f um (%.4f:1), spine %.3f um" $die_width $die_height \
  [expr {$die_width / $die_height}] $spine_width]

# make the outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_offset_x $core_offset_y [expr {$die_width - $core_offset_x}] [expr {$die_height - $core_offset_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# Put the slices in the quadrants, the east pair mirrored so that every port edge faces the spine.
set south_y $core_offset_y
set north_y [expr {$south_y + $slice_height + $channel}]
foreach inst $slices location [list [list $core_offset_x $north_y] [list $core_offset_x $south_y] \
                                 [list $spine_right $north_y] [list $spine_right $south_y]] \
        orientation {R0 R0 MY MY} {
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
}

# The action macros stand in two columns with their pin edges facing a middle channel, the west
# column mirrored, each macro on an M4 track so that its pins are. The columns part at mid-height,
# where the hit bitmap sits in the west column with its pins on the same edge, next to the merge and
# the result registers.
set middle_channel 18.0
set halo 2.0
set column_gap [expr {$bitmap_height + 2 * $halo}]
set west_pin_edge [expr {round(($middle_x - $middle_channel / 2) / 0.048) * 0.048}]
set east_pin_edge [expr {round(($middle_x + $middle_channel / 2) / 0.048) * 0.048}]
set upper_y [expr {round(($middle_y + $column_gap / 2) / 0.048) * 0.048}]
set lower_y [expr {round(($middle_y - $column_gap / 2 - $action_height) / 0.048) * 0.048}]
set west_x [expr {$west_pin_edge - $action_width}]
foreach inst $actions location [list [list $west_x $upper_y] [list $west_x $lower_y] \
                                  [list $east_pin_edge $upper_y] [list $east_pin_edge $lower_y]] \
        orientation {MY MY R0 R0} {
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
}
set bitmap_y [expr {round(($middle_y - $bitmap_height / 2) / 0.048) * 0.048}]
place_macro -macro_name [[lindex $bitmap 0] getName] -location [list [expr {$west_pin_edge - $bitmap_width}] $bitmap_y] \
  -orientation MY
check_macros

# report where the slices landed, and how far their clock pins lie off an M4 track
foreach inst $slices {
  set box [$inst getBBox]
  set clock_y [microns [[[$inst findITerm core_clk] getBBox] yCenter]]
  puts [format "%s at %.3f %.3f %s, clock pin at y %.3f, %.3f um off track" [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] $clock_y [expr {abs($clock_y - 0.012 - round(($clock_y - 0.012) / 0.048) * 0.048)}]]
}

# Keep every fourth M7 track, from the first, for the chip's routing. The track grid leaves those
# tracks out, so that the router, the pin placer and the grid's via stacks use only the other three.
# The power grid step then covers them with obstructions.
set layer_m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $layer_m7]
set m7_grid [odb::dbTrackGrid_create $block $layer_m7]
set m7_pitch 0.064
set reserved_pitch [expr {4 * $m7_pitch}]
foreach phase {1 2 3} {
  set origin [expr {0.016 + $phase * $m7_pitch}]
  $m7_grid addGridPatternX [expr {round($origin * $dbu)}] [expr {int(($die_width - $origin) / $reserved_pitch) + 1}] \
    [expr {round($reserved_pitch * $dbu)}]
}
$m7_grid addGridPatternY [expr {round(0.016 * $dbu)}] [expr {int(($die_height - 0.016) / $m7_pitch) + 1}] \
  [expr {round($m7_pitch * $dbu)}]
puts "M7 tracks at x = 0.016 + [format %.3f $m7_pitch] k um with k a multiple of 4 left out"

# Snap a point to the nearest M7 track that is not reserved.
proc free_m7_track {x} {
  set track [expr {round(($x - 0.016) / 0.064)}]
  if {$track % 4 == 0} {
    incr track
  }
  return [expr {0.016 + 0.064 * $track}]
}

# Put both clocks on M7 in the middle of their edges, so that each trunk starts on its own layer.
place_pin -pin_name core_clk -layer M7 -location [list [free_m7_track $middle_x] 0] -pin_size {0.032 0.2} \
  -force_to_die_boundary
place_pin -pin_name fabric_clk -layer M7 -location [list [free_m7_track $middle_x] $die_height] \
  -pin_size {0.032 0.2} -force_to_die_boundary

# list a bus's pins from bit 0 up
proc bus_pins {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

# Keys enter at the mouth of the west channel and results leave at the mouth of the east one.
set mouth_bottom [expr {$south_y + $slice_height + 1.0}]
set mouth_top [expr {$north_y - 1.0}]
set key_names [concat key_valid key_ready [bus_pins key_tag 16] [bus_pins key_data 128]]
set result_names [concat res_valid res_hit [bus_pins res_tag 16] [bus_pins res_rule_id 12] [bus_pins res_action 64]]
set_io_pin_constraint -pin_names $key_names -region left:$mouth_bottom-$mouth_top
set_io_pin_constraint -pin_names $result_names -region right:$mouth_bottom-$mouth_top

# AHB-Lite enters on the north edge over the spine.
set ahb_names {}
foreach bterm [$block getBTerms] {
  if {[string match ahb_* [$bterm getName]]} {
    lappend ahb_names [$bterm getName]
  }
}
set spine_margin 2.0
set_io_pin_constraint -pin_names $ahb_names -region top:[expr {$spine_left + $spine_margin}]-[expr {$spine_right - $spine_margin}]

# The reset and the west slices' chains sit west of core_clk, and the east slices' and the top's
# chains east of it, each beside the slices that they serve.
set west_test [concat core_rst_n [bus_pins scan_in 16] [bus_pins scan_out 16]]
set east_test [concat scan_en scan_mode]
for {set chain 16} {$chain < 36} {incr chain} {
  lappend east_test "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set clock_gap 2.0
set_io_pin_constraint -pin_names $west_test \
  -region bottom:[expr {$spine_left + $spine_margin}]-[expr {$middle_x - $clock_gap}]
set_io_pin_constraint -pin_names $east_test \
  -region bottom:[expr {$middle_x + $clock_gap}]-[expr {$spine_right - $spine_margin}]

# Place the horizontal pins on M4 and M6 and the vertical ones on M5, which keeps them off the
# reserved M7 tracks.
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0

# count the pins on each edge
set edges {west 0 east 0 north 0 south 0}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  if {[$box xMin] == 0} {
    dict incr edges west
  } elseif {[$box xMax] == round($die_width * $dbu)} {
    dict incr edges east
  } elseif {[$box yMax] == round($die_height * $dbu)} {
    dict incr edges north
  } elseif {[$box yMin] == 0} {
    dict incr edges south
  } else {
    error "pin [$bterm getName] is off the die edge"
  }
}
puts "pins by edge: $edges"

write_db $build_dir/2_floorplan.odb
