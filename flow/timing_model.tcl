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
# every input pin but the clocks its max_transition, and each clock named in clock_slews the edge
# that the model was formed with. Returns {port {side {rf {model derated}}}} for the values that
# changed.
proc set_model_checks {lib_file checks slew clock_pins {clock_slews {}}} {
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
    if {$pin ne "" && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      if {$pin ni $clock_pins} {
        lappend out "${indent}max_transition : $slew ;"
        incr limited
      } elseif {[dict exists $clock_slews $pin]} {
        lappend out "${indent}max_transition : [dict get $clock_slews $pin] ;"
      }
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
