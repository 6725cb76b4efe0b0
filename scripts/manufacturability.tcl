# Manufacturability counts

source flow/setup.tcl
set database [expr {[info exists ::env(DB)] ? $::env(DB) : "$build_dir/final.odb"}]
if {![file exists $database]} {
  puts "FAIL: no database $database"
  exit 1
}
puts "reading $database"
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Let a shape off the clock layers pass as pin access when it is a via, or a wire of at most
# stub_length, within stub_reach of a pin of its own net. Both are about two cell rows, which covers
# the stack from a trunk down to an M1 pin and nothing that runs past the next row.
set stub_length [expr {round(0.5 * $dbu)}]
set stub_reach [expr {round(0.5 * $dbu)}]

# Return the via of a wire shape or a special wire box, from the technology or the block.
proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via ne "NULL"} {
    return $via
  }
  if {[catch {$shape getBlockVia} via]} {
    set via [$shape getVia]
  }
  if {$via eq "NULL"} {
    error "a via shape at [$shape getViaXY] has no via definition"
  }
  return $via
}

# Return {bottom top} routing levels of a via shape.
proc via_levels {shape} {
  set via [via_of $shape]
  return [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
}

# Return the metal boxes {level xmin ymin xmax ymax} of a via shape, placed at its origin.
proc via_boxes {shape} {
  set via [via_of $shape]
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level == 0} continue
    lappend boxes [list $level [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                     [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

# Return every shape of a net's wire as {kind level xmin ymin xmax ymax}, kind wire or via, with the
# via's bottom level.
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_shapes {net} {
  global paths path path_shape
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      # Take the via's levels and boxes now, since the path iterator reuses the shape object.
      if {[$shape isVia]} {
        lappend shapes [list via [via_levels $shape] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] \
                          [via_boxes $shape]]
      } else {
        lappend shapes [list wire [[$shape getTechLayer] getRoutingLevel] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] {}]
      }
    }
  }
  return $shapes
}

# classify masters once
set master_kind [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set inputs 0
    set outputs 0
    set clocks 0
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      set type [$mterm getSigType]
      if {$type in {POWER GROUND}} continue
      incr signal_pins
      if {$type eq "CLOCK"} {
        incr clocks
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    set name [$master getName]
    if {[$master isBlock]} {
      set kind block
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} $name]} {
      set kind filler
    } elseif {[string match ICG* $name]} {
      set kind gate
    } elseif {$inputs == 1 && $outputs == 1 && $clocks == 0} {
      set kind repeater
    } else {
      set kind cell
    }
    dict set master_kind $name [list $kind [expr {$kind eq "gate" || ($kind eq "cell" && $signal_pins >= 5)}]]
  }
}

# Walk the clock network forward from a port through repeaters and clock gates. Every other pin
# that it reaches is a sink. Return {nets sinks last}: each net of the network, the sink pins, and
# the nets that drive a sink.
proc clock_network {bterm} {
  global master_kind
  set nets {}
  set sinks {}
  set last {}
  set seen [dict create]
  set frontier [list [$bterm getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set inst [$iterm getInst]
      set kind [lindex [dict get $master_kind [[$inst getMaster] getName]] 0]
      set pin [[$iterm getMTerm] getName]
      if {$kind eq "repeater"} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } elseif {$kind eq "gate" && $pin eq "CLK"} {
        lappend frontier [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks $iterm
        if {[lindex $last end] ne $net} {
          lappend last $net
        }
      }
    }
  }
  return [list $nets $sinks $last]
}

# Replace the routing of a net with one straight wire.
proc add_wire {net layer x0 y0 x1 y1} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $layer ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y1
  $encoder end
}

# Plant one fault of each kind, when asked, to see the counts fail: a clock trunk net rerouted as
# 5 um of M2, a neighbour moved against a padded cell, and at the top a signal net rerouted onto a
# reserved M7 track and a supply strap on another. The database on disk is untouched.
proc plant_faults {trunk_net} {
  global block tech dbu level master_kind
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + 10 * $dbu}]
  set y [expr {[$core yMin] + 10 * $dbu}]
  add_wire $trunk_net [$tech findLayer M2] $x $y [expr {$x + 5 * $dbu}] $y
  puts "fault: clock net [$trunk_net getName] rerouted as 5 um of M2"

  set cells {}
  foreach inst [$block getInsts] {
    if {[lindex [dict get $master_kind [[$inst getMaster] getName]] 0] ni {block filler} && [$inst isPlaced]} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    if {![lindex [dict get $master_kind [[$inst getMaster] getName]] 1]} continue
    set box [$inst getBBox]
    set neighbour ""
    foreach other $cells {
      set other_box [$other getBBox]
      if {[$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax] && [$other getPlacementStatus] eq "PLACED"
          && ($neighbour eq "" || [$other_box xMin] < [[$neighbour getBBox] xMin])} {
        set neighbour $other
      }
    }
    if {$neighbour eq ""} continue
    $neighbour setLocation [$box xMax] [[$neighbour getBBox] yMin]
    puts "fault: [$neighbour getName] moved against [$inst getName]"
    break
  }

  if {$level eq "sortie_pcl"} {
    set track_x [expr {round((0.016 + 0.064 * 400) * $dbu)}]
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] >= 2} {
        add_wire $net [$tech findLayer M7] $track_x $y $track_x [expr {$y + 5 * $dbu}]
        puts "fault: net [$net getName] rerouted as 5 um of M7 on a reserved track"
        break
      }
    }
    set supply [odb::dbSWire_create [$block findNet VDD] ROUTED]
    set half [expr {round(0.016 * $dbu)}]
    odb::dbSBox_create $supply [$tech findLayer M7] [expr {$track_x + 8 * round(0.064 * $dbu) - $half}] $y \
      [expr {$track_x + 8 * round(0.064 * $dbu) + $half}] [expr {$y + 5 * $dbu}] STRIPE
    puts "fault: 5 um of VDD strap on a reserved M7 track"
  }
}

