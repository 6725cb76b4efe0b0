# Timing-model checks with derates

# {port {rise {setup ps hold ps} fall {...}}}: for each input but the clock, the setup and hold check
# of the register or macro pin of least slack that it reaches, as write_timing_model forms a check
# (data delay from the pin, less or plus the capturing clock's latency, plus the library check), here
# with the SDC's derates applied. That endpoint's check is the one that the top's timing of the pin
# stands for, since the top's constraints give each slice pin the exceptions of its paths inside: a
# write-data pin whose hold the slice checks a cycle early needs none of its check at the top, and
# upd_data bits 32 to 383, whose paths all have two cycles, get two at the top. Of the twenty
# endpoints of least slack the one with the largest check is taken, in case of a tie.
proc derated_input_checks {} {
  set checks {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach {side delay} {setup max hold min} {
        set ends {}
        foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
          if {![$end is_check]} continue
          set path [$end path]
          set data [expr {[$path arrival] - [[$path start_path] arrival]}]
          if {$side eq "setup"} {
            set check [expr {$data - [$end target_clk_delay] + [$end margin]}]
          } else {
            set check [expr {[$end target_clk_delay] - $data + [$end margin]}]
          }
          lappend ends [list [sta::time_sta_ui [$end slack]] [sta::time_sta_ui $check]]
          # The top's two-cycle exception on upd_data bits 32 to 383 holds only while they reach
          # SRAM write-data pins alone.
          if {[regexp {^upd_data\[(\d+)\]$} $name -> bit] && $bit >= 32} {
            set pin [$end pin]
            if {![string match "wd_in*" [get_property $pin lib_pin_name]] || \
                ![string match "fakeram*" [get_property [get_cells -of_objects $pin] ref_name]]} {
              error "$name reaches [get_full_name $pin], which is no SRAM write-data pin"
            }
          }
        }
        set worst ""
        if {[llength $ends]} {
          set least [lindex [lsort -real -index 0 $ends] 0 0]
          foreach end $ends {
            lassign $end slack check
            if {$slack <= $least + 0.5 && ($worst eq "" || $check > $worst)} {
              set worst $check
            }
          }
        }
        if {$worst ne ""} {
          dict set checks $name $rf $side $worst
        }
      }
    }
  }
  return $checks
}

# Rewrite the model's scalar setup and hold values of each input pin with the derated checks, and give
# every input pin but the clocks its max_transition. Returns {port {side {rf {model derated}}}} for the
# values that changed.
proc set_model_checks {lib_file checks slew clock_pins} {
  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set raised {}
  set pin ""
  set kind ""
  set constraint ""
  set limited 0
  set read_values 0
  set seen {}
  foreach line $lines {
    if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> group pin]} {
      dict set seen $pin 1
      set kind ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set kind ""
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(setup|hold)_rising"?\s*;} $line -> kind]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> constraint]} {
    } elseif {$kind ne "" && $constraint ne "" && [regexp {^(\s*values\s*\(\s*")([^"]+)("\s*\)\s*;.*)$} $line -> head value tail]} {
      incr read_values
      if {[dict exists $checks $pin $constraint $kind]} {
        set derated [dict get $checks $pin $constraint $kind]
        if {abs($derated - $value) >= 0.0001} {
          dict set raised $pin $kind $constraint [list $value $derated]
          set line [format "%s%.4f%s" $head $derated $tail]
        }
      }
      set constraint ""
    }
    lappend out $line
    if {$pin ne "" && $pin ni $clock_pins && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      lappend out "${indent}max_transition : $slew ;"
      incr limited
    }
  }
  if {$limited == 0 || $read_values == 0} {
    error "$lib_file: $limited input pins took a max_transition and $read_values check values were read"
  }
  foreach name [dict keys $checks] {
    if {![dict exists $seen $name]} {
      error "$lib_file has no pin $name"
    }
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "max_transition $slew ps on $limited input pins or buses, $read_values setup and hold values read"
  return $raised
}

# The changed checks by port group, the bus index dropped: how many rose and fell, and the largest
# change each way.
proc report_changed_checks {changed} {
  set groups {}
  dict for {pin sides} $changed {
    regsub {\[\d+\]$} $pin {} group
    dict for {side rfs} $sides {
      dict for {rf values} $rfs {
        lassign $values model derated
        set key [list $group $side]
        if {![dict exists $groups $key]} {
          dict set groups $key {0 0.0 0 0.0}
        }
        lassign [dict get $groups $key] up most_up down most_down
        set change [expr {$derated - $model}]
        if {$change > 0} {
          incr up
          set most_up [expr {max($most_up, $change)}]
        } else {
          incr down
          set most_down [expr {max($most_down, -$change)}]
        }
        dict set groups $key [list $up $most_up $down $most_down]
      }
    }
  }
  puts "checks set to their derated values: [dict size $changed] pins"
  foreach key [lsort [dict keys $groups]] {
    lassign $key group side
    lassign [dict get $groups $key] up most_up down most_down
    puts [format "  %-12s %-5s %4d values up, by up to %.1f ps; %4d down, by up to %.1f ps" $group $side $up $most_up $down $most_down]
  }
}

# The loads of a model's clock-to-output tables, in its capacitance unit.
proc model_loads {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set loads {}
  foreach {match values} [regexp -all -inline {index_1\s*\(\s*"([^"]+)"} $text] {
    foreach load [split [string map {" " ""} $values] ,] {
      lappend loads [expr {double($load)}]
    }
  }
  if {![llength $loads]} {
    error "$lib_file has no table over output load"
  }
  return [lsort -real -unique $loads]
}

# {port {clock {edge {rise|fall {load {late early late_slew early_slew}}}}}}: the latest and earliest
# arrival of every clocked output, and its slew, at each load of the model's tables, with the
# derates set aside as write_timing_model sets them aside. Edge is ^ or v of the launching clock.
# The derates stay removed and the outputs keep the last load, so call it after the normal view is
# written.
proc output_arrivals {loads} {
  unset_timing_derate
  set arrivals {}
  foreach load $loads {
    set_load $load [all_outputs]
    sta::find_timing
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set pin [sta::get_port_pin $port]
      set vertex [lindex [$pin vertices] 0]
      foreach rf {rise fall} {
        set slews [list [get_property $pin slew_max_$rf] [get_property $pin slew_min_$rf]]
        foreach side {max min} {
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge] || [get_clocks -quiet $clock] eq ""} continue
            set time [sta::time_sta_ui [$path arrival]]
            set key [list $name $clock $edge $rf [expr {double($load)}]]
            set index [expr {$side eq "max" ? 0 : 1}]
            if {![dict exists $arrivals {*}$key]} {
              dict set arrivals {*}$key [list "" "" {*}$slews]
            }
            set value [dict get $arrivals {*}$key]
            set known [lindex $value $index]
            if {$known eq "" || ($side eq "max" && $time > $known) || ($side eq "min" && $time < $known)} {
              dict set arrivals {*}$key [lreplace $value $index $index $time]
            }
          }
          $paths finish
        }
      }
    }
  }
  return $arrivals
}

