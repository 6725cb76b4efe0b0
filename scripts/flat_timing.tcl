# Flat timing of the block with its slices

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set top_dir [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/sortie_pcl"}]
set slice_dir [expr {[info exists ::env(SLICE_SIGNOFF)] ? $::env(SLICE_SIGNOFF) : "build/signoff/pcl_slice"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
if {$mode ni {func shift} || $corner ni {ss ff}} {
  puts "FAIL: mode $mode or corner $corner unknown"
  exit 1
}
set tag [string toupper $corner]
set top_netlist $top_dir/layout/final.v
set slice_netlist $slice_dir/layout/final.v
set top_spef $top_dir/parasitics/$tag.spef
set slice_spef $slice_dir/parasitics/$tag.spef
set constraints constraints/sortie_pcl.$mode.sdc
foreach file [list $top_netlist $slice_netlist $top_spef $slice_spef $constraints] {
  if {![file exists $file]} {
    puts "FAIL: no file $file"
    exit 1
  }
}
set failures 0
puts "flat timing of sortie_pcl, $mode mode at $corner"

# kit and macro views of one corner
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach family [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
    lappend libraries $lib_dir/asap7sc7p5t_$family
  }
}
foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x256 fakeregfile_64x64} {
  lappend libraries $lib_dir/$macro.lib
}
suppress_msg 1212
suppress_msg 1140
foreach library $libraries {
  read_liberty $library
}

# both netlists, the slice as logic
puts "reading $top_netlist and $slice_netlist"
read_verilog $top_netlist
read_verilog $slice_netlist
link_design sortie_pcl
set slices [get_cells -filter "ref_name == pcl_slice"]
if {[llength $slices] != 4} {
  puts "FAIL: [llength $slices] slice instances, not 4"
  exit 1
}

# Read the parasitics of the top and of each slice copy. When asked, the first copy gets the top's
# parasitics instead, a wrong input that must fail.
puts "reading $top_spef"
read_spef $top_spef
foreach slice $slices {
  set file $slice_spef
  if {[info exists ::env(BREAK)] && $::env(BREAK) ne "" && $slice eq [lindex $slices 0]} {
    set file $top_spef
    puts "fault: the top's parasitics stand in for the slice's"
  }
  puts "reading $file for [get_full_name $slice]"
  read_spef -path [get_full_name $slice] $file
}

# Time the SDC against the built tree, so that its port budgets count from the mean arrival of
# every register, the slices' included.
set clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source scripts/shift_clock_gates.tcl
set unclocked [open_shift_clock_gates $mode]
if {$unclocked} {
  puts "FAIL: $unclocked clock gates pass no clock, so their registers are untimed"
  incr failures
} else {
  puts "pass: every clock gate passes the clock"
}

# The top SDC derates only the spine's SRAMs. The slices' SRAM views are typical only too, so they
# take the same 10% as in the slice's own SDC.
set slice_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $slice_srams
set_timing_derate -late 1.10 -cell_delay $slice_srams

# The slice SDC gives its SRAM write-data pins two cycles for setup from upd_data bits 32 to 383 and
# checks hold on them one cycle early from every bit, on the strength of the slice's assertion that
# the bus holds still around a write. The top SDC gives the slice pins of bits 32 to 383 both
# exceptions already; the paths of bits 0 to 31 to the write-data pins, seen through the slice pins,
# get the hold exception here.
set slice_write_data [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] \
                        -filter "direction == input && lib_pin_name =~ wd_in*"]
set upd_shared {}
foreach slice $slices {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend upd_shared [get_pins "[get_full_name $slice]/upd_data\[$bit\]"]
  }
}
set_multicycle_path -hold 1 -through $upd_shared -to $slice_write_data

# Check that every driver of a loaded net has parasitics, and all of its loads. A driver whose net
# has no load is left out, as extraction leaves its net out too.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation] || ![regexp {Found (\d+) partially unannotated} $annotation]} {
  puts "FAIL: report_parasitic_annotation gave no counts"
  puts $annotation
  exit 1
}
set section ""
set missing {}
set partial {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "missing" : "partial"}]
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    puts "FAIL: report_parasitic_annotation names $name, which is neither a pin nor a port"
    exit 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
      [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
  lappend $section $name
}
foreach {section words} {missing "drivers of loaded nets have no parasitics" partial "drivers have parasitics that miss some loads"} {
  set names [set $section]
  if {[llength $names]} {
    puts "FAIL: [llength $names] $words, first [lrange $names 0 2]"
    incr failures
  } else {
    puts "pass: 0 $words"
  }
}

