# Hand-off views of the block

source flow/setup.tcl
source flow/parasitics.tcl
source flow/timing_model.tcl
source flow/early_model.tcl
set view $::env(VIEW)
set out_dir $::env(HANDOFF_DIR)
set views_dir $::env(VIEWS_DIR)
file mkdir $out_dir

read_db $build_dir/final.odb
set block [ord::get_db_block]

# Return a rectangle {x0 y0 x1 y1} less a list of holes, as rectangles. The region is cut into slabs
# at the holes' edges, and a rectangle grows along x while its free interval stays the same.
proc subtract_boxes {region holes} {
  lassign $region region_x0 region_y0 region_x1 region_y1
  set inside {}
  set edges [list $region_x0 $region_x1]
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1
    if {$x1 <= $region_x0 || $x0 >= $region_x1 || $y1 <= $region_y0 || $y0 >= $region_y1} continue
    set x0 [expr {max($x0, $region_x0)}]
    set x1 [expr {min($x1, $region_x1)}]
    lappend inside [list $x0 [expr {max($y0, $region_y0)}] $x1 [expr {min($y1, $region_y1)}]]
    lappend edges $x0 $x1
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  set growing {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set cuts {}
    foreach hole $inside {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend cuts [list $y0 $y1]
      }
    }
    set free {}
    set y $region_y0
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut y0 y1
      if {$y0 > $y} {
        lappend free [list $y $y0]
      }
      set y [expr {max($y, $y1)}]
    }
    if {$y < $region_y1} {
      lappend free [list $y $region_y1]
    }
    set next {}
    foreach interval $free {
      dict set next $interval [expr {[dict exists $growing $interval] ? [dict get $growing $interval] : $left}]
    }
    dict for {interval start} $growing {
      if {![dict exists $next $interval]} {
        lappend rects [list $start [lindex $interval 0] $left [lindex $interval 1]]
      }
    }
    set growing $next
  }
  dict for {interval start} $growing {
    lappend rects [list $start [lindex $interval 0] $region_x1 [lindex $interval 1]]
  }
  return $rects
}

