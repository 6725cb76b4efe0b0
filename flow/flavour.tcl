# Setup repair on a level's routed database by threshold flavour. This session finds the swaps and
# writes them out; flow/flavour_final.tcl applies them to the routed database in a session of its
# own, since every net of a cell that the resizer swaps loses its detailed wire here (165 nets were
# left open at the top when this session wrote the database itself).
#
# The slice starts from its routed-database stage (flow/eco.tcl: hold repair, routed again, filled),
# the top from its detailed route.

source flow/setup.tcl
source flow/parasitics.tcl
switch $level {
  pcl_slice {
    open_stage $build_dir/eco.odb
    set spef $build_dir/flavour.spef
  }
  sortie_pcl {
    open_top_stage $build_dir/6_route.odb
    set spef $build_dir/route.spef
  }
}
set block [ord::get_db_block]
set db [ord::get_db]
apply_padding
set ::clock_tree_built 1
proc read_level_constraints {} {
  global constraints level
  read_constraints $constraints
  if {$level eq "sortie_pcl"} {
    set_max_transition 320 [current_design]
  }
}
read_level_constraints

# nets that share their name with an instance get one of their own (rename_nets_apart in
# flow/setup.tcl)
rename_nets_apart

# Time the routed wires as extracted, and read the constraints again then: their port budgets count
# from the register whose clock arrives nearest the mean, chosen when the file is read (flow/eco.tcl).
annotate_extracted $spef
read_level_constraints
report_corner_slack
report_check_types -max_slew -max_capacitance -violators

# What this stage leaves out, and why (runs/sortie_pcl_route.rst):
# - Design rule repair. On the routed top the resizer stopped on its first net (RSZ-0074, a global
#   route that reached one of a net's 24 pins), both on the stored guides and after a new global
#   route.
# - Routing only the nets that a repair touches. With 16 nets taken up after five cells grew, the
#   detailed router reached 1.45 million markers half way through its first pass. On clean run 6's
#   routed top, with every cell locked and only 26 hold buffers added (52 nets), it reached 1.14
#   million at 30% of its first pass (runs/make-signoff.rst).
# So the setup repair may only change a cell's threshold flavour, which keeps its size and pins, and
# every wire stays.

# The setup slack that the stage aims for at SS, in ps: the slice's sign-off read its setup within
# 0.1 ps of the flow once the constraints were read after extraction, so the margin is small.
set setup_target 5.0
# The hold slack, in ps, below which no swap may take the worst hold at either corner.
set hold_floor 10.0
# The most registers and macros that one clock cell's change may move. In the slice, whose tree is at
# its skew limit, only cells that clock one register change; at the top, a leaf's cells too.
set max_cone [dict get {pcl_slice 1 sortie_pcl 64} $level]

# Whether a change of master keeps the cell's layout: the kit's threshold flavours of a cell share
# their size and pins, and differ in the implant only.
proc same_layout {old new} {
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_base
  return [expr {$old_base eq $new_base}]
}

proc worst_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}
proc worst_hold {} {
  return [expr {min([worst_slack ss min], [worst_slack ff min])}]
}

# The resizer's changes reach the global router, which holds no routes of a database read from disk
# and crashes on them (signal 11 in GlobalRouter::addDirtyNet) unless its incremental mode is open.
global_route -start_incremental

set original [dict create]
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

# 1. Data paths. Repair setup, then take every change of size back to the cell's own size in the
# flavour that the repair chose, and repeat while that gains.
for {set round 1} {$round <= 3} {incr round} {
  set before [worst_slack ss max]
  if {$before >= $setup_target} break
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup -setup_margin $setup_target -repair_tns 100 -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_size_down -skip_last_gasp
  set swapped 0
  set restored 0
  foreach inst [$block getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    if {[same_layout $old $new]} {
      incr swapped
      continue
    }
    regexp {_ASAP7_75t_(L|R|SL)$} $new -> flavour
    regsub {_ASAP7_75t_(L|R|SL)$} $old "_ASAP7_75t_$flavour" own_size
    set master [$db findMaster $own_size]
    if {$master eq "NULL"} {
      set master [$db findMaster $old]
    }
    $inst swapMaster $master
    incr restored
  }
  set after [worst_slack ss max]
  puts [format "flavour round %d: %d flavour swaps kept, %d size changes taken back, worst setup %.1f to %.1f ps" \
    $round $swapped $restored $before $after]
  if {$after <= $before + 0.5} break
}
report_corner_slack