# clock ports, found as the inputs whose network reaches a clock pin
puts "walking the clock networks from [llength [$block getBTerms]] ports"
set clock_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
  lassign [clock_network $bterm] nets sinks last
  foreach sink $sinks {
    if {[[$sink getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_ports [list $bterm $nets $sinks $last]
      break
    }
  }
}
if {![llength $clock_ports]} {
  puts "FAIL: no input port reaches a clock pin"
  exit 1
}

if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  set trunk ""
  foreach entry $clock_ports {
    lassign $entry bterm nets sinks last
    foreach net $nets {
      if {$net ni $last} {
        set trunk $net
        break
      }
    }
    if {$trunk ne ""} break
  }
  if {$trunk eq ""} {
    set trunk [lindex $clock_ports 0 1 0]
  }
  plant_faults $trunk
}

# clock wire off its layers
lassign [split $clock_layers -] low_name high_name
set low [[$tech findLayer $low_name] getRoutingLevel]
set high [[$tech findLayer $high_name] getRoutingLevel]
puts "clock layers $clock_layers, pin access up to [microns $stub_length] um within [microns $stub_reach] um of a pin"
set off_count 0
set off_length 0
set unrouted {}
foreach entry $clock_ports {
  lassign $entry bterm nets sinks last
  set trunk_nets 0
  set mixed 0
  foreach net $nets {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend unrouted [$net getName]
    }
    if {$net in $last} {
      foreach iterm [$net getITerms] {
        set kind [lindex [dict get $master_kind [[[$iterm getInst] getMaster] getName]] 0]
        if {[$iterm getIoType] eq "INPUT" && ($kind eq "repeater" || ($kind eq "gate" && [[$iterm getMTerm] getName] eq "CLK"))} {
          incr mixed
          break
        }
      }
      continue
    }
    incr trunk_nets
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach pin_bterm [$net getBTerms] {
      foreach bpin [$pin_bterm getBPins] {
        set box [$bpin getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach shape [wire_shapes $net] {
      lassign $shape kind levels x0 y0 x1 y1 boxes
      if {$kind eq "via"} {
        lassign $levels bottom top
        if {$bottom >= $low && $top <= $high} continue
        set length 0
      } else {
        set bottom $levels
        if {$bottom >= $low && $bottom <= $high} continue
        set length [expr {max($x1 - $x0, $y1 - $y0) - min($x1 - $x0, $y1 - $y0)}]
      }
      set access 0
      if {$length <= $stub_length} {
        foreach pin $pins {
          lassign $pin px0 py0 px1 py1
          if {$x0 - $stub_reach <= $px1 && $px0 <= $x1 + $stub_reach && $y0 - $stub_reach <= $py1 && $py0 <= $y1 + $stub_reach} {
            set access 1
            break
          }
        }
      }
      if {$access} continue
      if {$off_count < 10} {
        puts [format "  %s: %s on level %d at (%.3f, %.3f), %.3f um" [$net getName] $kind $bottom \
          [microns $x0] [microns $y0] [microns $length]]
      }
      incr off_count
      incr off_length $length
    }
  }
  puts [format "%s: %d nets, %d trunk nets, %d last nets (%d of them also drive a buffer or gate), %d sinks" \
    [$bterm getName] [llength $nets] $trunk_nets [llength $last] $mixed [llength $sinks]]
}
if {[llength $unrouted]} {
  puts "FAIL: [llength $unrouted] clock nets have no routed wire, first [lindex $unrouted 0]"
  incr failures
}
if {$off_count} {
  puts [format "FAIL: %d clock wire shapes off %s, %.3f um" $off_count $clock_layers [microns $off_length]]
  incr failures
} else {
  puts "pass: 0 clock wire shapes off $clock_layers"
}

# signal and supply shapes on the reserved M7 tracks
if {$level eq "sortie_pcl"} {
  set m7 [$tech findLayer M7]
  set m7_level [$m7 getRoutingLevel]
  set die [$block getDieArea]
  set band [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set pitch [expr {round(0.064 * $dbu)}]
  set origin [expr {round(0.016 * $dbu)}]
  puts "reserved M7 tracks at x = 0.016 + 0.256 k um, each widened to [format %.3f [microns [expr {2 * $band}]]] um"

  # Return whether a box overlaps a widened reserved track: whether the first such track whose band
  # ends right of the box's left edge starts left of its right edge.
  proc on_reserved {x0 x1} {
    global band pitch origin
    set first [expr {int(floor(($x0 - $band - $origin) / double(4 * $pitch))) + 1}]
    set track [expr {$origin + 4 * $pitch * $first}]
    return [expr {$track - $band < $x1}]
  }

  puts "reading the M7 shapes of [llength [$block getNets]] nets"
  set signal_hits 0
  set signal_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach shape [wire_shapes $net] {
      lassign $shape kind level_number x0 y0 x1 y1 via_shapes
      if {$kind eq "via"} {
        foreach box $via_shapes {
          if {[lindex $box 0] == $m7_level} {
            lappend boxes [lrange $box 1 end]
          }
        }
      } elseif {$level_number == $m7_level} {
        lappend boxes [list $x0 $y0 $x1 $y1]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    incr signal_shapes [llength $boxes]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[on_reserved $x0 $x1]} {
        if {$signal_hits < 10} {
          puts [format "  %s: M7 shape at (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] \
            [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
        incr signal_hits
      }
    }
  }

  set supply_hits 0
  set supply_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set boxes {}
        if {[$sbox isVia]} {
          foreach box [via_boxes $sbox] {
            if {[lindex $box 0] == $m7_level} {
              lappend boxes [lrange $box 1 end]
            }
          }
        } elseif {[$sbox getTechLayer] eq $m7} {
          lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        incr supply_shapes [llength $boxes]
        foreach box $boxes {
          lassign $box x0 y0 x1 y1
          if {[on_reserved $x0 $x1]} {
            if {$supply_hits < 10} {
              puts [format "  %s: M7 supply shape at (%.3f, %.3f)" [$net getName] [microns $x0] [microns $y0]]
            }
            incr supply_hits
          }
        }
      }
    }
  }
  # measure the obstructions that the grid step leaves on the reserved tracks, as a test of the band
  set covered 0
  set obstructions 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    incr obstructions
    incr covered [on_reserved [$box xMin] [$box xMax]]
  }
  puts "$covered of $obstructions M7 obstructions lie on reserved tracks"
  puts "$signal_shapes M7 shapes of signal and clock nets, $supply_shapes M7 supply shapes"

  if {$signal_hits} {
    puts "FAIL: $signal_hits signal or clock shapes on reserved M7 tracks"
    incr failures
  } else {
    puts "pass: 0 signal or clock shapes on reserved M7 tracks"
  }
  if {$supply_hits} {
    puts "FAIL: $supply_hits supply shapes on reserved M7 tracks"
    incr failures
  } else {
    puts "pass: 0 supply shapes on reserved M7 tracks"
  }
} else {
  puts "reserved M7 tracks: the slice has no M7"
}

# padding: one free site each side of clock gates and cells with five or more signal pins
puts "checking the neighbours of [llength [$block getInsts]] instances"
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
set unplaced 0
foreach inst [$block getInsts] {
  lassign [dict get $master_kind [[$inst getMaster] getName]] kind padded
  if {$kind in {block filler}} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $padded $inst]
}
if {$unplaced} {
  puts "FAIL: $unplaced standard cells are not placed"
  incr failures
}
set padded_count 0
set crowded 0
dict for {row members} $rows {
  set previous ""
  foreach member [lsort -integer -index 0 $members] {
    lassign $member left right padded inst
    incr padded_count $padded
    if {$previous ne ""} {
      lassign $previous previous_right previous_padded previous_inst
      if {($padded || $previous_padded) && $left - $previous_right < $site} {
        if {$crowded < 10} {
          puts [format "  %s and %s are %.3f um apart" [$previous_inst getName] [$inst getName] \
            [microns [expr {$left - $previous_right}]]]
        }
        incr crowded
      }
    }
    set previous [list $right $padded $inst]
  }
}
if {$crowded} {
  puts [format "FAIL: %d neighbours within one site (%.3f um) of %d padded cells" $crowded [microns $site] $padded_count]
  incr failures
} else {
  puts [format "pass: %d padded cells keep one free site (%.3f um) each side" $padded_count [microns $site]]
}

if {$failures} {
  puts "manufacturability FAIL: $failures of the checks failed on $database"
  exit 1
}
puts "manufacturability PASS on $database"
