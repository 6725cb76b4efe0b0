# Scan chain stitching

source flow/setup.tcl

# Each clock's flops fill its own chains, numbered as at the block's ports.
switch $level {
  pcl_slice {
    set start_db $build_dir/global_place.odb
    set stitched_db $build_dir/stitch.odb
    set clock_chains {core_clk {0 1 2 3 4 5 6 7}}
  }
  sortie_pcl {
    set start_db $build_dir/3_global_place.odb
    set stitched_db $build_dir/3_stitch.odb
    set clock_chains {core_clk {32 33 34} fabric_clk {35}}
  }
  default {
    error "no chains for level $level"
  }
}
read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net back through buffers, inverters and clock gates to its port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inputs [signal_inputs $driver]
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      error "clock net [$net getName] comes from [$driver getName], which is no buffer or clock gate"
    }
  }
}

# Return the signal inputs of an instance.
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Return the driving output of a net, or an empty string.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# collect the scan flops by clock, with their centers in microns
set flops_by_clock [dict create]
set first_stages {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $clock_chains $clock]} {
    error "[$inst getName] runs on $clock, which has no chain"
  }
  set box [$inst getBBox]
  dict lappend flops_by_clock $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  # pcl_sync names its first stage stage1
  if {[string match {*.stage1$*} [$inst getName]]} {
    lappend first_stages $inst
  }
  incr flop_count
}
puts "$flop_count scan flops, [llength $first_stages] synchronizer first stages"

# Return the Manhattan length of a path through the flops, in microns.
proc path_length {flops} {
  set length 0.0
  set previous ""
  foreach flop $flops {
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $flop 1] - [lindex $previous 1]) + abs([lindex $flop 2] - [lindex $previous 2])}]
    }
    set previous $flop
  }
  return $length
}

# Order flops along horizontal lanes, east to west and west to east by turns from the south lane,
# so that each lane joins the next at the same end.
proc serpentine {flops lane_height} {
  set lanes [dict create]
  foreach flop $flops {
    dict lappend lanes [expr {int([lindex $flop 2] / $lane_height)}] $flop
  }
  set order {}
  set westward 1
  foreach lane [lsort -integer [dict keys $lanes]] {
    set members [lsort -real -index 1 [dict get $lanes $lane]]
    if {$westward} {
      set members [lreverse $members]
    }
    lappend order {*}$members
    set westward [expr {!$westward}]
  }
  return $order
}

# Return the center of a port's pin, in microns.
proc pin_center {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Each clock's flops, less one end flop a chain, are ordered in a serpentine, which is cut into
# chains that differ in length by one flop at most. The lane height that gives the shortest
# serpentine is taken, from 5 to 40 rows. The end flops are the flops nearest the chains' pins that
# are no synchronizer's first stage, so that the long wire back from a chain's far end runs between
# two flops, with a whole cycle for it, and not in the scan output's path, which has only what the
# output budget leaves.
set chains [dict create]
set pin_centers [dict create]
dict for {clock indices} $clock_chains {
  set pin_x 0.0
  set pin_y 0.0
  foreach index $indices {
    foreach name [list "scan_in\[$index\]" "scan_out\[$index\]"] {
      lassign [pin_center $name] x y
      set pin_x [expr {$pin_x + $x / (2 * [llength $indices])}]
      set pin_y [expr {$pin_y + $y / (2 * [llength $indices])}]
    }
  }
  dict set pin_centers $clock [list {} $pin_x $pin_y]

  # pick the end flops
  set by_distance {}
  foreach flop [dict get $flops_by_clock $clock] {
    set distance [expr {abs([lindex $flop 1] - $pin_x) + abs([lindex $flop 2] - $pin_y)}]
    lappend by_distance [list $distance $flop]
  }
  set ends {}
  set others {}
  foreach entry [lsort -real -index 0 $by_distance] {
    set flop [lindex $entry 1]
    if {[llength $ends] < [llength $indices] && [lindex $flop 0] ni $first_stages} {
      lappend ends $flop
    } else {
      lappend others $flop
    }
  }
  if {[llength $ends] < [llength $indices]} {
    error "$clock has fewer flops than chains"
  }

  # order the rest
  set best ""
  foreach rows {5 10 20 40} {
    set order [serpentine $others [expr {$rows * 0.27}]]
    set length [path_length $order]
    if {$best eq "" || $length < $best} {
      set best $length
      set best_rows $rows
      set best_order $order
    }
  }
  puts [format "%s: %d flops on %d chains from pins at (%.1f, %.1f), lanes of %d rows" $clock \
    [expr {[llength $others] + [llength $ends]}] [llength $indices] $pin_x $pin_y $best_rows]

  # cut the serpentine, and give each piece the nearest end flop left
  set count [llength $indices]
  set start 0
  set position 0
  foreach index $indices {
    set size [expr {[llength $others] / $count + ($position < [llength $others] % $count)}]
    set piece [lrange $best_order $start [expr {$start + $size - 1}]]
    set nearest ""
    foreach end $ends {
      set length [path_length [list [lindex $piece end] $end]]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
        set chosen $end
      }
    }
    set ends [lsearch -all -inline -not -exact $ends $chosen]
    dict set chains $index [concat $piece [list $chosen]]
    incr start $size
    incr position
  }
}

