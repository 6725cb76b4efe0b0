# Port timing of the hand-off views, for scripts/handoff_readback.tcl

set step $::env(STEP)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set design sortie_pcl
set constraints constraints/$design.func.sdc
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {ss SS ff FF} $corner]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc need {args} {
  foreach file $args {
    if {![file exists $file]} {
      fail "no file $file"
    }
  }
}

# Read the kit's cells and the spine's SRAMs at one corner.
proc read_kit {tag} {
  global lib_dir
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
}

# Group the ports by name with the bus index dropped, clocks left out: {group {direction ports}}.
proc port_groups {} {
  set groups {}
  set clocks [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    regsub {\[\d+\]$} $name {} group
    dict set groups $group direction [get_property $port direction]
    dict lappend groups $group ports $port
  }
  return $groups
}

# Print the worst setup and hold slack of each group, from its inputs or to its outputs.
proc report_group_slack {} {
  set groups [port_groups]
  foreach group [lsort [dict keys $groups]] {
    set ports [dict get $groups $group ports]
    set end [expr {[dict get $groups $group direction] eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set worst ""
      foreach path_end [find_timing_paths $end $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "slack %s %s %s" $group $side [expr {$worst eq "" ? "none" : [format %.2f $worst]}]]
    }
  }
}

# Return the late or early arrival of a clock's rising edge at a register clock pin, in ps.
proc rising_arrival {pin clock side} {
  set found ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$found eq "" || ($side eq "max" && $time > $found) || ($side eq "min" && $time < $found)} {
      set found $time
    }
  }
  $paths finish
  return $found
}