switch $view {
  abstract {
    # The tool's -bloat_occupied_layers gives the pins and one obstruction over the outline on every
    # layer that the block uses. Its obstructions cover the pins, which the chip's router then can't
    # reach, and the reserved M7 tracks, so they are formed again below.
    set tool_lef $out_dir/sortie_pcl.tool.lef
    write_abstract_lef -bloat_occupied_layers $tool_lef
    set channel [open $tool_lef]
    set text [read $channel]
    close $channel
    if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body_at]} {
      error "$tool_lef has no OBS section"
    }

    # keep the tool's entries of layers that carry no routing
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set kept {}
    set used {}
    foreach {entry name rects} [regexp -all -inline {    LAYER (\S+) ;\n((?:     RECT [^\n]*\n?)*)} [string range $text {*}$body_at]] {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL"} {
        error "$tool_lef obstructs an unknown layer $name"
      }
      if {[$layer getType] eq "ROUTING"} {
        lappend used $name
      } else {
        append kept [string trimright $entry \n] \n
      }
    }
    puts "layers that the block uses: [join $used { }]"

    # Clear each pin by one pitch of its layer. A supply pin's clearance runs the whole height, so
    # that the chip's straps can come onto it from the north or south.
    set die [$block getDieArea]
    set clearances {}
    foreach bterm [$block getBTerms] {
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          set pitch [$layer getPitch]
          if {$supply} {
            set hole [list [expr {[$box xMin] - $pitch}] [$die yMin] [expr {[$box xMax] + $pitch}] [$die yMax]]
          } else {
            set hole [list [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
                        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
          }
          dict lappend clearances [$layer getName] $hole
        }
      }
    }

    # Leave every reserved M7 track open over the whole height, with the band that the
    # manufacturability check gives it (half a wire and one spacing each side of its centre), and
    # obstruct M7 in strips between the bands.
    set m7 [$tech findLayer M7]
    set band [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set origin [expr {round(0.016 * $dbu)}]
    set step [expr {round(0.256 * $dbu)}]
    set strips {}
    set left [$die xMin]
    set reserved 0
    for {set x $origin} {$x + [$m7 getWidth] / 2 <= [$die xMax]} {incr x $step} {
      if {$x - $band > $left} {
        lappend strips [list $left [$die yMin] [expr {$x - $band}] [$die yMax]]
      }
      set left [expr {$x + $band}]
      incr reserved
    }
    if {$left < [$die xMax]} {
      lappend strips [list $left [$die yMin] [$die xMax] [$die yMax]]
    }
    puts [format "%d reserved M7 tracks left open, %.3f um wide, M7 obstructed in %d strips" $reserved \
            [expr {2.0 * $band / $dbu}] [llength $strips]]

    # Write the routing layers' obstructions less the pin clearances. The M7 strips stand for the
    # block's minimum-width wires on the three tracks between, and carry that width as their design
    # rule width. Without it the kit's spacing table asks 0.072 um from a strip as wide as these, and
    # the reserved tracks could not be used.
    set obstructions {}
    foreach name $used {
      set layer [$tech findLayer $name]
      set regions [expr {$name eq "M7" ? $strips : [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]}]
      set holes [expr {[dict exists $clearances $name] ? [dict get $clearances $name] : {}}]
      set rects {}
      foreach region $regions {
        lappend rects {*}[subtract_boxes $region $holes]
      }
      append obstructions "    LAYER $name"
      if {$name eq "M7"} {
        append obstructions [format " DESIGNRULEWIDTH %.3f" [expr {[$layer getWidth] / double($dbu)}]]
      }
      append obstructions " ;\n"
      foreach rect $rects {
        append obstructions [format "     RECT  %s ;\n" [join [lmap value $rect {format %.3f [expr {$value / double($dbu)}]}] " "]]
      }
      puts "$name: [llength $rects] obstruction rectangles, [llength $holes] pin clearances"
    }
    set text [string replace $text {*}$body_at [string trimright "$kept$obstructions" \n]]
    set channel [open $out_dir/sortie_pcl.lef w]
    puts -nonewline $channel $text
    close $channel
    file delete $tool_lef

    write_verilog -remove_cells {TAPCELL* FILLER*} $out_dir/sortie_pcl.v
    file copy -force $build_dir/../pcl_slice/final.v $out_dir/pcl_slice.v
    puts "wrote $out_dir/sortie_pcl.lef, sortie_pcl.v and pcl_slice.v"
  }
  slow -
  fast {
    # Load one corner only. With both loaded, every view gets the slow clock-to-output.
    set tag [dict get {slow SS fast FF} $view]
    foreach vt {LVT RVT SLVT} {
      foreach family [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_$family
      }
    }
    foreach macro $macro_names {
      read_liberty $lib_dir/$macro.lib
    }
    read_liberty $views_dir/pcl_slice_$view.lib

    # The edges at the ports, in ps, of the BUFx4_ASAP7_75t_R that the block's constraints put on
    # every input. core_clk takes the buffer's output transition into the trunk's first buffer
    # (BUFx12f, 2.3 fF) over about 4 um of wire: 20.0 ps at SS and 10.2 ps at FF on run 4's routed
    # top. fabric_clk had been taken alike without a measurement, and the routed top gave it 59.1
    # and 27.4 ps: with 22 and 10 ps the AHB-Lite groups read up to 3.0 ps better on the model than
    # on the block. The data inputs span the edges that the buffer gives the ports of the placed
    # block (scan_mode, with the largest load, the slowest). Setup is formed on the slowest data
    # edge and hold on the fastest. Each clock pin carries its edge as its max_transition, and make
    # handoff-check prints the routed block's own edges, which must lie within these.
    switch $view {
      slow {
        set clock_slews {core_clk 22 fabric_clk 62}
        set input_slew_max 50
        set input_slew_min 13
      }
      fast {
        set clock_slews {core_clk 11 fabric_clk 29}
        set input_slew_max 25
        set input_slew_min 5
      }
    }

    # Drop the input drivers, which write_timing_model would count into every arc through the
    # clock port, and give every input the driver's edge instead. The chip's own constraints set
    # the drivers.
    set channel [open $constraints]
    set lines [split [read $channel] \n]
    close $channel
    # One file a view: the views run side by side under make -j, and with one file shared, a slow
    # hand-off view was once formed from the fast view's edges (clock-to-output 2.8 ps low).
    set view_sdc $out_dir/sortie_pcl_$view.views.sdc
    set channel [open $view_sdc w]
    puts $channel "# Generated by flow/handoff.tcl from $constraints"
    foreach line $lines {
      if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $channel $line
      }
    }
    dict for {clock slew} $clock_slews {
      puts $channel "set_input_transition $slew \[get_ports $clock\]"
    }
    puts $channel "set_input_transition -max $input_slew_max \[all_inputs -no_clocks\]"
    puts $channel "set_input_transition -min $input_slew_min \[all_inputs -no_clocks\]"
    close $channel
    set ::clock_tree_built 1
    read_constraints $view_sdc

    # time the routed block with its extracted wires
    set spef $out_dir/sortie_pcl_$view.timing.spef
    annotate_extracted $spef
    report_worst_slack -max
    report_worst_slack -min

    # write_timing_model sets the SDC's derates aside while it forms the arcs, so its setup and hold
    # checks come out smaller than the block's own sign-off counts them. Form each input's check as
    # the block times it with the derates, to be written into the model below.
    set checks [derated_input_checks]

    # An input that only set_max_delay -ignore_clock_latency bounds (core_rst_n) gets no credit for
    # the clock latency inside the block, since the block's own timing ignores it too: its setup
    # check is the data delay to the register plus the register's check.
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      if {[dict exists $checks $name]} continue
      foreach rf {rise fall} {
        set worst ""
        foreach end [find_timing_paths -${rf}_from $port -path_delay max -group_path_count 20 -endpoint_path_count 1] {
          if {![$end is_path_delay]} continue
          set path [$end path]
          set check [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival] + [$end margin]}]]
          if {$worst eq "" || $check > $worst} {
            set worst $check
          }
        }
        if {$worst ne ""} {
          dict set checks $name $rf setup $worst
        }
      }
      if {[dict exists $checks $name]} {
        puts "$name: setup checks from its set_max_delay, with no clock latency"
      }
    }

    # write_timing_model sets the port loads aside too, but the extracted wires stay reduced with
    # those loads on them, so every clock-to-output table would count the SDC's load twice (28 ps
    # at SS for 10 fF on a routed slice output). Write the model with the outputs unloaded and the
    # parasitics read again.
    set_load 0 [all_outputs]
    foreach corner [sta::scenes] {
      read_spef -corner $corner $spef
    }
    set lib_file $out_dir/sortie_pcl_$view.lib
    write_timing_model -library_name sortie_pcl_$view -cell_name sortie_pcl $lib_file

    # write the derated checks and hold the chip to the slowest edge that they were formed on
    set changed [set_model_checks $lib_file $checks $input_slew_max [dict keys $clock_slews] $clock_slews]
    report_changed_checks $changed

    # Write the supply pins, which write_timing_model makes plain inputs, as power and ground pins
    # at the corner's voltage.
    set supplies {}
    foreach bterm [$block getBTerms] {
      switch [$bterm getSigType] {
        POWER {
          dict set supplies [$bterm getName] primary_power
        }
        GROUND {
          dict set supplies [$bterm getName] primary_ground
        }
      }
    }
    set channel [open $lib_file]
    set lines [split [read $channel] \n]
    close $channel
    set out {}
    set skipping 0
    set written {}
    foreach line $lines {
      if {$skipping} {
        set skipping [expr {![regexp {^\s*\}\s*$} $line]}]
        continue
      }
      if {[regexp {^(\s*)pin\("([^"]+)"\)\s*\{\s*$} $line -> indent name] && [dict exists $supplies $name]} {
        lappend out "${indent}pg_pin(\"$name\") \{" "${indent}  pg_type : [dict get $supplies $name];" \
          "${indent}  voltage_name : \"$name\";" "${indent}\}"
        lappend written $name
        set skipping 1
        continue
      }
      lappend out $line
      if {[regexp {^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $line -> indent voltage]} {
        dict for {name type} $supplies {
          lappend out "${indent}voltage_map (\"$name\", [expr {$type eq "primary_power" ? $voltage : 0}]);"
        }
      }
    }
    if {[llength $written] != [dict size $supplies]} {
      error "$lib_file has supply pins $written of [dict keys $supplies]"
    }
    set channel [open $lib_file w]
    puts -nonewline $channel [join $out \n]
    close $channel
    puts "power and ground pins: [expr {[llength $written] ? [join $written {, }] : "none"}]"
    puts "wrote $lib_file"

    # write_timing_model forms each clock-to-output table from the late analysis alone, so a chip
    # that times hold on it takes the block's outputs to change later than they can. Write a
    # second view for hold, read with read_liberty -min, whose tables are lowered by the block's own
    # late less early arrival at each load, measured here without derates as the model was formed.
    # The margin covers the clock pin's wire, which the model times from an ideal edge at the pin
    # and the block from its own driver: on a routed slice the lowered view still read 9.1 ps (SS)
    # and 5.5 ps (FF) above the block's early timing.
    # Both views also take the slice views' own derates of the constraints, relative to the
    # block-wide ones: on run 4's routed top, without them, scan_out read 8.6 ps (setup) and 29.9
    # ps (hold) better on the views than on the block at SS.
    set hold_margin [dict get {slow 10.0 fast 6.0} $view]
    set loads [model_loads $lib_file]
    set view_derates [slice_view_derates $constraints]
    set derated [output_arrivals $loads $view_derates]
    set arrivals [output_arrivals $loads]
    set early_file $out_dir/sortie_pcl_${view}_early.lib
    set lowered [write_early_view $lib_file $early_file $arrivals $derated $hold_margin]
    # The late tables get a margin of their own: on run 4's routed top, key_ready read setup
    # 1.45 ps (SS) and 2.41 ps (FF) better on the model than on the block, against the read-back's
    # limit of 1 ps. The likely cause, the output's own wire, which the model lumps into one load at
    # the pin, was not traced. The margin makes every output's setup that much pessimistic.
    set late_margin 3.0
    raise_late_view $lib_file $arrivals $derated $late_margin
    set groups {}
    dict for {pin range} $lowered {
      regsub {\[\d+\]$} $pin {} group
      lassign $range least most
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] known_least known_most
        set least [expr {min($least, $known_least)}]
        set most [expr {max($most, $known_most)}]
      }
      dict set groups $group [list $least $most]
    }
    puts "clock-to-output lowered for hold, margin $hold_margin ps included:"
    foreach group [lsort [dict keys $groups]] {
      puts [format "  %-14s %6.1f to %6.1f ps" $group {*}[dict get $groups $group]]
    }
    file delete $view_sdc $spef
    puts "wrote $early_file"
  }
  constraints {
    # Write the functional constraints as the tree resolves them, drivers included, so that the
    # chip needs no script of this project to read them.
    read_libraries
    foreach {corner view} {ss slow ff fast} {
      read_liberty -corner $corner $views_dir/pcl_slice_$view.lib
    }
    set ::clock_tree_built 1
    read_constraints $constraints
    write_sdc -no_timestamp $out_dir/sortie_pcl.sdc
    puts "wrote $out_dir/sortie_pcl.sdc"
  }
  parasitics {
    # Extract each level on its own, the slice once for its four copies. The kit has one set of
    # extraction rules, so one SPEF serves both corners.
    read_libraries
    if {$level eq "sortie_pcl"} {
      foreach {corner view} {ss slow ff fast} {
        read_liberty -corner $corner $views_dir/pcl_slice_$view.lib
      }
    }
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/$level.spef
    puts "wrote $out_dir/$level.spef"
  }
  default {
    error "unknown view $view"
  }
}
