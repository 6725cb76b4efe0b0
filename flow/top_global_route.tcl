# Top global route and repair

source flow/setup.tcl
source flow/clock.tcl
source flow/top_clock.tcl
open_top_stage $build_dir/4_cts.odb
apply_padding
set ::clock_tree_built 1
read_constraints $constraints

# Hold the slices' pins to the kit's slew limit as well. The slice's timing views give no limit of
# their own, so on the second pass's first global route the write data reached a slice pin at
# 754 ps of slew through 64 fF of wire, and the view's scalar setup does not see it.
set_max_transition 320 [current_design]

# The third pass's routed top had 112 pins over 320 ps at SS, up to 534 ps at a slice pin fed by a
# BUFx16f over 86 um, which the global route's estimate had kept under the limit; the scan enable of
# the update engine's gate copies ran one net of 46 loads. Flat timing across that pin was 90 ps
# worse than the slice's view judged. Design rules are repaired with a fifth of the limits in hand
# and no net longer than 60 um between repeaters.
set drv_margins {-slew_margin 20 -cap_margin 20 -max_wire_length 60}

# Take the lower layers' share down, so that the long nets between the spine and the slices run on
# M5 to M7. With 10% on every layer, a write data net to a slice pin 86 um from its repeater went
# 200 um round an SRAM on M2 and M3, 240 ps of wire at SS, while M6 was 7% used and M7 2%.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.10

# Print the time since the stage began, so that the log shows what each step costs.
set stage_start [clock seconds]
proc step_done {label} {
  puts [format "step %-44s %6d s" $label [expr {[clock seconds] - $::stage_start}]]
}

