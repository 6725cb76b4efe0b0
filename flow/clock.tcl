# Clock tree procedures

# Return the clock port that a tree net comes from, through buffers, inverters and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

# Return the driving instance of a net, or "" for a port.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The latest arrival at the registers' and macros' clock pins of each leaf net of a port's tree, as
# a dict from net to arrival in ps, with the timer's current parasitics.
proc clock_leaf_arrivals {port} {
  set sinks [concat [sta::all_registers -clock_pins] \
               [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input && (lib_pin_name == clk || lib_pin_name == rclk || lib_pin_name == wclk)"]]
  set leaves [dict create]
  foreach pin $sinks {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {[clock_source [$iterm getNet]] ne $port} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set net [$iterm getNet]
    if {![dict exists $leaves $net] || [dict get $leaves $net] < $arrival} {
      dict set leaves $net $arrival
    }
  }
  return $leaves
}

# Whether a tree net drives registers and macros alone, so that delaying it moves no other branch.
proc leaf_drives_sinks_only {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]
        && [[[$load getInst] getMaster] getType] eq "CORE"
        && [regexp {^(BUF|INV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# Put a chain of count buffers of the given master in front of the clock input of the net's driver,
# a tree buffer or a clock gate, placed at the driver for legalization to move. Each buffer is named
# prefix and the next value of the caller's counter, and its output net that name and the suffix.
proc delay_leaf {net count master prefix suffix counter} {
  upvar $counter added
  set block [ord::get_db_block]
  set driver [net_driver $net]
  if {$driver eq ""} return
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      set input $iterm
    }
  }
  if {$input eq "" || [$input getNet] eq "NULL"} return
  set feed [$input getNet]
  $input disconnect
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name $prefix[incr added]
    set buffer [odb::dbInst_create $block $master $name]
    set chain [odb::dbNet_create $block $name$suffix]
    $chain setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $chain
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set feed $chain
  }
  $input connect $feed
}

# Delay the early leaves of the tree until every sink, register or macro, is within the tolerance of
# the latest. Buffers go in front of the leaf's driver, a tree buffer or a clock gate, so that only
# that leaf moves. The latest leaf, usually one behind a clock gate, sets the insertion delay.
# coarse, {master step} or empty, puts as many of a slower delay cell as the delay needs in whole
# steps ahead of the BUFx2 chain, which then makes up the rest.
proc balance_clock_sinks {port tolerance {coarse {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  # A BUFx2 in a chain adds about 20 ps at SS, and the last, which drives the leaf's driver, about
  # 30: with a step of 14 ps the early leaves overshot, and the latest arrival rose each round (195 to
  # 299, then 231 to 325, then 299 to 360 ps, with 1,048 buffers). A step above the real delay
  # approaches the latest from below.
  set step 22.0
  set added 0
  for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement

    set leaves [clock_leaf_arrivals $port]
    set latest [tcl::mathfunc::max {*}[dict values $leaves]]
    set earliest [tcl::mathfunc::min {*}[dict values $leaves]]
    puts [format "balance round %d: %d leaves, arrival %.1f to %.1f ps" $round [dict size $leaves] $earliest $latest]
    set ranked [lsort -real -decreasing -stride 2 -index 1 $leaves]
    foreach {net arrival} [lrange $ranked 0 9] {
      set driver [net_driver $net]
      puts [format "  late leaf %-44s %7.1f ps, driver %s" [$net getName] $arrival [expr {$driver eq "" ? "port" : [[$driver getMaster] getName]}]]
    }
    if {$latest - $earliest <= $tolerance} break

    # Delay each early leaf by whole buffers, where the net drives sinks alone.
    dict for {net arrival} $leaves {
      if {![leaf_drives_sinks_only $net]} continue
      set need [expr {$latest - $arrival - $tolerance / 2.0}]
      if {[llength $coarse]} {
        lassign $coarse coarse_master coarse_step
        set big [expr {int($need / $coarse_step)}]
        if {$big >= 1} {
          delay_leaf $net $big [[ord::get_db] findMaster $coarse_master] clock_balance_${round}_ "" added
          set need [expr {$need - $big * $coarse_step}]
        }
      }
      set count [expr {int($need / $step)}]
      if {$count < 1} continue
      delay_leaf $net $count $delay_master clock_balance_${round}_ "" added
    }
    detailed_placement
  }
  puts "balance added $added buffers"
}

# Split a list of sinks, each {x y object}, into groups of at most max_count sinks that span at
# most max_span um of half perimeter (0 for no bound), by halving each group across its longer side.
proc spatial_groups {sinks max_count max_span} {
  set span_dbu [expr {$max_span * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups [list $sinks]
  set done {}
  while {[llength $groups]} {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] == 1 || ([llength $group] <= $max_count && ($span_dbu <= 0 || $width + $height <= $span_dbu))} {
      lappend done $group
      continue
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

# The logic cell that drives a clock gate's enable, through any buffers that repair put on the net,
# or "" where a port, a register or a cell with more than one output drives it.
proc enable_driver {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [regexp {^(ICG|SDF|DFF|DHL|DLL)} [$master getName]]} {
      return ""
    }
    set outputs 0
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      } elseif {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    if {$outputs != 1} {
      return ""
    }
    if {![string match BUF* [$master getName]]} {
      return $driver
    }
    set net $input_net
  }
  return ""
}

# Give a clock gate's copy its own copy of the enable's logic cell, beside it, so that the enable
# net does not run from one cell to every copy across the slice. With one shared cell, the enable of
# each copy was that cell's output buffered out to up to twenty copies: on the slice of experiment E2
# core_rst_n reached two copies 145 ps after the cell (six buffers), 17.1 ps late at SS. The cell's
# inputs, the reset's and the enable's trees, reach the copies instead, and the enable has the
# whole cycle from its register.
proc copy_enable_driver {driver copy name x y} {
  set block [ord::get_db_block]
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  set net [odb::dbNet_create $block $name]
  foreach iterm [$driver getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      [$clone findITerm $pin] connect $net
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm $pin] connect [$iterm getNet]
    }
  }
  [$copy findITerm ENA] disconnect
  [$copy findITerm ENA] connect $net
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
}

# Split every clock gate that drives more than max_sinks registers, or registers spread over more
# than max_span um of half perimeter, into copies, one for each group of nearby registers, so that
# the gated nets stay short. Without it a gate's registers sit at the end of a second tree as deep as
# the first, and arrive long after the free registers. Each copy takes the same enable and test
# enable and sits at the middle of its group.
proc clone_clock_gates {max_sinks {max_span 0}} {
  set block [ord::get_db_block]
  set added 0
  set enables 0
  foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set sinks {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      }
    }
    if {![llength $sinks]} continue

    set done [spatial_groups $sinks $max_sinks $max_span]
    set driver [enable_driver $gate]

    # Keep the first group on the gate, and give each other group a copy.
    set index 0
    foreach group $done {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      if {$index == 0} {
        $gate setLocation $x $y
      } else {
        set name [$gate getName]_copy$index
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {ENA SE CLK} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $group {
          set iterm [lindex $sink 2]
          $iterm disconnect
          $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        if {$driver ne ""} {
          copy_enable_driver $driver $copy ${name}_enable $x $y
          incr enables
        }
        incr added
      }
      incr index
    }
  }
  puts "clock gates copied: $added, with their own enable cell: $enables"
  detailed_placement
}

# Give every clock gate a stronger master of the same pins, since each now drives its group of
# registers with no tree below it.
proc upsize_clock_gates {name} {
  set master [[ord::get_db] findMaster $name]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $name} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "clock gates resized to $name: $count"
}