# 1b. Data paths, cell by cell. The repair above chooses among sizes and flavours together, and a
# size that it chose was taken back, so cells on a missing path can be left in L or R. Each cell on
# the data path of a path under the target (the launch register aside) is made SL, one at a time; a
# change stays only if the path's endpoint gains, the worst hold at either corner stays above the
# floor (or where it was), and the worst setup over the level does not fall below where it was or
# the endpoint's new slack (an SL cell's larger input load slows its driver a little).
proc endpoint_setup {pin} {
  set ends [find_timing_paths -path_delay max -scenes ss -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc data_path_cells {path_end} {
  set start_pin [get_full_name [lindex [[[$path_end path] start_path] pins] 0]]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[get_full_name $pin] eq $start_pin} break
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -of_objects $pin]
    if {$cell ne ""} {
      lappend cells $cell
    }
  }
  return $cells
}
set data_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
  if {[llength $ends] == 0} break
  # The search's path objects go stale once a cell changes, so each path's cells are taken first.
  set candidates {}
  foreach path_end $ends {
    lappend candidates [list [$path_end pin] [data_path_cells $path_end]]
  }
  set kept 0
  foreach candidate $candidates {
    lassign $candidate end_pin cells
    foreach cell $cells {
      set before [endpoint_setup $end_pin]
      if {$before >= $setup_target} break
      set old [get_property $cell ref_name]
      if {![regsub {_ASAP7_75t_(L|R)$} $old {_ASAP7_75t_SL} fast]} continue
      set master [$db findMaster $fast]
      if {$master eq "NULL"} continue
      set inst [sta::sta_to_db_inst $cell]
      set hold_before [worst_hold]
      set worst_before [worst_slack ss max]
      $inst swapMaster $master
      set after [endpoint_setup $end_pin]
      if {$after > $before + 0.1 && [worst_hold] >= min($hold_before, $hold_floor)
          && [worst_slack ss max] >= min($worst_before, $after)} {
        incr kept
      } else {
        $inst swapMaster [$db findMaster $old]
      }
    }
  }
  incr data_swaps $kept
  puts [format "data path round %d: %d endpoints under %.1f ps, %d cells made SL, worst setup %.1f ps" \
    $round [llength $ends] $setup_target $kept [worst_slack ss max]]
  if {$kept == 0} break
}
report_corner_slack