# worst slack and total negative slack
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set line [format "%s worst slack %.1f ps, total negative slack %.1f ps" $check $worst $total]
  if {$worst < 0} {
    puts "FAIL: $line"
    incr failures
  } else {
    puts "pass: $line"
  }
}

# Worst slack through each group of slice pins (a port, its bus index dropped), flat and on the
# slices' timing views as the top's sign-off times them (scripts/view_timing.tcl, in a session of its
# own). A view that reads a group more than 1 ps better than flat timing is optimistic.
set groups {}
foreach pin [get_pins -of_objects $slices] {
  regsub {\[\d+\]$} [get_property $pin name] {} group
  if {$group in {core_clk}} continue
  dict lappend groups $group $pin
}
if {[catch {exec env MODE=$mode CORNER=$corner TOP_SIGNOFF=$top_dir BREAK=[expr {[info exists ::env(BREAK)] ? $::env(BREAK) : ""}] \
              sta -no_init -exit scripts/view_timing.tcl 2>@1} view_output]} {
  puts "FAIL: the timing on the slice views stopped: [lindex [split $view_output \n] end]"
  exit 1
}
set view_slack {}
foreach line [split $view_output \n] {
  if {[regexp {^view (\S+) (max|min) (\S+)$} $line -> group side slack]} {
    dict set view_slack $group $side $slack
  } elseif {[regexp {^(FAIL|fault)} $line -> kind]} {
    puts $line
    if {$kind eq "FAIL"} {
      incr failures
    }
  }
}
puts "slack through the slice pins by group, flat and on the slice views (ps):"
puts [format "  %-14s %-5s %9s %9s %9s" group check flat view view-flat]
foreach group [lsort [dict keys $groups]] {
  foreach {side check} {max setup min hold} {
    if {![dict exists $view_slack $group $side]} {
      puts "FAIL: the timing on the slice views gave no $check slack for $group"
      incr failures
      continue
    }
    set view [dict get $view_slack $group $side]
    set ends [find_timing_paths -through [dict get $groups $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set flat ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$flat eq "" || $slack < $flat} {
        set flat $slack
      }
    }
    if {$flat eq "" && $view eq "none"} {
      puts [format "  %-14s %-5s %9s %9s" $group $check none none]
      continue
    }
    if {$flat eq "" || $view eq "none"} {
      puts "FAIL: $group $check has a path only [expr {$flat eq "" ? "on the views" : "in flat timing"}]"
      incr failures
      continue
    }
    set gap [expr {$view - $flat}]
    set line [format "  %-14s %-5s %9.1f %9.1f %9.1f" $group $check $flat $view $gap]
    if {$gap > 1.0} {
      puts "$line  FAIL: the view is optimistic"
      incr failures
    } else {
      puts $line
    }
  }
}

# worst paths across the slice boundary, into and out of the slices
set boundary [get_pins -of_objects $slices]
foreach side {max min} {
  report_checks -path_delay $side -through $boundary -group_path_count 3 -endpoint_path_count 1 -format end
  report_checks -path_delay $side -through $boundary -digits 1 -fields {slew cap fanout}
}

# Return {clock {min early max late route pins}} in ps: the latency of each clock's rising edge at a
# pin, and the pins of its latest path from the clock source.
proc latencies {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {[dict exists $found $clock $side]} {
          set known [dict get $found $clock $side]
          if {($side eq "min" && $time >= $known) || ($side eq "max" && $time <= $known)} continue
        }
        dict set found $clock $side $time
        if {$side eq "max"} {
          dict set found $clock route [lmap step [$path pins] {get_full_name $step}]
        }
      }
      $paths finish
    }
  }
  return $found
}

