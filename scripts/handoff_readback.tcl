# Read-back of the hand-off views

set design sortie_pcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set top_dir [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/$design"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/slice_views"}]
set work_dir [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "build/handoff_check"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 1}]
set fault [expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set constraints constraints/$design.func.sdc
set corners {ss ff}
set failures 0

proc stop {message} {
  puts "FAIL: $message"
  puts "hand-off read-back FAIL"
  exit 1
}

proc judge {passed line} {
  global failures
  if {$passed} {
    puts "pass: $line"
  } else {
    puts "FAIL: $line"
    incr failures
  }
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file text} {
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

# Return what a list of boxes leaves uncovered of a rectangle, as rectangles {x0 y0 x1 y1}, one for
# each gap in each slab between the boxes' edges.
proc uncovered {region boxes} {
  lassign $region region_x0 region_y0 region_x1 region_y1
  set edges [list $region_x0 $region_x1]
  set inside {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $region_x0 || $x0 >= $region_x1 || $y1 <= $region_y0 || $y0 >= $region_y1} continue
    set x0 [expr {max($x0, $region_x0)}]
    set x1 [expr {min($x1, $region_x1)}]
    lappend inside [list $x0 $y0 $x1 $y1]
    lappend edges $x0 $x1
  }
  set inside [lsort -integer -index 0 $inside]
  set edges [lsort -integer -unique $edges]
  set gaps {}
  set active {}
  set next 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    while {$next < [llength $inside] && [lindex $inside $next 0] <= $left} {
      lappend active [lindex $inside $next]
      incr next
    }
    set still {}
    set spans {}
    foreach box $active {
      if {[lindex $box 2] > $left} {
        lappend still $box
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set active $still
    set y $region_y0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $y} {
        lappend gaps [list $left $y $right [expr {min($y0, $region_y1)}]]
      }
      set y [expr {max($y, $y1)}]
      if {$y >= $region_y1} break
    }
    if {$y < $region_y1} {
      lappend gaps [list $left $y $right $region_y1]
    }
  }
  return $gaps
}

# Return the area of a list of rectangles in um2.
proc area {rects} {
  global dbu
  set sum 0.0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    set sum [expr {$sum + double($x1 - $x0) * ($y1 - $y0)}]
  }
  return [expr {$sum / $dbu / $dbu}]
}

# Run one step of scripts/handoff_timing.tcl in OpenSTA and return its lines. Warnings are counted
# and shown once each, and any other line that the caller does not expect stops the read-back.
proc run_step {step corner expected environment} {
  global threads
  set command [list timeout 3600 env STEP=$step CORNER=$corner {*}$environment \
                 sta -no_init -no_splash -threads $threads -exit scripts/handoff_timing.tcl]
  set failed [catch {exec {*}$command 2>@1} output]
  set lines {}
  set warnings {}
  foreach line [split $output \n] {
    if {$line eq ""} continue
    if {[regexp {^FAIL: } $line]} {
      stop "$step at $corner: [string range $line 6 end]"
    }
    if {[regexp {^Warning\s*(\d*)} $line -> number]} {
      if {![dict exists $warnings $number]} {
        dict set warnings $number [list 0 $line]
      }
      dict set warnings $number [list [expr {[lindex [dict get $warnings $number] 0] + 1}] [lindex [dict get $warnings $number] 1]]
      continue
    }
    if {![regexp "^($expected) " $line]} {
      stop "$step at $corner printed a line that is not understood: $line"
    }
    lappend lines $line
  }
  if {$failed} {
    stop "$step at $corner stopped: [lindex [split $output \n] end]"
  }
  dict for {number entry} $warnings {
    lassign $entry count line
    puts "  $step at $corner, [expr {$count == 1 ? "once" : "$count times"}]: $line"
  }
  return $lines
}

puts "hand-off read-back of $handoff_dir"

# check the kit and hand-off files
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set stream_tech $platform_dir/KLayout/asap7.lyt
set lef $handoff_dir/$design.lef
set gds $handoff_dir/$design.gds
set libs [dict create ss $handoff_dir/${design}_slow.lib ff $handoff_dir/${design}_fast.lib]
set early_libs [dict create ss $handoff_dir/${design}_slow_early.lib ff $handoff_dir/${design}_fast_early.lib]
set signoff_files [list $top_dir/layout/final.v $top_dir/parasitics/SS.spef $top_dir/parasitics/FF.spef \
                     $views_dir/pcl_slice_slow.lib $views_dir/pcl_slice_fast.lib]