# 2. Clocks. Where a path still misses the target, the clock of its capture register may come
# later, and the clock of its launch register earlier, through the clock buffers and clock gates on
# its clock path that drive at most max_cone registers and macros (in the slice, the tree builder's
# clock_split and clock_balance buffers in front of one register): each is made one flavour slower
# (SL to L to R) on the capture side or faster (R to L to SL) on the launch side, and a launching or
# capturing flop is made SL, one change at a time. A change stays only if the path's endpoint
# gains, the worst hold at either corner stays above the floor (or where it was), the paths on the
# other side of the registers whose clock moved (those they launch, on the capture side; those they
# capture, on the launch side) do not fall below the target or the endpoint's new slack, and those
# registers' clocks stay within the latest and earliest register clock arrivals at the start of this
# step, so that the tree's skew does not grow. Every change keeps the cell's layout, as above.
proc worst_path_slack {args} {
  set ends [find_timing_paths -path_delay max -scenes ss {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return 1e9
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc next_flavour {master_name direction} {
  set order [dict get {slower {SL L R} faster {R L SL}} $direction]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master_name -> base flavour]} {
    return ""
  }
  set index [lsearch -exact $order $flavour]
  if {$index < 0 || $index == [llength $order] - 1} {
    return ""
  }
  return $base[lindex $order [expr {$index + 1}]]
}
proc is_flop {cell} {
  return [regexp {^(SDF|DFF)} [get_property $cell ref_name]]
}
# The registers and macros that a clock cell drives, through clock buffers and clock gates.
proc clock_cone {cell} {
  set cone {}
  set queue [list [sta::sta_to_db_inst $cell]]
  while {[llength $queue]} {
    set queue [lassign $queue inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {[regexp {^(BUF|ICG|HB)} [[$load_inst getMaster] getName]]} {
          lappend queue $load_inst
        } else {
          lappend cone [get_cells [$load_inst getName]]
        }
      }
    }
  }
  return $cone
}
# The clock buffers and clock gates on this clock path, nearest first, with the registers and
# macros that each drives, up to max_cone of them. clock_pins runs from the register's clock pin
# back to the clock's source.
proc clock_cells {clock_pins} {
  global max_cone
  set cells {}
  for {set i 1} {$i + 1 < [llength $clock_pins]} {incr i 2} {
    set cell [get_cells -of_objects [lindex $clock_pins $i]]
    if {![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} break
    set cone [clock_cone $cell]
    if {[llength $cone] > $max_cone} break
    lappend cells [list $cell $cone]
  }
  return $cells
}
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
proc register_clock_bounds {registers} {
  global clock_pin_of
  set latest -1e9
  set earliest 1e9
  foreach register $registers {
    set name [get_full_name $register]
    if {![dict exists $clock_pin_of $name]} continue
    set pin [dict get $clock_pin_of $name]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  }
  return [list $earliest $latest]
}
# side: capture or launch; cone: the registers whose clock the change moves
proc try_swap {cell master_name end_pin cone side} {
  global setup_target hold_floor earliest_clock latest_clock
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    return 0
  }
  set other_side [dict get {capture -from launch -to} $side]
  set setup_before [worst_path_slack -to $end_pin]
  set hold_before [worst_hold]
  set other_before [worst_path_slack $other_side $cone]
  $inst swapMaster $master
  set setup_after [worst_path_slack -to $end_pin]
  set hold_after [worst_hold]
  set other_after [worst_path_slack $other_side $cone]
  lassign [register_clock_bounds $cone] early late
  if {$setup_after > $setup_before + 0.1 && $hold_after >= min($hold_before, $hold_floor)
      && $other_after >= min($other_before, $setup_target, $setup_after)
      && $late <= $latest_clock && $early >= $earliest_clock} {
    puts [format "  %s side %s %s -> %s (%d registers): setup %.1f to %.1f ps, worst hold %.1f ps, other side %.1f ps" \
      $side [get_full_name $cell] $old $master_name [llength $cone] $setup_before $setup_after $hold_after $other_after]
    return 1
  }
  $inst swapMaster [[ord::get_db] findMaster $old]
  return 0
}
lassign [register_clock_bounds [all_registers -cells]] earliest_clock latest_clock
puts [format "register clock arrivals from %.1f to %.1f ps" $earliest_clock $latest_clock]
set clock_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_target -sort_by_slack]
  if {[llength $ends] == 0} break
  # The search's path objects go stale once a cell changes, so each path's registers and buffers
  # are taken first: {side end_pin register {{clock_cell cone} ...}}.
  set candidates {}
  foreach path_end $ends {
    set end_pin [$path_end pin]
    set capture_path [$path_end target_clk_path]
    if {$capture_path ne "NULL"} {
      set clock_pins [$capture_path pins]
      set register [get_cells -of_objects $end_pin]
      if {[is_flop $register]} {
        lappend candidates [list capture $end_pin $register [clock_cells $clock_pins]]
      }
    }
    # The path at the startpoint runs from the launch register's output back through its clock pin
    # to the clock's source; from an input port it holds the port alone.
    set start_pins [[[$path_end path] start_path] pins]
    if {[llength $start_pins] >= 2} {
      set register [get_cells -of_objects [lindex $start_pins 0]]
      if {$register ne "" && [get_full_name $register] eq [get_full_name [get_cells -of_objects [lindex $start_pins 1]]]} {
        lappend candidates [list launch $end_pin $register [clock_cells [lrange $start_pins 1 end]]]
      }
    }
  }
  set kept 0
  foreach candidate $candidates {
    lassign $candidate side end_pin register clock_cells
    if {[worst_path_slack -to $end_pin] >= $setup_target} continue
    if {[is_flop $register]} {
      set fast ""
      regsub {_ASAP7_75t_(L|R)$} [get_property $register ref_name] {_ASAP7_75t_SL} fast
      if {$fast ne "" && $fast ne [get_property $register ref_name]} {
        incr kept [try_swap $register $fast $end_pin [list $register] $side]
      }
    }
    foreach item $clock_cells {
      lassign $item clock_cell cone
      if {[worst_path_slack -to $end_pin] >= $setup_target} break
      set next [next_flavour [get_property $clock_cell ref_name] [dict get {capture slower launch faster} $side]]
      if {$next ne ""} {
        incr kept [try_swap $clock_cell $next $end_pin $cone $side]
      }
    }
  }
  incr clock_swaps $kept
  puts [format "clock flavour round %d: %d endpoints under %.1f ps, %d changes kept, worst setup %.1f ps" \
    $round [llength $ends] $setup_target $kept [worst_slack ss max]]
  if {$kept == 0} break
}
report_corner_slack

