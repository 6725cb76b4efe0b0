# Top: the last hold and design rule misses repaired on the routed database, by ECO
#
# The routed top of clean run 5 missed hold by 5.5 ps at FF on scan inputs of the update engine and
# had 16 pins over the slew limit at SS, both left by the global route stage's last whole route. A
# repair there means routing the top again from the start (73 min of detailed route), and the route
# moves the slack again. This stage repairs them on the extracted wires of the routed top instead,
# and routes only the nets that the repair touched: every cell that was there stays where it is
# (LOCKED while the new and resized cells are legalized), the wires of the nets whose pins changed
# or moved go, the global router gives those nets new guides in its incremental mode, and the
# detailed router routes them among the kept wires. With nothing to repair the database passes on
# unchanged.
#
# Two earlier tries at routing only the touched nets failed (flow/flavour.tcl): on the slice 400,000
# markers and at the top 1.45 million, where cells around five grown cells were legalized free and
# their wires kept. Here no cell but a new or resized one may move, and every net of a moved cell
# loses its wire.

source flow/setup.tcl
source flow/parasitics.tcl
open_top_stage $build_dir/6_route.odb
set block [ord::get_db_block]
apply_padding
set ::clock_tree_built 1
proc read_level_constraints {} {
  global constraints
  read_constraints $constraints
  set_max_transition 320 [current_design]
}
read_level_constraints

# nets that share their name with an instance get one of their own (rename_nets_apart in
# flow/setup.tcl)
rename_nets_apart

# Time the routed wires as extracted; the constraints are read again then, as in flow/flavour.tcl.
annotate_extracted $build_dir/route.spef
read_level_constraints
report_corner_slack

# The hold slack below which the stage repairs, and the margin of the repair, in ps. The stage's
# extraction read the same worst hold as the sign-off on run 5's routed top (-5.5 ps at FF).
set hold_target 3.0
set hold_margin 10.0
proc worst_hold {} {
  expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]],
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}
}
# Design rules are judged with the scan enable and mode free, as at the global route.
proc drv_count {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  return $count
}
set hold_before [worst_hold]
set drv_before [drv_count]
puts [format "before the ECO: worst hold %.1f ps, %d slew and capacitance violations" $hold_before $drv_before]
report_check_types -max_slew -max_capacitance -violators

if {$hold_before >= $hold_target && $drv_before == 0} {
  puts "ECO: nothing to repair, the routed database passes on unchanged"
  puts "detailed route after the ECO: 0 markers (no net rerouted)"
  write_db $build_dir/6_eco.odb
  exit
}

# Every cell's master and place before the repair; every placed cell locked.
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The resizer's changes reach the global router, which holds no routes of a database read from disk
# and crashes on them unless its incremental mode is open (flow/eco.tcl).
global_route -start_incremental

if {$drv_before} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  if {[catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    error "design rule repair on the routed top stopped: $message"
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}
if {[worst_hold] < $hold_target} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
  set_dont_use $dont_use_cells
}

# New and resized cells are legalized among the locked ones.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
puts "ECO: [llength $changed] cells new or resized"
detailed_placement
check_placement -verbose

# Every cell that moved or changed loses the wires of all its signal nets, as does every net whose
# pins changed (a buffer's input and output nets).
set touched [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
      continue
    }
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# The cells locked here are placed again; what the database had fixed (the slices, the macros)
# stays so.
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "ECO: $moved cells of the database moved or resized, [dict size $touched] nets touched, $destroyed wires taken up"
global_route -end_incremental -congestion_report_file $build_dir/top_eco.congestion.rpt

set_routing_layers -signal M1-M7
detailed_route -output_drc $build_dir/top_eco.drc.rpt -droute_end_iter 64 -verbose 1
set markers 0
if {[file exists $build_dir/top_eco.drc.rpt]} {
  set channel [open $build_dir/top_eco.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "detailed route after the ECO: $markers markers"

# Every net with two or more pins must have its wire.
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "[llength $open_nets] nets have no wire after the ECO, first [lindex $open_nets 0]"
}
connect_supplies
write_db $build_dir/6_eco.odb

# Time the new wires. The extraction drops the router's patches, so it comes after the write.
annotate_extracted $build_dir/top_eco.spef
read_level_constraints
report_corner_slack
set hold_after [worst_hold]
set drv_after [drv_count]
puts [format "after the ECO: worst hold %.1f ps, %d slew and capacitance violations" $hold_after $drv_after]
report_check_types -max_slew -max_capacitance -violators
if {$markers} {
  error "detailed route after the ECO left $markers markers"
}