# Legalize the cells that a repair added or resized and route only the nets that the moves
# changed, so that every other route, the clock nets' above all, stays as the first route laid it.
# Clean runs 6 and 7 routed the whole top again after each round from one clock tree database: each
# whole route laid the clock nets anew and moved the slice pins and the spine by up to 40 ps (slice
# pins 242.2-274.1 ps in run 6, slice 3 at 226.3 against 262.3-267.0 in run 7), and run 7 ended at
# setup -117.3 ps against run 6's -60.8. The repairs themselves route the nets that they change as
# they go, on the global route's estimates. The estimates are then taken from placement and from the
# routes again, since nets changed inside an incremental route leave the estimator with nets marked
# invalid (EST-0104 at the next repair, balance_clock_on_routes in flow/top_clock.tcl). Clean run 4
# had stopped in an incremental route that enclosed a setup repair (GRT-0228); the repairs here stand
# outside it. With opened 1 the incremental route is already open (repair_hold_on_routes).
proc route_legalized {report {opened 0}} {
  if {!$opened} {
    global_route -start_incremental
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
  check_placement -verbose
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  clock_arrivals $::slice_latency $::slices
}

# The worst tenth of the nets by slack is routed first in the congestion passes. This is the
# stage's only whole route.
set report $build_dir/global_route.congestion.rpt
file delete $report
global_route -congestion_report_file $report -critical_nets_percentage 10 -verbose
estimate_parasitics -global_routing
report_corner_slack
step_done "whole route"

# Balance the clock on the routed wires once, before the repairs, so that the hold repair and the
# detailed route see the clock that the routes give (balance_clock_on_routes in flow/top_clock.tcl).
set slices [slice_instances]
set slice_latency [read_slice_latency $::env(VIEWS_DIR)]
balance_clock_on_routes $slice_latency $slices first $constraints
step_done "clock balance"

# Repair design rules and setup on the routed wires, with the scan enable and mode free while the
# design rules are repaired, as at placement. Setup has a margin of 20 ps for the detailed route.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design {*}$drv_margins
set_case_analysis 0 [get_ports {scan_en scan_mode}]
step_done "design rule repair"
route_legalized $report
report_corner_slack
step_done "legalized and routed"
repair_timing -setup -setup_margin 20 -repair_tns 100
step_done "setup repair"
route_legalized $report
report_corner_slack
step_done "legalized and routed"

# Setup is repaired once more, with 10 ps, on the routes that the first repair left.
repair_timing -setup -setup_margin 10 -repair_tns 100
step_done "setup repair"

# Repair design rules on the final routes with the margins, once whatever the count of violations
# over the limits, and again while any is left, up to twice in all. E11 counted only pins over the
# limits and so left nets between the margin and the limit: the 87-load decode net of
# u_action_table.read_rule_id[1] and a 12-load net on a BUFx2 reached 350 and 354 ps at the sign-off
# once routed (limit 320). No wire length limit here: with the 60 um limit, E11's one round for 23
# slew violations split 763 more nets whose routes had grown past it, and setup went from -56.4 ps
# (total -58.1 ps) to -57.0 ps (total -4,268 ps). Then balance the clock again on the final routes.
for {set round 0} {$round < 2} {incr round} {
  set violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "design rule violations on the routes: $violations"
  if {$round > 0 && $violations == 0} break
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  route_legalized $report
  step_done "design rule repair $round"
}
report_corner_slack
balance_clock_on_routes $slice_latency $slices final $constraints
step_done "clock balance"

# Hold last, on the final clock, with a margin, since a hold repair on the routed top means routing it
# again from the start (3 h 40 min in the first pass). The margin is 25 ps: with 5 the fourth pass left
# +5.3 ps at FF here and -1.2 ps on four scan inputs once routed and extracted, and with 10 the whole
# route and the detailed route took hold from +10 to -1.0 and -7.3 ps in run 4 and to -2.7 and -7.2 ps
# in clean run 5. In E11 the hold repair came before the design rule loop, whose 820 buffers then
# took hold at FF from +6.2 to -26.5 ps, and the routed top missed by 20.3 ps on update engine scan
# inputs. The repair keeps 10 ps of setup: E11's hold buffers on scan_in[6] left its path into slice
# 0 at -8.6 ps once routed.
#
# The repair times on the global route's parasitics read back as SPEF, with new and changed nets on
# placement estimates. Timed on the global route itself, each trial routes its nets again: on clean
# run 7's clock tree database (E11) it took 87 minutes for 23 buffers and stopped at +11.8 ps; read
# back as SPEF (E12b) it took 4 minutes for 1,762 buffers and reached the margin. The global router's
# incremental mode is opened before the repair, so that it learns of the nets that the repair makes:
# opened after it (E12b), the legalization stopped with signal 11 in GlobalRouter::addDirtyNet. The
# nets are renamed apart from instances first, since the SPEF names them after instances otherwise
# (STA-1652), and the read-back must time within 5 ps of the global route.
proc repair_hold_on_routes {margin report} {
  global build_dir dont_use_cells
  rename_nets_apart
  set spef $build_dir/global_route_hold.spef
  estimate_parasitics -placement
  estimate_parasitics -global_routing -spef_file $spef
  set before [corner_worst_slacks]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner [file rootname $spef]_$corner.spef
  }
  set after [corner_worst_slacks]
  puts "worst slacks on the global route: $before"
  puts "worst slacks on its parasitics read back as SPEF: $after"
  foreach key [dict keys $before] {
    if {abs([dict get $before $key] - [dict get $after $key]) > 5.0} {
      error "global route parasitics read back as SPEF time $key at [dict get $after $key] ps, against [dict get $before $key] ps"
    }
  }
  global_route -start_incremental
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $margin -setup_margin 10 -repair_tns 100
  set_dont_use $dont_use_cells
  route_legalized $report 1
}

# the worst setup and hold slack at each corner, in ps
proc corner_worst_slacks {} {
  set slacks [dict create]
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      dict set slacks $corner/$check [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  return $slacks
}

# A second round where the first falls short: in E13 (the same repair on E11's database after its
# setup repairs) the first round inserted 1,395 buffers in 5 minutes and left hold at FF at -2.4 ps
# on the routes, one endpoint, since the repair timed its new nets on placement estimates.
for {set round 0} {$round < 2} {incr round} {
  repair_hold_on_routes 25 $report
  step_done "hold repair $round, legalized and routed"
  set worst_hold [expr {min([dict get [corner_worst_slacks] ss/hold], [dict get [corner_worst_slacks] ff/hold])}]
  puts [format "worst hold on the routes after round %d: %.1f ps" $round $worst_hold]
  if {$worst_hold >= 20.0} break
}
# The pins over the limits, and those over the slew margin's 256 ps, on the present routes.
proc design_rule_counts {} {
  set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_max_transition 256 [current_design]
  set near [sta::max_slew_violation_count]
  set_max_transition 320 [current_design]
  return [list $over $near]
}

# The signal nets that drive more than max_loads loads, each as {net loads}, a load as {x y iterm}.
# Nets of the clock tree, and nets with a port, are left out, as are nets that reach a clock pin.
proc nets_over_fanout {max_loads} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    if {[llength [$net getITerms]] <= $max_loads} continue
    set drivers 0
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          set clock 1
        }
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$drivers == 1 && !$clock && [llength $loads] > $max_loads} {
      lappend found [list $net $loads]
    }
  }
  return $found
}

