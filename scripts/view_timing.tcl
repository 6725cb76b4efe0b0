# Timing of the top on the slices' timing views, by slice port group, for scripts/flat_timing.tcl
#
# Reads the top's final netlist and parasitics from its sign-off run with the slice as its timing
# view, as the sign-off times it, and prints for each group of slice pins (a port, its bus index
# dropped) the worst setup and hold slack of the paths through those pins, one line each:
#   view GROUP max|min SLACK
# With BREAK set, every setup check of the view is lowered by 50 ps first, an optimistic view that
# the comparison must catch.

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set top_dir [expr {[info exists ::env(TOP_SIGNOFF)] ? $::env(TOP_SIGNOFF) : "build/signoff/sortie_pcl"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/slice_views"}]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [string toupper $corner]
set view_lib $views_dir/pcl_slice_[dict get {ss slow ff fast} $corner].lib
set top_netlist $top_dir/layout/final.v
set top_spef $top_dir/parasitics/$tag.spef
set constraints constraints/sortie_pcl.$mode.sdc
foreach file [list $view_lib $top_netlist $top_spef $constraints] {
  if {![file exists $file]} {
    puts "FAIL: no file $file"
    exit 1
  }
}

suppress_msg 1212
suppress_msg 1140
foreach vt {LVT RVT SLVT} {
  foreach family [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$family
  }
}
foreach macro {fakeram7_256x256 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
if {[info exists ::env(BREAK)] && $::env(BREAK) ne ""} {
  set channel [open $view_lib]
  set text [read $channel]
  close $channel
  set out {}
  set kind ""
  set lowered 0
  foreach line [split $text \n] {
    if {[regexp {timing_type\s*:\s*(\S+)\s*;} $line -> kind]} {
    } elseif {$kind eq "setup_rising" && [regexp {^(\s*values\s*\(\s*")([^"]+)(".*)$} $line -> head value tail]} {
      set line [format "%s%.4f%s" $head [expr {$value - 50.0}] $tail]
      incr lowered
    }
    lappend out $line
  }
  set view_lib /tmp/view_timing_fault_[pid].lib
  set channel [open $view_lib w]
  puts -nonewline $channel [join $out \n]
  close $channel
  puts "fault: $lowered setup checks of the slice view lowered by 50 ps"
}
read_liberty $view_lib

read_verilog $top_netlist
link_design sortie_pcl
set slices [get_cells -filter "ref_name == pcl_slice"]
if {[llength $slices] != 4} {
  puts "FAIL: [llength $slices] slice instances, not 4"
  exit 1
}
read_spef $top_spef
set clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
source scripts/shift_clock_gates.tcl
set unclocked [open_shift_clock_gates $mode]
if {$unclocked} {
  puts "FAIL: $unclocked clock gates of the top pass no clock, so their registers are untimed"
}

set groups {}
foreach pin [get_pins -of_objects $slices] {
  set name [get_property $pin name]
  regsub {\[\d+\]$} $name {} group
  if {$group in {core_clk}} continue
  dict lappend groups $group $pin
}
foreach group [lsort [dict keys $groups]] {
  foreach side {max min} {
    set ends [find_timing_paths -through [dict get $groups $group] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      puts "view $group $side none"
    } else {
      puts [format "view %s %s %.2f" $group $side $worst]
    }
  }
}
