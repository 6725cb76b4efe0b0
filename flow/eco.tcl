# Hold repair on the routed database and fill

source flow/setup.tcl
source flow/parasitics.tcl
source flow/clock.tcl
source flow/eco_clock.tcl
switch $level {
  pcl_slice {
    set routed_db $build_dir/route.odb
    open_stage $routed_db
    set top_layer M5
  }
  sortie_pcl {
    set routed_db $build_dir/6_route.odb
    open_top_stage $routed_db
    set top_layer M7
  }
}
set block [ord::get_db_block]
apply_padding
set ::clock_tree_built 1
read_constraints $constraints

# nets that share their name with an instance get one of their own (rename_nets_apart in
# flow/setup.tcl)
rename_nets_apart

# Time the routed wires as extracted. The constraints are read again then: their port budgets count
# from the register whose clock arrives nearest the mean (at_mean_arrival), chosen when the file is
# read, and chosen on unextracted wires that pin arrived 15.6 ps before the extracted mean. The
# fourth pass's kept run read +1.7 ps of setup at SS so, where the sign-off read -13.8 ps on the same
# database (core_rst_n into the leaf stage); read again, the flow read -13.8 ps too.
annotate_extracted $build_dir/route.spef
read_constraints $constraints
report_corner_slack

# The resizer's changes reach the global router, which holds no routes of a database read from disk
# and crashes on them (signal 11 in GlobalRouter::addDirtyNet) unless its incremental mode is open.
global_route -start_incremental

# Balance the slice's routed tree on the extracted wires, where its leaves are more than 30 ps apart,
# ahead of the setup and hold repairs, which then see the balanced tree, and in the same reroute.
# The top's tree is balanced to the routed slice's views at its own clock tree stage. BUFx2 adds
# about 16 ps at SS beside its driver.
# On the fourth pass the balance (246 buffers) took the routed slice's setup from -3.7 to -37.9 ps,
# which the flavour repair did not win back, and the third pass's balanced slice still measured
# 69.0 ps of skew once routed again; the routed leaves spread 61.8 ps without it. It runs only with
# ROUTED_BALANCE=1.
set hold_eco [expr {[info exists ::env(HOLD_ECO)] ? $::env(HOLD_ECO) : 1}]
set routed_balance [expr {[info exists ::env(ROUTED_BALANCE)] ? $::env(ROUTED_BALANCE) : 0}]
set balanced 0
if {$hold_eco && $routed_balance && $level eq "pcl_slice"} {
  set balanced [balance_routed_sinks core_clk 30.0 16.0]
  if {$balanced} {
    detailed_placement
  }
  report_corner_slack
}

# Repair setup by threshold flavour and size only, keeping every footprint's pins. A cell that grew
# is legalized, and the level is then routed again as for added cells. The resizer's other moves
# judge the nets they change by wire-load models here (EST-0027): with them the slice's setup went
# from -17.7 to -114.6 ps once routed again, through a cloned buffer on a clock gate enable.
set widths [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
# A margin of 25 ps allows for the second route: on the fourth pass the repair reached +11.2 ps with
# a margin of 10, and the routed slice came out at -0.6 ps.
repair_timing -setup -setup_margin 25 -repair_tns 100 -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_size_down -skip_last_gasp
set resized 0
foreach inst [$block getInsts] {
  if {[dict get $widths [$inst getName]] != [[$inst getMaster] getWidth]} {
    incr resized
  }
}
puts "setup repair changed the width of $resized cells"

# Repair slew and capacitance on the extracted wires where any is over its limit. The routing stage
# repaired them on the global route's estimates, and the second pass's routed slice still had 202
# pins over the 320 ps slew limit at SS at the sign-off; with margins at global route the fourth
# pass's routed slice had none (239.9 ps at most at SS). The repair stops with RSZ-0074 on some
# routed databases, so it runs only when there is something to repair. Margins as at global route,
# but no wire length limit here: with one of 60 um the fourth pass's first run added 126 repeaters
# on the extracted wires that no later repair judged, and the slice came out at -81.9 ps of setup
# (reset into the clock gates' enables through 12 repeaters). The scan enable and mode are set free,
# as at placement.
set cells_before_drc [llength [$block getInsts]]
unset_case_analysis [get_ports {scan_en scan_mode}]
set drv_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "slew and capacitance violations on the extracted wires: $drv_violations"
if {$drv_violations && [catch {repair_design -slew_margin 20 -cap_margin 20} message]} {
  if {![string match "*RSZ-0074*" $message]} {
    error $message
  }
  puts "design rule repair stopped ($message); the violations stay for the sign-off to judge"
}
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set drc_added [expr {[llength [$block getInsts]] - $cells_before_drc}]
puts "design rule repair added $drc_added cells"
report_check_types -max_slew -max_capacitance -max_fanout -violators
if {$resized || $drc_added} {
  detailed_placement
}

# Repair hold with the HB delay cells allowed, with every placed cell locked so that only the new
# buffers move in legalization. The repair means routing the level again from the start, and that
# reroute took the worst hold at FF down by 11.4 ps in the second pass (+7.7 ps here, -3.7 ps at the
# sign-off) and by 9.2 ps in experiment E2 (+6.6 ps before a repair with a 12 ps margin, -2.6 ps
# after the reroute, -2.1 ps at the sign-off, on response registers whose clock gate copy hangs on a
# long clock wire). So the repair runs where the worst hold is under 25 ps, with a margin of 25 ps,
# twice the larger drop. HOLD_ECO=0 leaves every level as routed.
set worst_hold [expr {min([sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] min]],
                          [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]])}]
puts [format "worst hold slack %.1f ps" $worst_hold]
set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}
set cells_before [llength [$block getInsts]]

set hold_margin 25.0
if {$hold_eco && $worst_hold < $hold_margin} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin -repair_tns 100
  set_dont_use $dont_use_cells
}
detailed_placement
foreach inst $placed {
  $inst setPlacementStatus PLACED
}
set added [expr {[llength [$block getInsts]] - $cells_before + $balanced + $drc_added}]
puts "clock balance and hold repair added $added cells"
global_route -end_incremental

# Route the whole level again where cells were added or grew. An incremental route of the touched
# nets on the routed slice left the detailed router with 400,000 markers, so the wires of every net
# go and both routers run as in the routing stages.
if {$added > 0 || $resized > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set_global_routing_layer_adjustment $signal_layers 0.10
  global_route -congestion_report_file $build_dir/eco.congestion.rpt
  set_routing_layers -signal M1-$top_layer
  detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter 64 -verbose 1
  write_db $build_dir/eco_route.odb
}

# Fill the free sites after routing, so that the router's pin access is not crowded. Each threshold
# flavour has its own implant layer, so the fillers of all three are offered.
filler_placement [concat {*}[lmap flavour {L R SL} {list FILLERxp5_ASAP7_75t_$flavour FILLER_ASAP7_75t_$flavour}]]
check_placement -verbose
connect_supplies

# Count the router's markers, which must be none.
set markers 0
if {[file exists $build_dir/eco.drc.rpt]} {
  set channel [open $build_dir/eco.drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
puts "detailed route after hold repair: $markers markers"

# flow/flavour.tcl and flow/flavour_final.tcl take this database on to the final one.
write_db $build_dir/eco.odb

# Time the routed wires. The extraction drops the router's patches, so it comes after the write.
annotate_extracted $build_dir/eco.spef
read_constraints $constraints
report_corner_slack
if {$markers} {
  error "detailed route after hold repair left $markers markers"
}