# Buffer a scan input, as the global placement stage buffered every other port, and return the
# buffer's output net. The buffer stands inside the core beside the pin until legalization.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
proc buffer_input {bterm index} {
  global block buffer_master core
  set port_net [$bterm getNet]
  if {[llength [$port_net getITerms]]} {
    error "[$bterm getName] already has loads"
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_input$index]
  set net [odb::dbNet_create $block scan_chain${index}_in]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$pin yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Find the tie cell behind a scan output's buffers, and return the buffer input that it drives.
proc tied_output {bterm} {
  set net [$bterm getNet]
  set load ""
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "[$bterm getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      if {$load eq ""} {
        error "[$bterm getName] comes straight from a tie cell"
      }
      return $load
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1} {
      error "[$bterm getName] is driven by [$inst getName], which is no buffer"
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
}

# Rewire each chain: the scan input feeds the first flop, each flop's QN the next flop's SI, and
# the last flop's QN takes the place of the tie cell behind the scan output.
set chain_inputs [dict create]
set old_nets {}
dict for {index chain} $chains {
  set net [buffer_input [$block findBTerm "scan_in\[$index\]"] $index]
  dict set chain_inputs $index $net
  foreach flop $chain {
    set inst [lindex $flop 0]
    set scan_input [$inst findITerm SI]
    lappend old_nets [[$scan_input getNet] getName]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $net
    }
  }
  set load [tied_output [$block findBTerm "scan_out\[$index\]"]]
  set tie_net [$load getNet]
  $load disconnect
  $load connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    set tie [[net_driver $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# Timing-driven global placement buffers some flop outputs, and a buffer that fed only its own
# flop's scan input now drives nothing. Remove such buffers, and any that fed only them.
set removed 0
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set buffer [$driver getInst]
  set input_net [[lindex [signal_inputs $buffer] 0] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  lappend old_nets [$input_net getName]
  incr removed
}
puts "removed $removed buffers left without a load"

# Trace every chain from its scan input through the SI pins to its scan output, and check that
# each flop lies on exactly one chain.
set visited [dict create]
set report [open $build_dir/chains.txt w]
dict for {index chain} $chains {
  set net [dict get $chain_inputs $index]
  set length 0
  set names {}
  while {1} {
    set scan_inputs {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $iterm
      }
    }
    if {[llength $scan_inputs] == 0} break
    if {[llength $scan_inputs] > 1} {
      error "chain $index forks at net [$net getName]"
    }
    set inst [[lindex $scan_inputs 0] getInst]
    if {[dict exists $visited [$inst getName]]} {
      error "[$inst getName] is on chains [dict get $visited [$inst getName]] and $index"
    }
    dict set visited [$inst getName] $index
    lappend names [$inst getName]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set output [[$block findBTerm "scan_out\[$index\]"] getNet]
  set reached 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set buffer [$iterm getInst]
      if {[[[$buffer findITerm Y] getNet] getName] eq [$output getName]} {
        set reached 1
      }
    }
  }
  if {!$reached || $length != [llength $chain]} {
    error "chain $index: traced $length of [llength $chain] flops, scan output reached $reached"
  }
  if {[lindex $names end] in [lmap inst $first_stages {$inst getName}]} {
    error "chain $index ends on the synchronizer stage [lindex $names end]"
  }
  puts $report "chain $index [llength $names]"
  foreach name $names {
    puts $report "  $name"
  }
}
close $report
if {[dict size $visited] != $flop_count} {
  error "[expr {$flop_count - [dict size $visited]}] scan flops are on no chain"
}

# report the chains, with the wire from and to the pins
dict for {clock indices} $clock_chains {
  set pins [dict get $pin_centers $clock]
  foreach index $indices {
    set chain [dict get $chains $index]
    set first [lindex $chain 0]
    set last [lindex $chain end]
    puts [format "chain %2d %-10s %5d flops, %6.0f um, first at (%.1f, %.1f), last at (%.1f, %.1f)" \
      $index $clock [llength $chain] [path_length [concat [list $pins] $chain [list $pins]]] \
      [lindex $first 1] [lindex $first 2] [lindex $last 1] [lindex $last 2]]
  }
}
puts "[dict size $visited] flops on [dict size $chains] chains"
connect_supplies

write_db $stitched_db
