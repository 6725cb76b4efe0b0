# Early clock-to-output views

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

# The slice views' own derates in the block's constraints, relative to the block-wide ones that a
# chip puts on the block's model: {early late}. The constraints give the views' arcs their own
# derates, since each view's single table comes from the late analysis (constraints/sortie_pcl.*.sdc).
proc slice_view_derates {constraints} {
  set channel [open $constraints]
  set text [read $channel]
  close $channel
  foreach side {early late} {
    if {![regexp "\nset_timing_derate -$side (\\S+) -cell_delay\n" $text -> block_wide]
        || ![regexp "set_timing_derate -$side (\\S+) -cell_delay \\\$slice_views" $text -> views]} {
      error "$constraints has no block-wide and slice view $side cell derates"
    }
    lappend result [expr {$views / $block_wide}]
  }
  return $result
}

# {port {clock {edge {rise|fall {load {late early late_slew early_slew}}}}}}: the latest and earliest
# arrival of every clocked output, and its slew, at each load of the model's tables, with the
# derates set aside as write_timing_model sets them aside, or, given slice view derates, with those
# alone on the slice views' arcs. Edge is ^ or v of the launching clock. The derates stay so and the
# outputs keep the last load, so call it after the normal view is written.
proc output_arrivals {loads {view_derates {}}} {
  unset_timing_derate
  if {[llength $view_derates]} {
    set views [get_lib_cells -quiet {pcl_slice_*/pcl_slice}]
    if {![llength $views]} {
      error "no slice view is loaded for its derates"
    }
    lassign $view_derates early late
    set_timing_derate -early $early -cell_delay $views
    set_timing_derate -late $late -cell_delay $views
  }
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
# block's late arrival at that load as the model was formed (arrivals) less its early arrival with
# the slice views' derates (derated) and by margin ps, and each output transition by the late less
# early slew. The checks of the inputs stay as they are. Returns the lowering by port,
# {port {least most}} in ps.
proc write_early_view {lib_file early_file arrivals derated margin} {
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
        if {![dict exists $derated {*}$key]} {
          error "no derated arrival of $pin from $clock $edge $rf at $load fF"
        }
        lassign [dict get $arrivals {*}$key] late - late_slew -
        lassign [dict get $derated {*}$key] - early - early_slew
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

# Raise each clock-to-output table of the model, point by point, by the block's late arrival with the
# slice views' derates (derated) less its late arrival as the model was formed (arrivals), where
# that is later, and by margin ps. write_timing_model leaves every derate out, and a chip puts its own
# block-wide derate on the model, but not the views' larger one. Returns the most that a table was
# raised, in ps.
proc raise_late_view {lib_file arrivals derated margin} {
  set channel [open $lib_file]
  set lines [split [read $channel] \n]
  close $channel
  set out {}
  set most 0.0
  set pin ""
  set edge ""
  set table ""
  set index {}
  set tables 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(rising|falling)_edge"?\s*;} $line -> kind]} {
      set edge [expr {$kind eq "rising" ? "^" : "v"}]
    } elseif {$edge ne "" && [regexp {^\s*cell_(rise|fall)\s*\(} $line -> rf]} {
      set table $rf
    } elseif {$edge ne "" && [regexp {^\s*(rise|fall)_transition\s*\(} $line]} {
      set table ""
    } elseif {$table ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]+)"} $line -> values]} {
      set index [split [string map {" " ""} $values] ,]
    } elseif {$table ne "" && [regexp {^(\s*values\s*\(\s*")([^"]+)("\s*\)\s*;.*)$} $line -> head values tail]} {
      set values [split [string map {" " ""} $values] ,]
      set clock ""
      foreach candidate [all_clocks] {
        if {$related in [lmap source [get_property $candidate sources] {get_full_name $source}]} {
          set clock [get_full_name $candidate]
        }
      }
      set new {}
      foreach value $values load $index {
        set key [list $pin $clock $edge $table [expr {double($load)}]]
        if {![dict exists $arrivals {*}$key] || ![dict exists $derated {*}$key]} {
          error "no late arrival of $pin from $clock $edge $table at $load fF"
        }
        set rise [expr {max(0.0, [lindex [dict get $derated {*}$key] 0] - [lindex [dict get $arrivals {*}$key] 0]) + $margin}]
        set most [expr {max($most, $rise)}]
        lappend new [format %.5f [expr {$value + $rise}]]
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
  set channel [open $lib_file w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "$lib_file: $tables clock-to-output tables raised by up to [format %.2f $most] ps for the slice views' derates and a margin of $margin ps"
  return $most
}