# 3. Hold. Where an endpoint's hold at either corner is under the hold target, each cell on its data
# path (the launch register aside) is made one flavour slower (SL to L to R), one change at a time; a
# change stays only if the endpoint's hold gains and the worst setup at SS stays at the setup target
# or where it was. The top's routed hold missed by up to 1.0 ps at FF at its global route (run 4,
# after its whole reroute), and a hold buffer would need the level routed again.
set hold_target [expr {[info exists ::env(HOLD_TARGET)] ? $::env(HOLD_TARGET) : 2.0}]
proc endpoint_hold {pin} {
  set worst 1e9
  foreach corner {ss ff} {
    set ends [find_timing_paths -path_delay min -scenes $corner -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
      set worst [expr {min($worst, [sta::time_sta_ui [[lindex $ends 0] slack]])}]
    }
  }
  return $worst
}
set hold_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set candidates {}
  foreach corner {ff ss} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 -endpoint_path_count 1 \
                        -slack_max $hold_target -sort_by_slack] {
      lappend candidates [list [$path_end pin] [data_path_cells $path_end]]
    }
  }
  if {[llength $candidates] == 0} break
  set kept 0
  foreach candidate $candidates {
    lassign $candidate end_pin cells
    foreach cell $cells {
      set before [endpoint_hold $end_pin]
      if {$before >= $hold_target} break
      set old [get_property $cell ref_name]
      set slower [next_flavour $old slower]
      if {$slower eq ""} continue
      set master [$db findMaster $slower]
      if {$master eq "NULL"} continue
      set inst [sta::sta_to_db_inst $cell]
      set setup_before [worst_slack ss max]
      $inst swapMaster $master
      if {[endpoint_hold $end_pin] > $before + 0.1 && [worst_slack ss max] >= min($setup_before, $setup_target)} {
        incr kept
      } else {
        $inst swapMaster [$db findMaster $old]
      }
    }
  }
  incr hold_swaps $kept
  puts [format "hold round %d: %d endpoints under %.1f ps, %d cells made slower, worst hold %.1f ps" \
    $round [llength $candidates] $hold_target $kept [worst_hold]]
  if {$kept == 0} break
}
report_corner_slack
set hold [worst_hold]
puts [format "worst hold slack %.1f ps" $hold]
# A hold miss that step 3 leaves goes to the sign-off, which judges it with its own extraction: its
# buffers would need the whole level routed again (1 h 16 min at fourteen threads for the top's third
# pass).
if {$hold < 0.0} {
  puts [format "WARNING: hold misses by %.1f ps on the routed level, which this stage does not repair" $hold]
  report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end

# 4. Slew (the top). Where a pin's slew at SS or FF on the extracted wires is over the target, the
# driver of its net is made one flavour faster (R to L to SL), one change at a time, up to twice; a
# change stays only if the worst slew over the net's loads falls, the worst hold at either corner
# stays above the floor (or where it was) and the worst setup at SS at the setup target (or where it
# was). The target is 40 ps under the limit of 320 ps, as a margin for the sign-off's own extraction.
# A flavour changes the driver's own transition only, so a net whose slew comes from its wire, such
# as a long net with many loads, keeps it. Every wire stays; the pins left over the target are
# printed, and the sign-off's electrical check judges them.
set slew_target [expr {[info exists ::env(SLEW_TARGET)] ? $::env(SLEW_TARGET) : 280.0}]
# the pins over a slew limit of limit_ps at either corner, from the timer's report
proc slew_violators {limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      error "slew report line not parsed: $line"
    }
  }
  return [lsort -unique $pins]
}
# the net of a pin, or of a port (a name with no hierarchy divider), which the top's net of that
# name joins
proc net_of {name} {
  if {[string first / $name] < 0} {
    return [get_nets $name]
  }
  return [get_nets -of_objects [get_pins $name]]
}
proc pin_or_port {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}
# the worst slew at either corner over a net's input pins and the given pins or ports, in ps
proc net_worst_slew {net names} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  foreach name $names {
    set worst [expr {max($worst, [get_property [pin_or_port $name] slew_max])}]
  }
  return $worst
}
set slew_swaps 0
if {$level eq "sortie_pcl"} {
  for {set round 1} {$round <= 2} {incr round} {
    set pins [slew_violators $slew_target]
    if {![llength $pins]} break
    set over [dict create]
    foreach pin $pins {
      dict lappend over [get_full_name [net_of $pin]] $pin
    }
    set nets [dict keys $over]
    set kept 0
    foreach net_name $nets {
      set net [get_nets $net_name]
      set names [dict get $over $net_name]
      set driver_pins [get_pins -of_objects $net -filter "direction==output"]
      if {[llength $driver_pins] != 1} continue
      set cell [get_cells -of_objects $driver_pins]
      set old [get_property $cell ref_name]
      set faster [next_flavour $old faster]
      if {$faster eq "" || [$db findMaster $faster] eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst $cell]
      set slew_before [net_worst_slew $net $names]
      set hold_before [worst_hold]
      set setup_before [worst_slack ss max]
      $inst swapMaster [$db findMaster $faster]
      set slew_after [net_worst_slew $net $names]
      if {$slew_after < $slew_before - 0.1 && [worst_hold] >= min($hold_before, $hold_floor)
          && [worst_slack ss max] >= min($setup_before, $setup_target)} {
        puts [format "  slew %s: %s -> %s, worst slew %.1f to %.1f ps" $net_name $old $faster $slew_before $slew_after]
        incr kept
      } else {
        $inst swapMaster [$db findMaster $old]
      }
    }
    incr slew_swaps $kept
    puts [format "slew round %d: %d pins on %d nets over %.1f ps, %d drivers made faster" \
      $round [llength $pins] [llength $nets] $slew_target $kept]
    if {$kept == 0} break
  }
  set left [slew_violators $slew_target]
  puts [format "pins over the slew target of %.1f ps: %d; over the limit of 320 ps: %d" \
    $slew_target [llength $left] [llength [slew_violators 320]]]
  foreach pin $left {
    puts [format "  %s %.1f ps" $pin [get_property [pin_or_port $pin] slew_max]]
  }
  report_corner_slack
}

# Write each cell whose master changed, with its new master; each is a flavour swap.
set channel [open $build_dir/eco_swaps.txt w]
puts $channel "# Generated by flow/flavour.tcl: instance and new master of each threshold flavour swap"
set count 0
foreach inst [$block getInsts] {
  set old [dict get $original [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old ne $new} {
    if {![same_layout $old $new]} {
      error "[$inst getName] changed from $old to $new, which is no flavour swap"
    }
    puts $channel [list [$inst getName] $new]
    incr count
  }
}
close $channel
puts "$count flavour swaps written to $build_dir/eco_swaps.txt ($data_swaps in step 1b, $clock_swaps in step 2, $hold_swaps in step 3, $slew_swaps in step 4)"