foreach file [list $tech_lef {*}$cell_lefs $stream_tech $lef $gds {*}[dict values $libs] {*}[dict values $early_libs] \
                $handoff_dir/$design.v $handoff_dir/pcl_slice.v $constraints {*}$signoff_files] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
if {![info exists ::env(PYTHON_EXE)] || ![file executable $::env(PYTHON_EXE)]} {
  stop "PYTHON_EXE names no Python with KLayout's module, so the stream can't be read"
}
file mkdir $work_dir

# Plant the asked faults in copies: a LEF pin removed, a reserved M7 track of the LEF obstructed, an
# output of the slow Liberty made an input, every setup check of the slow Liberty lowered by 50 ps,
# and the slow view given for hold in place of its early view.
if {$fault ne ""} {
  set all_faults {lef m7 direction setup early}
  set kinds [expr {$fault eq "1" ? $all_faults : [split $fault ,]}]
  foreach kind $kinds {
    if {$kind ni $all_faults} {
      stop "BREAK=$fault: the faults are [join $all_faults {, }]"
    }
  }
  set lef_text [read_text $lef]
  if {"lef" in $kinds} {
    set start ""
    foreach {at name_at} [regexp -all -indices -inline {\n  PIN (\S+)\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n} $lef_text] {
      set pin [string range $lef_text {*}$name_at]
      if {![string match *clk* $pin]} {
        set start [lindex $at 0]
        break
      }
    }
    set end [expr {$start eq "" ? -1 : [string first "\n  END $pin\n" $lef_text $start]}]
    if {$end < 0} {
      stop "the LEF has no data input pin to remove"
    }
    set lef_text [string replace $lef_text $start [expr {$end + [string length "\n  END $pin"] - 1}]]
    puts "fault: pin $pin removed from the LEF copy"
  }
  if {"m7" in $kinds} {
    if {![regexp -indices {\n  OBS\n(?:[^\n]*\n)*?    LAYER M7[^\n]*;\n} $lef_text at] || \
        ![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef_text -> width height]} {
      stop "the LEF has no M7 obstruction or no size"
    }
    set track [expr {0.016 + 0.256 * int(($width / 2 - 0.016) / 0.256)}]
    set lef_text [string cat [string range $lef_text 0 [lindex $at 1]] \
                    [format "     RECT  %.3f 0.000 %.3f %.3f ;\n" [expr {$track - 0.016}] [expr {$track + 0.016}] $height] \
                    [string range $lef_text [expr {[lindex $at 1] + 1}] end]]
    puts [format "fault: the reserved M7 track at x %.3f um obstructed over the whole height in the LEF copy" $track]
  }
  if {"lef" in $kinds || "m7" in $kinds} {
    set lef $work_dir/fault.lef
    write_text $lef $lef_text
    puts "fault: LEF copy $lef"
  }
  set slow_text [read_text [dict get $libs ss]]
  if {"direction" in $kinds} {
    if {![regexp -indices {pin\("([^"\[]+)"\)\s*\{\s*direction\s*:\s*(output)} $slow_text -> name_at word_at]} {
      stop "the slow Liberty has no scalar output pin"
    }
    set pin [string range $slow_text {*}$name_at]
    set slow_text [string replace $slow_text {*}$word_at input]
    puts "fault: output $pin made an input in the slow Liberty copy"
  }
  if {"setup" in $kinds} {
    set kind ""
    set lowered 0
    set lines {}
    foreach line [split $slow_text \n] {
      if {[regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $line -> kind]} {
      } elseif {$kind eq "setup_rising" && [regexp {^(\s*values\s*\(\s*")([^"]+)(".*)$} $line -> head value tail]} {
        set line [format "%s%.4f%s" $head [expr {$value - 50.0}] $tail]
        incr lowered
      }
      lappend lines $line
    }
    set slow_text [join $lines \n]
    puts "fault: $lowered setup checks lowered by 50 ps in the slow Liberty copy"
  }
  if {"direction" in $kinds || "setup" in $kinds} {
    dict set libs ss $work_dir/fault_slow.lib
    write_text [dict get $libs ss] $slow_text
  }
  if {"early" in $kinds} {
    set early_text [read_text [dict get $libs ss]]
    if {![regsub {^(\s*library\s*\(\s*"?)([^")\s]+)} $early_text {\1\2_early} early_text]} {
      stop "the slow Liberty does not begin with a library group"
    }
    dict set early_libs ss $work_dir/fault_slow_early.lib
    write_text [dict get $early_libs ss] $early_text
    puts "fault: the slow view's clock-to-output tables copied unlowered into the early view copy"
  }
}

# read the netlist's ports, linked with the kit
puts "reading the netlist $handoff_dir/$design.v"
set ports {}
foreach line [run_step ports ss port [list HANDOFF_DIR=$handoff_dir]] {
  if {![regexp {^port (\S+) (input|output)$} $line -> name direction]} {
    stop "netlist port not understood: $line"
  }
  dict set ports $name $direction
}
if {![dict size $ports]} {
  stop "the netlist has no ports"
}
puts "[dict size $ports] netlist ports"

# Compare a view's pins with the netlist's ports, by name and direction.
proc compare_pins {view pins} {
  global ports
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend missing $name
    } elseif {[dict get $pins $name] ne $direction} {
      lappend turned "$name [dict get $pins $name]"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend extra $name
    }
  }
  foreach {list words} [list $missing "netlist ports have no pin in $view" $extra "pins of $view are no netlist port" \
                          $turned "pins of $view differ in direction from the netlist"] {
    judge [expr {[llength $list] == 0}] "[llength $list] $words[expr {[llength $list] ? ", first [lrange $list 0 2]" : ""}]"
  }
}

# load the LEF with the kit's technology and cells
puts "reading $lef"
foreach file [list $tech_lef {*}$cell_lefs $lef] {
  if {[catch {read_lef $file} message]} {
    stop "reading $file: $message"
  }
}
set db [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  stop "$lef defines no macro $design"
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set lef_pins {}
set lef_shapes {}
set pin_boxes {}
set supply {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend shapes [list [$layer getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      dict lappend pin_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                                                 [expr {[$mterm getSigType] in {POWER GROUND}}] $name]
    }
  }
  if {![llength $shapes]} {
    judge 0 "LEF pin $name has no shape"
  }
  dict set lef_shapes $name $shapes
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supply $name [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    continue
  }
  dict set lef_pins $name [string tolower [$mterm getIoType]]
}
puts [format "LEF macro %s, %.3f by %.3f um, %d signal pins, supply pins %s" $design \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [dict size $lef_pins] \
        [join [lmap {name layers} $supply {string cat $name " on " [join $layers ,]}] ", "]]
compare_pins LEF $lef_pins

# Every routing layer that the block uses must be obstructed over the outline except one pitch
# around each pin (the whole height for a supply pin) and, on M7, the reserved tracks with the band
# that the manufacturability check gives them. No obstruction may overlap a pin of its layer. The M7
# strips must carry the minimum width as their design rule width, or the kit's spacing for wide
# shapes would close the tracks.
set tech [$db getTech]
set outline [list 0 0 [$master getWidth] [$master getHeight]]
set obstructions {}
set rule_widths {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
  dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  dict lappend rule_widths [$layer getName] [$box getDesignRuleWidth]
}
set clearances {}
dict for {name boxes} $pin_boxes {
  set pitch [[$tech findLayer $name] getPitch]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1 is_supply
    if {$is_supply} {
      dict lappend clearances $name [list [expr {$x0 - $pitch}] 0 [expr {$x1 + $pitch}] [$master getHeight]]
    } else {
      dict lappend clearances $name [list [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
    }
  }
}

# find the reserved M7 tracks
set m7 [$tech findLayer M7]
set band [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set origin [expr {round(0.016 * $dbu)}]
set step [expr {round(0.256 * $dbu)}]
set bands {}
for {set x $origin} {$x + [$m7 getWidth] / 2 <= [$master getWidth]} {incr x $step} {
  lappend bands [list [expr {$x - $band}] 0 [expr {$x + $band}] [$master getHeight]]
}
set track_count [llength $bands]
set strip_count [expr {$track_count - 1 + ([lindex $bands end 2] < [$master getWidth]) + ([lindex $bands 0 0] > 0)}]

# mark the tracks that an M7 obstruction or pin reaches
set blocked {}
set m7_blockers [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
if {[dict exists $pin_boxes M7]} {
  lappend m7_blockers {*}[dict get $pin_boxes M7]
}
foreach box $m7_blockers {
  lassign $box x0 y0 x1 y1
  for {set k [expr {max(0, int(floor(double($x0 - $band - $origin) / $step)) + 1)}]} \
      {$k < $track_count && $origin + $k * $step - $band < $x1} {incr k} {
    dict set blocked $k 1
  }
}
set first_blocked [lrange [lsort -integer [dict keys $blocked]] 0 2]
judge [expr {[dict size $blocked] == 0}] [format "%d of %d reserved M7 tracks open over the whole height, %.3f um wide%s" \
                                            [expr {$track_count - [dict size $blocked]}] $track_count [expr {2.0 * $band / $dbu}] \
                                            [expr {[dict size $blocked] ? ", obstructed at x [join [lmap k $first_blocked {format %.3f [expr {($origin + $k * $step) / double($dbu)}]}] {, }]" : ""}]]

# check the cover of each layer
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set count [llength $boxes]
  if {[dict exists $clearances $name]} {
    lappend boxes {*}[dict get $clearances $name]
  }
  if {$name eq "M7"} {
    lappend boxes {*}$bands
  }
  set gaps [uncovered $outline $boxes]
  set touching {}
  if {[dict exists $obstructions $name] && [dict exists $pin_boxes $name]} {
    foreach pin [dict get $pin_boxes $name] {
      lassign $pin px0 py0 px1 py1 is_supply pin_name
      foreach box [dict get $obstructions $name] {
        lassign $box x0 y0 x1 y1
        if {$x0 < $px1 && $px0 < $x1 && $y0 < $py1 && $py0 < $y1} {
          lappend touching $pin_name
          break
        }
      }
    }
  }
  set line [format "%s: %d obstructions, %.4f um2 of the outline open beyond the pin clearances" $name $count [area $gaps]]
  if {$name eq "M7"} {
    set open_strips {}
    foreach gap $gaps {
      dict set open_strips [expr {int(floor(double([lindex $gap 0] + $band - $origin) / $step))}] 1
    }
    append line [format ", %d of %d strips between the reserved tracks obstructed" [expr {$strip_count - [dict size $open_strips]}] $strip_count]
  }
  if {[llength $gaps]} {
    lassign [lindex $gaps 0] x0 y0 x1 y1
    append line [format ", first gap (%.3f, %.3f) to (%.3f, %.3f)" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
                   [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
  }
  judge [expr {$count > 0 && [llength $gaps] == 0}] $line
  judge [expr {[llength $touching] == 0}] "$name: [llength $touching] pins overlapped by an obstruction[expr {[llength $touching] ? ", first [lrange $touching 0 2]" : ""}]"
}
set wide 0
if {[dict exists $rule_widths M7]} {
  foreach width [dict get $rule_widths M7] {
    if {$width != [$m7 getWidth]} {
      incr wide
    }
  }
}
judge [expr {$wide == 0}] [format "%d M7 obstructions lack the design rule width %.3f um" $wide [expr {[$m7 getWidth] / double($dbu)}]]

# Return the values of a Liberty file's timing tables in order, as {pin kind table values}, kind
# being the timing type.
proc timing_tables {text} {
  set tables {}
  set pin ""
  set kind ""
  set table ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?\s*;} $line -> kind]} {
    } elseif {[regexp {^\s*(\w+)\s*\(\s*(\w+)?\s*\)\s*\{\s*$} $line -> table]} {
    } elseif {[regexp {^\s*values\s*\(\s*"([^"]+)"} $line -> values]} {
      lappend tables [list $pin $kind $table [split [string map {" " ""} $values] ,]]
    }
  }
  return $tables
}

# load the Liberty at both corners, each with its early view for hold
set max_transitions {}
dict for {corner file} [dict create ss [dict get $libs ss] ss_early [dict get $early_libs ss] ff [dict get $libs ff] \
                           ff_early [dict get $early_libs ff]] {
  puts "reading $file"
  set text [read_text $file]
  if {![regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library]} {
    stop "$file does not begin with a library group"
  }
  if {[catch {read_liberty $file} message]} {
    stop "reading $file: $message"
  }
  set cell [get_lib_cells -quiet $library/$design]
  if {$cell eq ""} {
    stop "$file has no cell $design"
  }
  set pins {}
  foreach pin [get_lib_pins $library/$design/*] {
    if {[$pin is_bus]} continue
    dict set pins [get_full_name $pin] [get_property $pin direction]
  }
  puts "library $library: [dict size $pins] pins"
  compare_pins "the $corner Liberty" $pins

  # compare the power and ground pins with the LEF's
  set supply_pins [lsort [lmap {whole name} [regexp -all -inline {pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)} $text] {set name}]]
  judge [expr {$supply_pins eq [lsort [dict keys $supply]]}] \
    "$corner Liberty supply pins [expr {[llength $supply_pins] ? [join $supply_pins {, }] : "none"}], LEF supply pins [expr {[dict size $supply] ? [join [lsort [dict keys $supply]] {, }] : "none"}]"

  # read the slowest edge allowed at each input
  set pin ""
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {$pin ne "" && [regexp {^\s*max_transition\s*:\s*([-0-9.eE]+)\s*;} $line -> value]} {
      dict set max_transitions $corner $pin $value
    }
  }
}

# The early view may differ from the normal one only in its clock-to-output tables, and none of
# their values may be later.
foreach corner $corners {
  set normal [timing_tables [read_text [dict get $libs $corner]]]
  set early [timing_tables [read_text [dict get $early_libs $corner]]]
  set lowered 0
  set later 0
  set other 0
  set least ""
  set most ""
  set matched [expr {[llength $normal] == [llength $early] && [llength $normal] > 0}]
  foreach entry $normal early_entry $early {
    if {!$matched} break
    lassign $entry pin kind table values
    lassign $early_entry early_pin early_kind early_table early_values
    if {$pin ne $early_pin || $kind ne $early_kind || $table ne $early_table || [llength $values] != [llength $early_values]} {
      set matched 0
      break
    }
    foreach value $values early_value $early_values {
      set drop [expr {$value - $early_value}]
      if {$kind ni {rising_edge falling_edge}} {
        incr other [expr {abs($drop) > 0.0001}]
        continue
      }
      incr later [expr {$drop < -0.0001}]
      if {$table in {cell_rise cell_fall}} {
        incr lowered
        set least [expr {$least eq "" ? $drop : min($least, $drop)}]
        set most [expr {$most eq "" ? $drop : max($most, $drop)}]
      }
    }
  }
  if {!$matched} {
    judge 0 "the $corner early view's timing tables do not follow the normal view's"
    continue
  }
  judge [expr {$lowered > 0 && $later == 0}] [format "%s early view: %d clock-to-output values, lowered by %s to %s ps, %d values later than the normal view" \
                                                $corner $lowered [expr {$least eq "" ? "none" : [format %.1f $least]}] \
                                                [expr {$most eq "" ? "none" : [format %.1f $most]}] $later]
  judge [expr {$other == 0}] "$corner early view: $other values of the input checks differ from the normal view"
}

# read the stream's texts
puts "reading $gds"
if {[catch {exec timeout 1800 $::env(PYTHON_EXE) scripts/handoff_labels.py --gds $gds --top $design --tech $stream_tech 2>@1} output]} {
  stop "the stream could not be read: [lindex [split $output \n] end]"
}
set layer_names {}
set labels {}
set text_count ""
foreach line [split $output \n] {
  if {[regexp {^map (\S+) (\d+) (\d+)$} $line -> name layer datatype]} {
    dict set layer_names $layer/$datatype $name
  } elseif {[regexp {^text (\d+) (\d+) (\S+) (\S+) (\S+)$} $line -> layer datatype x y name]} {
    lappend labels [list $layer/$datatype $x $y $name]
  } elseif {[regexp {^texts (\d+)$} $line -> text_count]} {
  } elseif {[regexp {^FAIL: (.*)$} $line -> message]} {
    stop $message
  } else {
    stop "the stream reader printed a line that is not understood: $line"
  }
}
if {$text_count eq "" || $text_count != [llength $labels]} {
  stop "the stream reader gave no count of its texts"
}

# The kit's technology streams a DEF pin's label on the pin's metal with datatype 2, named
# M4.LABEL and so on in its layer map. Count the texts by layer, then match each label to a LEF
# pin of its name, on its metal, with the label inside one of the pin's shapes.
set by_layer {}
foreach label $labels {
  dict incr by_layer [lindex $label 0]
}
puts "texts of $design in the stream: [join [lmap {key count} $by_layer {format "%s (%s) %d" [expr {[dict exists $layer_names $key] ? [dict get $layer_names $key] : "unmapped"}] $key $count}] ", "]"
set labelled {}
set stray {}
set misplaced {}
foreach label $labels {
  lassign $label key x y name
  set layer_name [expr {[dict exists $layer_names $key] ? [dict get $layer_names $key] : ""}]
  if {![regexp {^(\S+)\.LABEL$} $layer_name -> metal]} {
    lappend stray "$name on $key"
    continue
  }
  if {![dict exists $lef_shapes $name]} {
    lappend stray "$name on $metal"
    continue
  }
  set inside 0
  foreach shape [dict get $lef_shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer eq $metal && $x >= $x0 - 0.001 && $x <= $x1 + 0.001 && $y >= $y0 - 0.001 && $y <= $y1 + 0.001} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    lappend misplaced "$name at $x $y on $metal"
    continue
  }
  dict set labelled $name 1
}
set unlabelled {}
dict for {name shapes} $lef_shapes {
  if {![dict exists $labelled $name]} {
    lappend unlabelled $name
  }
}
foreach {list words} [list $unlabelled "LEF pins have no label in the stream" $stray "texts of the stream are no LEF pin's label" \
                        $misplaced "labels lie off their LEF pin's shapes"] {
  judge [expr {[llength $list] == 0}] "[llength $list] $words[expr {[llength $list] ? ", first [lrange $list 0 2]" : ""}]"
}

# write the wrapper: the block as one cell, each port tied to a wrapper port of its name
set buses {}
dict for {name direction} $ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
}
set declarations {}
set connections {}
set names {}
dict for {name direction} $ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus]} {
    if {$bus in $names} continue
    set bits [lsort -integer [dict get $buses $bus]]
    lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
    set name $bus
  } else {
    lappend declarations "  $direction $name;"
  }
  lappend names $name
  lappend connections "    .$name\($name\)"
}
set wrapper $work_dir/${design}_wrapper.v
write_text $wrapper "// Generated by scripts/handoff_readback.tcl from $handoff_dir/$design.v
module ${design}_wrapper ([join $names {, }]);
[join $declarations \n]
  $design u_block (
[join $connections ,\n]
  );
endmodule
"
puts "wrote $wrapper"

# Time the ports by group at each corner: the routed block with its slice views and parasitics, as
# its sign-off times it, and the block's Liberty in the wrapper, both with the block's own
# constraints. The model must not read a group more than 1 ps better than the block.
set table {}
foreach corner $corners {
  puts "timing the routed block at $corner"
  set block_slack {}
  set references {}
  set edges {}
  foreach line [run_step block $corner {reference|edge|slack} [list TOP_SIGNOFF=$top_dir VIEWS_DIR=$views_dir]] {
    if {[regexp {^reference (\S+) (\S+) (\S+) (\S+)$} $line -> clock pin late early]} {
      lappend references $clock $late $early
      puts [format "  %s counts its port budgets from %s, late %.1f ps, early %.1f ps" $clock $pin $late $early]
    } elseif {[regexp {^edge data (\S+) (\S+) (\S+) (\S+)$} $line -> slow slow_port fast fast_port]} {
      dict set edges data [list $slow $slow_port $fast $fast_port]
    } elseif {[regexp {^edge (\S+) (\S+) (\S+)$} $line -> clock slow fast]} {
      dict set edges $clock [list $slow $fast]
    } elseif {[regexp {^slack (\S+) (max|min) (\S+)$} $line -> group side slack]} {
      dict set block_slack $group $side $slack
    } else {
      stop "block timing line not understood: $line"
    }
  }
  if {![llength $references] || ![dict exists $edges data] || ![dict size $block_slack]} {
    stop "the block's timing at $corner gave no references, edges or slack"
  }

  # The model's inputs must allow the edges that the block's own drivers give.
  lassign [dict get $edges data] slow slow_port fast fast_port
  puts [format "  the drivers of the constraints give the data inputs %.1f to %.1f ps, %s" $fast $slow \
          [join [lmap {clock figures} [dict remove $edges data] {format "%s %.1f ps" $clock [lindex $figures 0]}] ", "]]
  set limit ""
  dict for {name direction} $ports {
    if {$direction ne "input" || [dict exists $edges $name]} continue
    if {![dict exists $max_transitions $corner $name]} {
      set limit none
      break
    }
    set value [dict get $max_transitions $corner $name]
    if {$limit eq "" || $value < $limit} {
      set limit $value
    }
  }
  if {$limit eq "none"} {
    judge 0 "$corner Liberty: data input $name has no max_transition"
  } else {
    judge [expr {$slow <= $limit}] [format "%s Liberty: max_transition %.1f ps on the data inputs, slowest driver edge %.1f ps (%s)" \
                                      $corner $limit $slow $slow_port]
  }
  # and each clock pin the edge that the block's own driver gives it
  foreach {clock figures} [dict remove $edges data] {
    set edge [lindex $figures 0]
    if {![dict exists $max_transitions $corner $clock]} {
      judge 0 "$corner Liberty: clock $clock has no max_transition"
    } else {
      set allowed [dict get $max_transitions $corner $clock]
      judge [expr {$edge <= $allowed}] [format "%s Liberty: max_transition %.1f ps on %s, its driver's edge %.1f ps" \
                                         $corner $allowed $clock $edge]
    }
  }

  puts "timing the Liberty at $corner in the wrapper, setup on the normal view and hold on the early view"
  set model_slack {}
  foreach line [run_step model $corner {slack|constraints} [list MODEL_LIB=[dict get $libs $corner] EARLY_LIB=[dict get $early_libs $corner] \
                                                              WRAPPER=$wrapper REFERENCES=$references]] {
    if {[regexp {^slack (\S+) (max|min) (\S+)$} $line -> group side slack]} {
      dict set model_slack $group $side $slack
    } elseif {[regexp {^constraints } $line]} {
      puts "  $line"
    } else {
      stop "model timing line not understood: $line"
    }
  }
  foreach group [lsort [dict keys $block_slack]] {
    foreach {side check} {max setup min hold} {
      if {![dict exists $model_slack $group $side]} {
        stop "the model's timing at $corner gave no $check slack for $group"
      }
      dict set table $group $corner $check [list [dict get $block_slack $group $side] [dict get $model_slack $group $side]]
    }
  }
  foreach group [dict keys $model_slack] {
    if {![dict exists $block_slack $group]} {
      stop "the model's timing at $corner has a group $group that the block lacks"
    }
  }
}

puts "worst slack from and to the ports by group, routed block and Liberty model, setup on the normal view and hold on the early view (ps):"
puts [format "  %-14s %-6s %-5s %9s %9s %12s" group corner check block model model-block]
foreach group [lsort [dict keys $table]] {
  foreach corner $corners {
    foreach check {setup hold} {
      lassign [dict get $table $group $corner $check] block model
      set line [format "  %-14s %-6s %-5s %9s %9s" $group $corner $check $block $model]
      if {$block eq "none" && $model eq "none"} {
        puts $line
      } elseif {$block eq "none" || $model eq "none"} {
        puts "$line  FAIL: a path only in the [expr {$block eq "none" ? "model" : "block"}]"
        incr failures
      } elseif {$model - $block > 1.0} {
        puts [format "%s %12.2f  FAIL: the model is optimistic" $line [expr {$model - $block}]]
        incr failures
      } else {
        puts [format "%s %12.2f" $line [expr {$model - $block}]]
      }
    }
  }
}

if {$failures} {
  puts "hand-off read-back FAIL, $failures failing"
  exit 1
}
puts "hand-off read-back PASS"
