# Floorplan and scan check

# Holds a placed slice and the flow's settings to the floorplan and scan targets, and prints the
# utilization as the project measures it: standard cells, taps and macros over the core area.

source flow/setup.tcl
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place.odb"}]
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build_dir/power.odb"}]
set failures 0

proc pass {message} {
  puts "pass: $message"
}

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Return the utilization of a block, in percent.
proc utilization {block} {
  set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu2}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([$core dx] * [$core dy] / $dbu2)}]
}

# starting utilization, from the floorplan with its taps
puts "reading $start_db"
set start_database [odb::dbDatabase_create]
odb::read_db $start_database $start_db
set start [utilization [[$start_database getChip] getBlock]]
odb::dbDatabase_destroy $start_database
if {abs($start - 50.0) <= 1.0} {
  pass [format "starting utilization %.1f%%, target 50%%" $start]
} else {
  fail [format "starting utilization %.1f%%, target 50%%" $start]
}

# placed design
puts "reading $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed [utilization $block]
puts [format "placed utilization %.1f%%" $placed]
if {$placed > 60.0} {
  fail [format "placed utilization %.1f%% leaves too little room for the clock tree and hold repair" $placed]
}

# Macros stand R0 or MY in pin-to-pin pairs around channels of about 15 um, which widen to 31 um
# beside the narrower word macros.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] eq "CORE"} {
    lappend cells $inst
  }
}
puts "checking [llength $macros] macros"
set bad_orientation 0
set bad_channel 0
foreach inst $macros {
  set orientation [$inst getOrient]
  if {$orientation ni {R0 MY}} {
    fail "[$inst getName] is placed $orientation"
    incr bad_orientation
    continue
  }
  # Find the macro across the channel from the pin edge, and measure the channel.
  set box [$inst getBBox]
  set pin_edge [expr {$orientation eq "R0" ? [$box xMin] : [$box xMax]}]
  set facing ""
  foreach other $macros {
    set other_box [$other getBBox]
    set other_edge [expr {[$other getOrient] eq "R0" ? [$other_box xMin] : [$other_box xMax]}]
    if {[$other getOrient] eq $orientation} continue
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    set width [expr {abs($other_edge - $pin_edge) / double($dbu)}]
    if {($orientation eq "MY" && $other_edge > $pin_edge) || ($orientation eq "R0" && $other_edge < $pin_edge)} {
      if {$facing eq "" || $width < $facing} {
        set facing $width
      }
    }
  }
  set to_strip [expr {([$core xMax] - $pin_edge) / double($dbu)}]
  if {$facing eq "" && $orientation eq "MY" && $to_strip >= 12.0} {
    puts "  [$inst getName] faces the logic strip"
  } elseif {$facing eq "" || $facing < 12.0 || $facing > 32.0} {
    fail "[$inst getName] has no partner across a 12 to 32 um channel"
    incr bad_channel
  }
}
if {!$bad_orientation && !$bad_channel} {
  pass "every macro is R0 or MY and faces its partner across an escape channel"
}

# keep-out: no cell within 2 um of a macro
set keepout [expr {round(2.0 * $dbu)}]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {[$box xMax] > [$macro_box xMin] - $keepout && [$box xMin] < [$macro_box xMax] + $keepout
        && [$box yMax] > [$macro_box yMin] - $keepout && [$box yMin] < [$macro_box yMax] + $keepout} {
      if {$intruders < 5} {
        puts "  [$inst getName] lies within 2 um of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside the macro keep-out"
} else {
  pass "no cell inside the 2 um macro keep-out"
}

# padding: one free site each side of clock gates and cells with five or more signal pins
set site [expr {round(0.054 * $dbu)}]
set rows [dict create]
foreach inst $cells {
  dict lappend rows [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
}
set padded_masters [dict create]
set crowded 0
set padded_count 0
dict for {row members} $rows {
  set members [lsort -integer -index 0 $members]
  set previous ""
  foreach member $members {
    lassign $member left right inst
    set master [$inst getMaster]
    if {![dict exists $padded_masters [$master getName]]} {
      set pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr pins
        }
      }
      dict set padded_masters [$master getName] [expr {$pins >= 5 || [string match ICG* [$master getName]]}]
    }
    set padded [dict get $padded_masters [$master getName]]
    incr padded_count $padded
    if {$previous ne ""} {
      lassign $previous previous_right previous_padded previous_inst
      if {($padded || $previous_padded) && $left - $previous_right < $site} {
        if {$crowded < 5} {
          puts "  [$previous_inst getName] and [$inst getName] are closer than one site"
        }
        incr crowded
      }
    }
    set previous [list $right $padded $inst]
  }
}
if {$crowded} {
  fail "$crowded padded cells without a free site beside them"
} else {
  pass "$padded_count padded cells keep one free site each side"
}

# pins: every signal pin on the east edge on M4, the clock at the middle of that edge
set off_edge 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M4" || [$box xMax] != [$die xMax]} {
        fail "pin [$bterm getName] is not on the east edge on M4"
        incr off_edge
      }
    }
  }
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_offset [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $dbu}]
if {$clock_offset > 0.1} {
  fail [format "core_clk lies %.3f um from the middle of the east edge" $clock_offset]
} elseif {!$off_edge} {
  pass "$signal_pins signal pins on the east edge on M4, core_clk at its middle"
}

# scan: every flop a scan flop with its enable on scan_en, straight or through the buffers that
# placement repair puts in
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_nets [dict create [$scan_enable getName] 1]
set frontier [list $scan_enable]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $enable_nets [$output getName]]} {
      dict set enable_nets [$output getName] 1
      lappend frontier $output
    }
  }
}
set plain 0
set loose 0
set scan 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    incr plain
  } elseif {[string match SDFH* $name]} {
    incr scan
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || ![dict exists $enable_nets [$net getName]]} {
      incr loose
    }
  }
}
if {$plain || $loose || !$scan} {
  fail "$plain flops or latches without scan, $loose scan flops off scan_en"
} else {
  pass "$scan scan flops, all on scan_en"
}

# routing layers: flow settings and every supply and pin shape at M5 or below
set top_number [[[[ord::get_db] getTech] findLayer M5] getRoutingLevel]
set high 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } elseif {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_number} {
        incr high
      }
    }
  }
}
if {$high || $signal_layers ne "M2-M5" || $clock_layers ne "M4-M5" || $supply_pin_layer ne "M5"} {
  fail "layers: $high supply or pin shapes above M5, signal $signal_layers, clock $clock_layers, supply pins $supply_pin_layer"
} else {
  pass "signal routing M2-M5, clock M4-M5, grid and supply pins no higher than M5"
}

if {$failures} {
  puts "floorplan check FAILED with $failures failures"
  exit 1
}
puts "floorplan check passed"
