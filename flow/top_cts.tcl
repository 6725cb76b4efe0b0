# Top clock trunk, spine tree and repair

source flow/setup.tcl
source flow/clock.tcl
source flow/top_clock.tcl
open_top_stage $build_dir/3_place.odb
apply_padding
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Estimate the trunk's wires on M7, where they run.
set_wire_rc -clock -layer M7

# Take the slices' clock pins off the core clock. The spine's tree is built first, and the slices
# then hang on a trunk of their own.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcl_slice"} {
    lappend slices $inst
    [$inst findITerm core_clk] disconnect
  }
}

# Copy the clock gates so that each drives a compact group of registers, and make them strong
# enough to drive it without a tree of its own. With copies of ICGx4 driving up to 24 registers the
# routed slice's clock pins reached 271.9 ps of slew at TT (limit 60). Groups are now at most 16
# registers within 20 um of half perimeter: halved by count alone, a group of 13 kept four of them
# 40 um from the rest, at 191 ps of slew at SS. The gates are ICGx5, whose enable setup is about
# 47 ps at SS: the ICGx8DC, with about half the slew, needs some 80 ps, and the enables missed setup
# by 112.5 ps at the slice's global route, against 28.2 ps with ICGx5.
clone_clock_gates 16 20.0
upsize_clock_gates ICGx5_ASAP7_75t_L

# The trunk starts at the core clock pin on the south edge and runs up the spine to a buffer at the
# die center. Every spine sink of the core clock moves to that buffer's net, so the spine's tree is
# built from the center.
set port_net [[$block findBTerm core_clk] getNet]
set die [$block getDieArea]
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set center_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set center_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set trunk_buffer BUFx12f_ASAP7_75t_L

set spine_sinks [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set trunk_net [add_clock_buffer clock_trunk_root $trunk_buffer $pin_x 4.0 $port_net]
# A repeater halfway: the global route lays this net on M3 whatever the clock layers (runs/
# clock-wire-shapes.rst), and in clean run 5 its 225 um gave the center buffer's input 336 ps of
# slew at SS in the sign-off (limit 320).
set trunk_net [add_clock_buffer clock_trunk_middle $trunk_buffer $pin_x [expr {(4.0 + $center_y) / 2.0}] $trunk_net]
set center_net [add_clock_buffer clock_trunk_center $trunk_buffer $center_x $center_y $trunk_net]
# The spine's sinks hang on a buffer of their own at the center. The tree builder moves the driver
# of the net that it is given to the middle of that net's sinks: in run 4 it took the center buffer,
# which the slices' arms hang on too, 77 um west and 36 um north of the die's center, and the
# trunk from the south pin (224.9 um, most of it on M3) then gave the slice pins 110 ps of wire
# and 332 ps of slew at SS in flat timing. With the center kept there (experiment E9 on run 4's
# placement), the slice pins arrived 136 ps earlier at the global route (293.4 to 296.6 ps late at
# SS on its estimates) and the block's insertion read 601.5 ps against 739.5 ps.
set spine_net [add_clock_buffer clock_trunk_spine $trunk_buffer $center_x $center_y $center_net]
foreach iterm $spine_sinks {
  $iterm disconnect
  $iterm connect $spine_net
}
detailed_placement
puts "[llength $spine_sinks] spine sinks moved to the trunk's center"

# Build the spine's trees for both clocks with LVT buffers, for the free registers, the clock gates
# and the macros. Only the root nets are named, so the gated groups get no second tree.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -clk_nets [list [$spine_net getName] fabric_clk] -buf_list $clock_buffers \
  -root_buf BUFx12f_ASAP7_75t_L -no_insertion_delay -dont_use_dummy_load
# No leaf's sink more than 60 um from its driver (split_far_leaves in flow/top_clock.tcl).
split_far_leaves 60.0 40.0

# Delay the early leaves of each clock to its latest. The core clock's 874 leaves spread over
# 137 ps at SS (330.7 to 467.6 ps) before the balance, which with BUFx2 alone took 3,401 buffers
# (E14); 1,523 of their nets, two pins side by side, made most of the 4,031 clock shapes off M6-M7
# on E11's routed top, since the detailed router joins such pins on M2 and M3. HB4xp67 adds about
# 60 ps at SS at these loads, and one of them stands for three BUFx2 (E15: 1,284 buffers, the
# leaves within 439.8 to 471.8 ps against 435.6 to 467.6, setup -0.4 ps against -22.8 at the stage's
# end).
set_propagated_clock [all_clocks]
split_mixed_leaves 20.0
balance_clock_sinks core_clk 20.0 {HB4xp67_ASAP7_75t_L 66.0}

# Give the core clock's balance cells and nets their clock's name before the fabric clock's round
# names its own.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match clock_balance_* [$object getName]]} {
    $object rename [regsub {^clock_balance_} [$object getName] clock_balance_core_]
  }
}
balance_clock_sinks fabric_clk 20.0

