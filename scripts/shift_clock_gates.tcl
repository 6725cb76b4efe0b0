# Clock gates in shift mode, for scripts/flat_timing.tcl and scripts/view_timing.tcl
#
# In shift mode the test enable holds every clock gate open (SE at 1 through scan_mode or scan_en),
# and OpenSTA then passes no clock edge through the gate: in flat timing of run 4's top in shift
# mode, all 1,486 gates had no clock arrival at GCLK, so the registers behind them went untimed and
# the slice pins of the response and scan ports had no path at all. Held at 0 instead, the gate
# passes the clock as when enabled, which it is while the chains shift, and only adds clock gating
# checks on its functional enable. Returns the number of gates whose output has no clock arrival.
# With BREAK_GATES set, the gates are left as the constraints hold them, a wrong input that must fail.
proc open_shift_clock_gates {mode} {
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[info exists ::env(BREAK_GATES)] && $::env(BREAK_GATES) ne ""} {
    puts "fault: the clock gates are left held open by their test enable"
  } elseif {$mode eq "shift" && [llength $gates]} {
    suppress_msg 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  set unclocked 0
  foreach pin [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GCLK"] {
    # an unclocked pin reads -INF, which Tcl takes for a number
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr unclocked
    }
  }
  return $unclocked
}