# Split each signal net of more than max_loads loads: its loads fall into groups of at most
# group_loads within group_span um of half perimeter (spatial_groups in flow/clock.tcl), and each
# group gets a buffer of its own at its middle, driven by the net's driver, so that every load is one
# buffer further from it. The global route's incremental mode must be open.
proc split_large_nets {max_loads group_loads group_span buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set nets 0
  set buffers 0
  foreach item [nets_over_fanout $max_loads] {
    lassign $item net loads
    foreach group [spatial_groups $loads $group_loads $group_span] {
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set name "split_[$net getName]_$buffers"
      set buffer [odb::dbInst_create $block $master $name]
      set group_net [odb::dbNet_create $block "${name}_net"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $group_net
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr buffers
    }
    incr nets
  }
  puts "nets of more than $max_loads loads split: $nets, with $buffers buffers"
}

# Split the nets of more than 32 loads once the hold repair is done, ahead of the design rule repairs
# below, which then see the new nets. The global route's estimates do not see what the detailed
# router makes of such a net inside a dense group of cells. On run 9's routed top the inverted core
# reset into 95 clock gate enable copies (a BUFx24, 56 ps of slew at its output) was laid as 217 um
# of M2 to M4 with 482 vias inside 36 by 24 um, and its loads read 364 ps of slew at FF on the flow's
# extraction (limit 320); a BUFx6f into 86 OR3 inputs read 336 ps. On the global route's estimates
# both stood under 256 ps. Every net of more than 32 loads had at least 79 ps of setup slack at SS
# there, and one buffer costs some 40 ps. The resizer's own fanout repair (set_max_fanout 32 and
# repair_design) was tried on run 9's global route database: it hung the loads on chains of BUFx2,
# up to six deep, and took the worst setup at SS from -100.4 to -382.6 ps on placement estimates
# (reset into the enable copies).
global_route -start_incremental
split_large_nets 32 24 30.0 BUFx6f_ASAP7_75t_R
route_legalized $report 1
report_corner_slack
step_done "nets of many loads split"

# The hold buffers load the nets that they hang on and drive nets of their own, which the hold repair
# times on placement estimates. So design rules are repaired after the hold repair with the margins,
# whatever the count over the limits: a net left between the margin and the limit on the global
# route can pass the limit once detail-routed. Where that repair takes hold under 15 ps, hold is
# repaired again and design rules after it, up to three rounds, so the stage ends on a design rule
# repair.
for {set round 0} {$round < 3} {incr round} {
  lassign [design_rule_counts] over near
  puts [format "design rule repair %d: %d pins over the limits, %d over 256 ps of slew" $round $over $near]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 20 -cap_margin 20
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  route_legalized $report
  step_done "design rule repair $round after the hold repair"
  set worst_hold [expr {min([dict get [corner_worst_slacks] ss/hold], [dict get [corner_worst_slacks] ff/hold])}]
  lassign [design_rule_counts] over near
  puts [format "after it: %d pins over the limits, %d over 256 ps of slew, worst hold %.1f ps" $over $near $worst_hold]
  if {$worst_hold >= 15.0 || $round == 2} break
  repair_hold_on_routes 25 $report
  step_done "hold repair [expr {$round + 2}], legalized and routed"
}
puts "design rule violations on the routes at the end: [lindex [design_rule_counts] 0]"
puts "nets over 32 loads at the end: [llength [nets_over_fanout 32]]"

# report
report_corner_slack
report_clock_skew
clock_arrivals $slice_latency $slices
report_design_area
set reports $build_dir/global_route
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -format end > $reports.setup.rpt
report_checks -path_delay max -scenes ss -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew input_pin} -digits 1 >> $reports.setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -format end > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

check_constraints
connect_supplies
write_db $build_dir/5_global_route.odb