# From the center, two arms run north and south to the height of the slices' clock pins, and each
# branches west and east to a buffer beside a slice's clock pin, so every slice pin is the same
# distance from the center.
set arm_nets {}
foreach slice $slices {
  set pin [[$slice findITerm core_clk] getBBox]
  set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  if {![dict exists $arm_nets $y]} {
    set side [expr {$y > $center_y ? "north" : "south"}]
    dict set arm_nets $y [add_clock_buffer clock_trunk_$side $trunk_buffer $center_x $y $center_net]
  }
}
foreach slice $slices {
  set iterm [$slice findITerm core_clk]
  set pin [$iterm getBBox]
  set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set inward [expr {$x < $center_x ? 2.0 : -4.0}]
  set slice_net [add_clock_buffer clock_[$slice getName] $trunk_buffer [expr {$x + $inward}] $y [dict get $arm_nets $y]]
  $iterm connect $slice_net
}
detailed_placement

# The spine tree's roots are what the tree builder put on the spine's net.
set spine_roots {}
foreach iterm [$spine_net getITerms] {
  if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
    lappend spine_roots $iterm
  }
}
puts "[llength $spine_roots] spine tree roots on the spine's net"

# Return the mean clock arrival at the slice pins that an arm serves, in ps.
proc arm_arrival {arm_net slices corner} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach inst $slices {
    set iterm [$inst findITerm core_clk]
    set branch [net_driver [$iterm getNet]]
    if {[[[$branch findITerm A] getNet] getName] ne [$arm_net getName]} continue
    set vertex [lindex [[sta::find_pin [$inst getName]/core_clk] vertices] 0]
    lappend arrivals [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]]
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# Match the slices' clock pins. Whole buffers overshoot the few ps between the arms, so the early
# arm's buffer is made weaker a step at a time instead.
estimate_parasitics -placement
set weaker {BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L
            BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
for {set round 0} {$round < 8} {incr round} {
  set arms [lsort -real -index 1 [lmap net [dict values $arm_nets] {list $net [arm_arrival $net $slices ss]}]]
  lassign [lindex $arms 0] early_net early
  lassign [lindex $arms end] late_net late
  puts [format "slice arms at %.1f and %.1f ps" $early $late]
  if {$late - $early < 4.0} break
  set arm_buffer [net_driver $early_net]
  set step [lsearch -exact $weaker [[$arm_buffer getMaster] getName]]
  if {$step < 0 || $step == [llength $weaker] - 1} break
  $arm_buffer swapMaster [$db findMaster [lindex $weaker [expr {$step + 1}]]]
  detailed_placement
  estimate_parasitics -placement
}

# Time the built tree. Reading the constraints again with the tree marked as built propagates the
# clocks and moves the port budgets to the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $constraints
estimate_parasitics -placement

# Balance the spine's registers against the slices' registers, whose clock arrives the slice's own
# insertion delay after its pin. Delay cells go in front of the spine tree's root while the spine is
# early, and in front of both arms alike while the slices are.
set slice_latency [read_slice_latency $::env(VIEWS_DIR)]

set delay_cell BUFx4_ASAP7_75t_L
set arm_inputs [lmap net [dict values $arm_nets] {
  set found ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set found [[$iterm getInst] findITerm A]
    }
  }
  set found
}]
# The side that is early at the first round is the only one delayed, until it is within the tolerance
# or has passed the other: with the side chosen again each round, run 4's tree went back and forth
# (spine 392.7 ps against slices 485.1, then 498.3 against 483.1, 495.7 against 510.7 and 520.4
# against 510.7 at SS), and the arms' buffer added 25 ps to every slice register, the block's
# insertion among them.
set early_side ""
for {set round 0} {$round < 8} {incr round} {
  lassign [dict get [clock_arrivals $slice_latency $slices] ss] spine_ss slice_ss
  if {abs($slice_ss - $spine_ss) < 15.0} break
  set side [expr {$slice_ss > $spine_ss ? "spine" : "slices"}]
  if {$early_side eq ""} {
    set early_side $side
  } elseif {$side ne $early_side} {
    break
  }
  if {$slice_ss > $spine_ss} {
    # delay the spine tree
    set late $spine_roots
  } else {
    # delay both arms alike
    set late $arm_inputs
  }
  set count [expr {max(1, int(abs($slice_ss - $spine_ss) / 20.0))}]
  foreach iterm $late {
    lassign [$iterm getAvgXY] found x y
    for {set index 0} {$index < $count} {incr index} {
      set input_net [$iterm getNet]
      $iterm disconnect
      set name clock_delay_${round}_${index}_[[$iterm getInst] getName]
      $iterm connect [add_clock_buffer $name $delay_cell [microns $x] [microns $y] $input_net]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

clock_arrivals $slice_latency $slices
report_clock_skew

# Repair setup, then hold with the HB delay cells allowed.
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# A 10 ps margin, as in the first pass: with 30 ps the repair found 6,029 endpoints, inserted 7,291
# buffers and stopped at the resizer's buffer limit (RSZ-0060), most of them on the key inputs,
# whose registers sit behind clock gate copies about 70 ps after the registers that the port
# budgets count from.
repair_timing -hold -hold_margin 10 -repair_tns 100
set_dont_use $dont_use_cells

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# check what the next stage needs, and save the tree
check_constraints
check_macros
connect_supplies
write_db $build_dir/4_cts.odb

# report
report_corner_slack
report_clock_skew
report_clock_pin_slew 80
clock_arrivals $slice_latency $slices
report_design_area
set reports $build_dir/4_cts
if {[catch {
  report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports.setup.rpt
  report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 >> $reports.setup.rpt
  report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $reports.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
} message]} {
  puts $::errorInfo
  error "reports of the clock tree stage: $message"
}

