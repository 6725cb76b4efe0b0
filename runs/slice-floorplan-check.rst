Floorplan check on a bad input
==============================

``scripts/check_floorplan.tcl`` holds the placed slice and the flow's settings to the floorplan and
scan targets: the starting utilization, the macros' orientation and pairing, the keep-out around
macros, the padding, the pin edge and layer, the scan flops and the routing layers. You run it
with ``make check-slice``, and it exits with 1 on any failure.

To see it fail, a copy of the placed slice had the third leaf macro turned to R180 in place, which
the plan forbids, with this OpenROAD script::

    read_db build/pcl_slice/place.odb
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[string match {*u_leaf.g_macro*2*} [$inst getName]]} { set macro $inst }
    }
    set box [$macro getBBox]
    $macro setPlacementStatus PLACED
    $macro setOrient R180
    $macro setLocation [$box xMax] [$box yMax]
    $macro setPlacementStatus FIRM
    write_db build/pcl_slice/bad_place.odb

The check, run on that copy with ``PLACED_DB=build/pcl_slice/bad_place.odb``, exited with 1::

    FAIL: u_leaf.g_macro\[2\].u_leaf.u_macro is placed R180
    pass: no cell inside the 2 um macro keep-out
    pass: 2425 padded cells keep one free site each side
    pass: 566 signal pins on the east edge on M4, core_clk at its middle
    pass: 1067 scan flops, all on scan_en
    pass: signal routing M2-M5, clock M4-M5, grid and supply pins no higher than M5
    floorplan check FAILED with 1 failures

On the placed slice itself every item passes, with a starting utilization of 50.0% and a placed
utilization of 50.6%. An earlier bad copy, made before the word macros moved to the back of their
columns, also failed the pairing item for the second leaf, whose partner had turned away.

The other items were not each broken on purpose. The padding item found no fault on the placed
slice, and the same rows pass through it on every run.
