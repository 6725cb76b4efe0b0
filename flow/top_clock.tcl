# The top's clock: trunk buffers, arrivals at the slices and the spine, and the balance of the two on
# the global route's wires. Sourced by the clock tree and global route stages.

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Add a placed buffer with its output on a new clock net, and return the net.
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# The slice instances of the top.
proc slice_instances {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "pcl_slice"} {
      lappend slices $inst
    }
  }
  return $slices
}

# The routed slice's mean clock arrival at its registers behind its pin, in ps, at each corner, as
# written with its timing views.
proc read_slice_latency {views_dir} {
  set slice_latency [dict create]
  foreach {corner view} {ss slow ff fast} {
    set channel [open $views_dir/pcl_slice_latency_$view.txt]
    dict set slice_latency $corner [string trim [read $channel]]
    close $channel
  }
  return $slice_latency
}

# The clock arrival at a slice's clock pin at a corner, in ps.
proc slice_pin_arrival {inst corner} {
  set vertex [lindex [[sta::find_pin [$inst getName]/core_clk] vertices] 0]
  return [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] core_clk $corner]]
}

# Print and return the mean clock arrival at the spine's registers and at the slices' registers, in
# ps, at each corner.
proc clock_arrivals {slice_latency slices} {
  set result [dict create]
  foreach corner {ss ff} {
    set spine [mean_clock_arrival core_clk $corner]
    set pins [lmap inst $slices {slice_pin_arrival $inst $corner}]
    set slice [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [dict get $slice_latency $corner]}]
    puts [format "%s: spine registers %.1f ps, slice registers %.1f ps, slice pins %s" $corner $spine $slice \
      [join [lmap value $pins {format %.1f $value}]]]
    dict set result $corner [list $spine $slice]
  }
  return $result
}

# The clock inputs of the spine tree's roots: the loads of the trunk's spine buffer other than the
# trunk's own buffers.
proc spine_root_inputs {} {
  set block [ord::get_db_block]
  set roots {}
  foreach iterm [[[[$block findInst clock_trunk_spine] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clock_trunk_* [[$iterm getInst] getName]]} {
      lappend roots $iterm
    }
  }
  return $roots
}

# Put one delay buffer in front of a clock input pin, placed at the pin for legalization to move.
proc delay_clock_input {iterm master name} {
  lassign [$iterm getAvgXY] found x y
  set input_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [add_clock_buffer $name $master [microns $x] [microns $y] $input_net]
}

# The delay cell that drives a slice's clock pin, put there by balance_routed_clock, or "".
proc slice_delay_cell {inst} {
  set driver [net_driver [[$inst findITerm core_clk] getNet]]
  if {$driver ne "" && [string match clock_route_delay_* [$driver getName]]} {
    return $driver
  }
  return ""
}

