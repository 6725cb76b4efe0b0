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

# Delay the early leaves of the tree until every sink, register or macro, is within the tolerance of
# the latest. Buffers go in front of the leaf's driver, a tree buffer or a clock gate, so that only
# that leaf moves. The latest leaf, usually one behind a clock gate, sets the insertion delay.
proc balance_clock_sinks {port tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set step 14.0
  set added 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement

    # latest arrival of each leaf net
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
      set pure 1
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]
            && [[[$load getInst] getMaster] getType] eq "CORE"
            && [regexp {^(BUF|INV|HB|ICG)} [[[$load getInst] getMaster] getName]]} {
          set pure 0
        }
      }
      if {!$pure} continue
      set count [expr {int(($latest - $arrival - $tolerance / 2.0) / $step)}]
      if {$count < 1} continue
      set driver [net_driver $net]
      if {$driver eq ""} continue
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
          set input $iterm
        }
      }
      if {$input eq "" || [$input getNet] eq "NULL"} continue
      set feed [$input getNet]
      $input disconnect
      lassign [$driver getLocation] x y
      for {set index 0} {$index < $count} {incr index} {
        set name clock_balance_${round}_[incr added]
        set buffer [odb::dbInst_create $block $delay_master $name]
        set chain [odb::dbNet_create $block $name]
        $chain setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $chain
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set feed $chain
      }
      $input connect $feed
    }
    detailed_placement
  }
  puts "balance added $added buffers"
}

# Split every clock gate that drives more than max_sinks registers into copies, one for each group
# of nearby registers, so that the gated nets stay short. Without it a gate's registers sit at the
# end of a second tree as deep as the first, and arrive long after the free registers. Each copy
# takes the same enable and test enable and sits at the middle of its group.
proc clone_clock_gates {max_sinks} {
  set block [ord::get_db_block]
  set added 0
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
    if {[llength $sinks] <= $max_sinks} continue

    # Halve each group across its longer side until every group is small enough.
    set groups [list $sinks]
    set done {}
    while {[llength $groups]} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= $max_sinks} {
        lappend done $group
        continue
      }
      set xs [lmap sink $group {lindex $sink 0}]
      set ys [lmap sink $group {lindex $sink 1}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $axis $group]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }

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
        incr added
      }
      incr index
    }
  }
  puts "clock gates copied: $added"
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

# Move the registers and macros off every tree net that also drives clock gates or buffers, onto a
# buffer of their own, so that each can be delayed alone.
proc split_mixed_leaves {} {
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
        lappend sinks $iterm
      }
    }
    if {!$stages || ![llength $sinks]} continue
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set name clock_split_[incr added]
    set buffer [odb::dbInst_create $block $master $name]
    set leaf [odb::dbNet_create $block $name]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {round($x / [llength $sinks])}] [expr {round($y / [llength $sinks])}]
    $buffer setPlacementStatus PLACED
  }
  puts "leaves split from mixed tree nets: $added"
  detailed_placement
}