# Move the registers and macros off every tree net that also drives clock gates or buffers, onto
# buffers of their own, one for each compact group of them (at most max_span um of half perimeter),
# so that each can be delayed alone. One buffer at the middle of all such sinks of a net left SRAM
# clock pins up to 100 um from it, at up to 139 ps of slew at SS.
proc split_mixed_leaves {{max_span 0}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set sinks {}
    set stages 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $name]} {
        incr stages
      } else {
        lassign [$iterm getAvgXY] found sink_x sink_y
        lappend sinks [list $sink_x $sink_y $iterm]
      }
    }
    if {!$stages || ![llength $sinks]} continue
    foreach group [spatial_groups $sinks [llength $sinks] $max_span] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set name clock_split_[incr added]
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block $name]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $leaf
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
  }
  puts "leaves split from mixed tree nets: $added"
  detailed_placement
}

# Print the largest slew at the registers' and macros' clock pins over the loaded corners, and how
# many pins exceed the given slew in ps. The sign-off's limit is 60 ps at TT, which the flow does not
# load; the slow corner's figure, the largest, bounds it from above.
proc report_clock_pin_slew {limit} {
  set pins [concat [sta::all_registers -clock_pins] \
              [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input && (lib_pin_name == clk || lib_pin_name == rclk || lib_pin_name == wclk)"]]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "clock pin slew up to %.1f ps at %s; %d of %d pins above %.0f ps" $worst $worst_pin $over \
    [llength $pins] $limit]
}