# Put a delay cell between a slice's branch buffer, or the delay cell before it, and the slice's
# clock pin, placed at the pin, and return it.
proc delay_slice_pin {inst master name} {
  set iterm [$inst findITerm core_clk]
  set feed [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  $iterm disconnect
  set net [add_clock_buffer $name $master [microns $x] [microns $y] $feed]
  $iterm connect $net
  return [[ord::get_db_block] findInst $name]
}

# Take out the delay cell that drives a slice's clock pin, and its output net.
proc remove_slice_delay {inst cell} {
  set iterm [$inst findITerm core_clk]
  set net [$iterm getNet]
  set feed [[$cell findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $net
  $iterm connect $feed
}

# Balance the top's clock on the current parasitics, those of a global route: the global routes lay
# the trunk's and the spine tree's nets anew each time and move the slice pins and the spine's
# registers (clean run 6: the slice pins at 242.2 to 274.1 ps at SS and the update engine's data
# registers at 494.9 ps on the stage's last route, against 230.6 to 231.4 and 430.1 on the clock
# tree stage's placement estimates). Each slice pin is brought to the latest pin, or to the spine's
# mean less the slice's latency where that is later, by a delay cell at the pin whose size is chosen
# by timing each size in turn, and a chain of them where one is not enough; the spine tree's roots
# are delayed by one buffer each round while the spine is early by a buffer's delay (step) or more.
# The cells sit at the pins they drive and change only short nets, so that the timer's view without
# their routes is close: a size change or a buffer on a long net drops that net's routed parasitics
# (a branch buffer one size down read 29 ps early on the trunk's arm). Returns the number of cells
# added or changed, whose nets the next global route lays.
proc balance_routed_clock {slice_latency slices tag {pin_tolerance 4.0} {step 18.0}} {
  set db [ord::get_db]
  set sizes {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4_ASAP7_75t_L
             BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
  set latency [dict get $slice_latency ss]
  set changed 0
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set spine [mean_clock_arrival core_clk ss]
    set pins [dict create]
    foreach inst $slices {
      dict set pins $inst [slice_pin_arrival $inst ss]
    }
    set latest [tcl::mathfunc::max {*}[dict values $pins]]
    set target [expr {max($latest, $spine - $latency)}]
    set spine_gap [expr {$target + $latency - $spine}]
    puts [format "clock balance %s round %d: spine registers %.1f ps, slice pins %s, target pin %.1f ps" $tag $round \
      $spine [join [lmap value [dict values $pins] {format %.1f $value}]] $target]
    set moved 0
    dict for {inst arrival} $pins {
      set gap [expr {$target - $arrival}]
      if {$gap < $pin_tolerance} continue
      set cell [slice_delay_cell $inst]
      set new 0
      if {$cell eq "" || [[$cell getMaster] getName] eq [lindex $sizes end]} {
        set cell [delay_slice_pin $inst [lindex $sizes 0] clock_route_delay_${tag}_[incr added]_[$inst getName]]
        set new 1
      }
      # the size nearest the target, from the fastest to the slowest
      set present [[$cell getMaster] getName]
      set best ""
      set best_error 1e9
      foreach size $sizes {
        $cell swapMaster [$db findMaster $size]
        set error [expr {abs([slice_pin_arrival $inst ss] - $target)}]
        if {$error < $best_error} {
          set best $size
          set best_error $error
        }
      }
      if {$new && $best_error >= $gap} {
        # even the fastest cell overshoots by more than the pin is early
        remove_slice_delay $inst $cell
        incr added -1
        continue
      }
      $cell swapMaster [$db findMaster $best]
      if {$new || $best ne $present} {
        incr moved
      }
    }
    if {$spine_gap >= $step} {
      foreach input [spine_root_inputs] {
        delay_clock_input $input BUFx4_ASAP7_75t_L clock_route_delay_${tag}_[incr added]_[[$input getInst] getName]
      }
      incr moved
    }
    if {!$moved} break
    incr changed $moved
    detailed_placement
  }
  puts "clock balance $tag: $added cells added, $changed changes"
  return $changed
}

# Balance the clock on the present global route (balance_routed_clock), route the nets that it
# changed by an incremental global route, so that every other route stays as it is, and read the
# constraints again, since the port budgets follow the mean clock arrival at the registers. A net
# changed by the balance, even inside the incremental route, leaves the parasitic estimator with
# nets marked invalid, which an estimate from the global route does not clear and the next repair
# refuses (EST-0104); an estimate from placement clears them, and the global route's estimate is
# taken again after it (tried on clean run 7's clock tree database: the repair starts with both and
# stops with the second alone).
proc balance_clock_on_routes {slice_latency slices tag constraints} {
  clock_arrivals $slice_latency $slices
  global_route -start_incremental
  set changed [balance_routed_clock $slice_latency $slices $tag]
  global_route -end_incremental
  read_constraints $constraints
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  clock_arrivals $slice_latency $slices
  report_corner_slack
  return $changed
}

# Split every leaf net of the tree (one that drives registers, macros and clock gates, but no tree
# buffer) that has a sink more than max_distance um from its driver into compact groups of at most
# max_span um of half perimeter:
# the driver moves to the middle of the group nearest it, and each other group gets a copy of the
# driver on the same input net, at its own middle, so that every sink stays at the same depth of the
# tree. On clean run 7's top, the tree builder left a BUFx12f 155 um from two of its three sinks (an
# SRAM clock pin and two registers on either side of the SRAM), and the sign-off read 110.6 ps of
# slew at TT on their clock pins (limit 60). In E14b the leaf clknet_7_127 stood 233.0 um from the
# five clock gate copies of u_intake.g_broadcast[2].u_key_gate that it alone drives, and on the
# global route, mostly on M2 and M3, their clock pins read 680 to 689 ps of slew at SS (limit 320)
# and the registers behind them 684 ps of clock: so clock gates count as sinks here.
proc split_far_leaves {max_distance max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver ""
    set sinks {}
    set stages 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        incr stages
      } else {
        lassign [$iterm getAvgXY] found sink_x sink_y
        lappend sinks [list $sink_x $sink_y $iterm]
      }
    }
    if {$driver eq "" || $stages || ![llength $sinks]} continue
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set farthest 0
    foreach sink $sinks {
      set farthest [expr {max($farthest, abs([lindex $sink 0] - $driver_x) + abs([lindex $sink 1] - $driver_y))}]
    }
    if {$farthest <= $max_distance * $dbu} continue
    set input [[$inst findITerm A] getNet]
    set groups {}
    foreach group [spatial_groups $sinks [llength $sinks] $max_span] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      lappend groups [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $group]
    }
    set groups [lsort -integer -index 0 $groups]
    puts [format "leaf %s: sink %.1f um from %s, %d groups" [$net getName] [expr {$farthest / double($dbu)}] \
      [$inst getName] [llength $groups]]
    lassign [lindex $groups 0] distance x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach entry [lrange $groups 1 end] {
      lassign $entry distance x y group
      set name clock_far_[incr added]
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $leaf
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
    }
    incr split
  }
  puts "far leaves split: $split, with $added more buffers"
  detailed_placement
}