# Return the worst skew with credit for the common path: over every pair of sinks, the late arrival
# of one less the early arrival of the other, less the spread of early and late arrival at the pin
# where their paths part. sinks holds {name {early late route}}.
proc common_path_skew {clock sinks} {
  set children [dict create]
  set depth [dict create]
  set best [list -1e9 "" ""]
  dict for {name times} $sinks {
    set parent ""
    set level 0
    foreach step [lindex $times 2] {
      if {$parent ne "" && ![dict exists $children $parent $step]} {
        dict set children $parent $step 1
      }
      dict set depth $step [incr level]
      set parent $step
    }
  }
  set subtree [dict create]
  foreach {node level} [lsort -integer -decreasing -stride 2 -index 1 $depth] {
    if {[dict exists $sinks $node]} {
      lassign [dict get $sinks $node] early late
      dict set subtree $node [list $late $node $early $node]
      continue
    }
    if {![dict exists $children $node]} continue
    set late_first {-1e9 ""}
    set late_second {-1e9 ""}
    set early_first {1e9 ""}
    set early_second {1e9 ""}
    dict for {child unused} [dict get $children $node] {
      lassign [dict get $subtree $child] late latest early earliest
      if {$late > [lindex $late_first 0]} {
        set late_second $late_first
        set late_first [list $late $latest $child]
      } elseif {$late > [lindex $late_second 0]} {
        set late_second [list $late $latest $child]
      }
      if {$early < [lindex $early_first 0]} {
        set early_second $early_first
        set early_first [list $early $earliest $child]
      } elseif {$early < [lindex $early_second 0]} {
        set early_second [list $early $earliest $child]
      }
    }
    dict set subtree $node [list {*}[lrange $late_first 0 1] {*}[lrange $early_first 0 1]]
    if {[dict size [dict get $children $node]] < 2} continue
    if {[lindex $late_first 2] ne [lindex $early_first 2]} {
      set pairs [list [list $late_first $early_first]]
    } else {
      set pairs [list [list $late_first $early_second] [list $late_second $early_first]]
    }
    set times [dict get [latencies [sta::find_pin $node]] $clock]
    set credit [expr {[dict get $times max] - [dict get $times min]}]
    foreach pair $pairs {
      lassign $pair late_entry early_entry
      set skew [expr {[lindex $late_entry 0] - [lindex $early_entry 0] - $credit}]
      if {$skew > [lindex $best 0]} {
        set best [list $skew [lindex $early_entry 1] [lindex $late_entry 1]]
      }
    }
  }
  return $best
}

# Insertion delay and skew over every register and macro clock pin, in the spine and the slices.
sta::worst_slack_cmd max
set scopes [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set scope [expr {[regexp {^u_slice\d+/} $name] ? "slices" : "spine"}]
  dict for {clock sides} [latencies $pin] {
    if {![dict exists $sides min] || ![dict exists $sides max]} continue
    set route [dict get $sides route]
    if {[lindex $route end] ne $name} {
      set route [lreverse $route]
    }
    foreach key [list "$clock all" "$clock $scope"] {
      dict set scopes $key $name [list [dict get $sides min] [dict get $sides max] $route]
    }
  }
}
if {![dict exists $scopes "core_clk all"]} {
  puts "FAIL: no sink of core_clk has a propagated clock"
  exit 1
}
foreach key [lsort [dict keys $scopes]] {
  set sinks [dict get $scopes $key]
  set early 1e9
  set late -1e9
  dict for {name times} $sinks {
    set early [expr {min($early, [lindex $times 0])}]
    set late [expr {max($late, [lindex $times 1])}]
  }
  lassign [common_path_skew [lindex $key 0] $sinks] skew early_sink late_sink
  puts [format "%-18s %6d sinks, insertion %.1f ps, skew %.1f ps (early %s, late %s), with no common path credit %.1f ps" \
    $key [dict size $sinks] $late $skew $early_sink $late_sink [expr {$late - $early}]]
  if {[lindex $key 1] ne "all"} continue
  foreach {figure value limit} [list insertion $late 595 skew $skew 100] {
    set line [format "%s %s %.1f ps (at most %d)" [lindex $key 0] $figure $value $limit]
    if {$value > $limit} {
      puts "FAIL: $line"
      incr failures
    } else {
      puts "pass: $line"
    }
  }
}

if {$failures} {
  puts "flat timing FAIL, $mode mode at $corner"
  exit 1
}
puts "flat timing PASS, $mode mode at $corner"