switch $step {
  ports {
    set netlist $::env(HANDOFF_DIR)/$design.v
    set slice_netlist $::env(HANDOFF_DIR)/pcl_slice.v
    need $netlist $slice_netlist
    read_kit SS
    foreach macro {fakeram_256x128 fakeram7_256x34 fakeram_256x64} {
      read_liberty $lib_dir/$macro.lib
    }
    read_verilog $slice_netlist
    read_verilog $netlist

    # stop on a cell that neither the kit nor the slice netlist defines
    sta::redirect_string_begin
    set failed [catch {link_design $design} message]
    set output [sta::redirect_string_end]
    if {$failed} {
      fail "linking $netlist: $message"
    }
    if {[regexp {Warning[^\n]*} $output line]} {
      fail "linking $netlist: $line"
    }
    foreach port [get_ports *] {
      puts "port [get_full_name $port] [get_property $port direction]"
    }
  }

  block {
    set top_dir $::env(TOP_SIGNOFF)
    set view_lib $::env(VIEWS_DIR)/pcl_slice_[dict get {ss slow ff fast} $corner].lib
    set netlist $top_dir/layout/final.v
    set spef $top_dir/parasitics/$tag.spef
    need $view_lib $netlist $spef $constraints
    read_kit $tag
    read_liberty $view_lib
    read_verilog $netlist
    link_design $design
    read_spef $spef
    set clock_tree_built 1
    read_sdc $constraints
    set_propagated_clock [all_clocks]

    # Port budgets count from the register that at_mean_arrival chose. Input delays and the
    # required time of an output's setup start from its late arrival, and hold from its early one.
    foreach clock [all_clocks] {
      set name [get_full_name $clock]
      set words [at_mean_arrival $name]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        fail "at_mean_arrival gave $name no reference pin: $words"
      }
      set pin [lindex $words [expr {$at + 1}]]
      set late [rising_arrival $pin $name max]
      set early [rising_arrival $pin $name min]
      if {$late eq "" || $early eq ""} {
        fail "no propagated arrival of $name at [get_full_name $pin]"
      }
      puts [format "reference %s %s %.3f %.3f" $name [get_full_name $pin] $late $early]
    }

    # print the edges that the constraints' drivers give the inputs
    foreach clock [all_clocks] {
      set port [get_property $clock sources]
      puts [format "edge %s %.2f %.2f" [get_full_name $port] [get_property $port slew_max] [get_property $port slew_min]]
    }
    set slowest ""
    set fastest ""
    foreach port [all_inputs -no_clocks] {
      set slow [get_property $port slew_max]
      set fast [get_property $port slew_min]
      if {$slowest eq "" || $slow > [lindex $slowest 0]} {
        set slowest [list $slow [get_full_name $port]]
      }
      if {$fastest eq "" || $fast < [lindex $fastest 0]} {
        set fastest [list $fast [get_full_name $port]]
      }
    }
    puts [format "edge data %.2f %s %.2f %s" {*}$slowest {*}$fastest]

    report_group_slack
  }

  model {
    set model_lib $::env(MODEL_LIB)
    set early_lib $::env(EARLY_LIB)
    set wrapper $::env(WRAPPER)
    need $model_lib $early_lib $wrapper $constraints
    read_kit $tag

    # read the normal view for setup and the early view for hold, as the chip reads them
    read_liberty -max $model_lib
    read_liberty -min $early_lib
    read_verilog $wrapper
    link_design ${design}_wrapper
    set block [get_cells u_block]
    if {[get_property $block ref_name] ne $design} {
      fail "u_block is no $design cell"
    }

    # check that each wrapper port meets the block pin of its own name
    foreach port [get_ports *] {
      set name [get_full_name $port]
      set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
      if {[llength $pins] != 1 || [get_full_name [lindex $pins 0]] ne "u_block/$name"} {
        fail "wrapper port $name reaches [lmap pin $pins {get_full_name $pin}]"
      }
    }

    # The model's setup and hold checks and its clock-to-output arcs already contain the block's own
    # clock latency, from its clock pin to the register. The block's budgets count from the late or
    # early arrival at its reference register (at_mean_arrival), which the wrapper lacks: there,
    # at_mean_arrival can only pick the block's clock pin, since the model's checks make the cell a
    # register. So each budget drops that reference and counts from the ideal edge, every input delay
    # made later by the block's reference arrival and every output delay earlier by it, on the same
    # side as the block's timing takes it. The two timings then differ only by the model's arcs, in
    # both directions.
    set references {}
    foreach {clock late early} $::env(REFERENCES) {
      dict set references $clock [dict create max $late min $early]
    }
    rename set_input_delay budget_input_delay
    rename set_output_delay budget_output_delay
    proc shifted_delay {command sign arguments} {
      global references
      set clock ""
      set side ""
      set positional {}
      for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
          -clock {
            set clock [lindex $arguments [incr i]]
          }
          -max -
          -min {
            set side [string range $word 1 end]
          }
          -reference_pin {
            incr i
          }
          -clock_fall -
          -rise -
          -fall -
          -add_delay -
          -network_latency_included -
          -source_latency_included {
            error "$command $arguments: $word is not read by the wrapper"
          }
          default {
            lappend positional $word
          }
        }
      }
      if {$side eq "" || ![dict exists $references $clock] || [llength $positional] != 2} {
        error "$command $arguments: a budget needs -clock of a known clock, -max or -min, a delay and ports"
      }
      lassign $positional delay ports
      set shifted [expr {$delay + $sign * [dict get $references $clock $side]}]
      $command -clock $clock -$side $shifted $ports
    }
    proc set_input_delay {args} {
      shifted_delay budget_input_delay 1 $args
    }
    proc set_output_delay {args} {
      shifted_delay budget_output_delay -1 $args
    }

    # The block's SDC names cells and pins inside the block, which the wrapper does not have.
    # Those exceptions shaped the model's checks already, so their warnings are counted and any
    # other warning stops the run. The SDC's 5% derates act on the model's clock-to-output arcs,
    # which write_timing_model formed without them, as a chip's own derates would; they leave the
    # model's setup and hold checks alone, which carry the block's derates already.
    set clock_tree_built 1
    sta::redirect_string_begin
    set failed [catch {read_sdc $constraints} message]
    set output [sta::redirect_string_end]
    if {$failed} {
      fail "reading $constraints in the wrapper: $message"
    }
    set inner 0
    foreach line [split $output \n] {
      if {$line eq ""} continue
      if {[regexp {Warning \d+: .*(pin '[^']*/[^']*' not found|no valid objects specified for)} $line]} {
        incr inner
        continue
      }
      fail "reading $constraints in the wrapper: $line"
    }
    puts "constraints read in the wrapper, $inner warnings on objects inside the block"
    set_propagated_clock [all_clocks]

    report_group_slack
  }

  default {
    fail "unknown step $step"
  }
}