# Write a copy of the model for hold: each clock-to-output table lowered, point by point, by the
# block's late less early arrival at that load and by margin ps, and each output transition by the
# late less early slew. The checks of the inputs stay as they are. Returns the lowering by port,
# {port {least most}} in ps.
proc write_early_view {lib_file early_file arrivals margin} {
  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set lowered {}
  set pin ""
  set related ""
  set edge ""
  set table ""
  set index {}
  set tables 0
  foreach line $lines {
    if {[regexp {^(\s*library\s*\(\s*"?)([^")\s]+)("?\s*\).*)$} $line -> head name tail]} {
      set line "$head${name}_early$tail"
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(rising|falling)_edge"?\s*;} $line -> kind]} {
      set edge [expr {$kind eq "rising" ? "^" : "v"}]
    } elseif {$edge ne "" && [regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\s*\(} $line -> first second]} {
      set table [expr {$first eq "cell" ? "delay $second" : "slew $first"}]
    } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$table ne "" && [regexp {^(\s*values\s*\(\s*")([^"]+)("\s*\)\s*;.*)$} $line -> head values tail]} {
      lassign $table quantity rf
      set values [split [string map {" " ""} $values] ,]
      if {[llength $values] != [llength $index]} {
        error "$lib_file: $pin from $related has [llength $values] values over [llength $index] loads"
      }
      set clock ""
      foreach candidate [all_clocks] {
        if {$related in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
          set clock [get_full_name $candidate]
        }
      }
      set new {}
      foreach value $values load $index {
        set key [list $pin $clock $edge $rf [expr {double($load)}]]
        if {![dict exists $arrivals {*}$key]} {
          error "no arrival of $pin from $clock $edge $rf at $load fF"
        }
        lassign [dict get $arrivals {*}$key] late early late_slew early_slew
        if {$late eq "" || $early eq ""} {
          error "no late or early arrival of $pin from $clock $edge $rf at $load fF"
        }
        if {$quantity eq "delay"} {
          set drop [expr {$late - $early + $margin}]
          set range [expr {[dict exists $lowered $pin] ? [dict get $lowered $pin] : [list $drop $drop]}]
          dict set lowered $pin [list [expr {min([lindex $range 0], $drop)}] [expr {max([lindex $range 1], $drop)}]]
        } else {
          set drop [expr {max(0.0, $late_slew - $early_slew)}]
        }
        lappend new [format %.5f [expr {$value - $drop}]]
      }
      set line "$head[join $new ,]$tail"
      incr tables
      set table ""
    }
    lappend out $line
  }
  if {$tables == 0} {
    error "$lib_file has no clock-to-output table"
  }
  set channel [open $early_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "$early_file: $tables clock-to-output tables lowered"
  return $lowered
}
