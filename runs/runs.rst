Runs
====

One row per run that decided something. WNS and TNS are setup at SS and hold is at FF, in ps, with
ideal clocks before the clock tree, propagated clocks after it, estimated wires up to global route
and extracted ones after detailed route. Area is standard-cell area unless the row says otherwise.
Overflow is the global router's
count on the placed design (the slice's floorplan runs 1 to 3 give its total overflow, the later ones
the overflowing edges of its report, which agree within a few per cent). Each run has its own
record; the slice's floorplan runs share ``slice-floorplan``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``sortie_pcl_place_first``
     - top
     - detailed placement
     - -355.7
     - -4233.8
     - 0.3
     -
     -
     - 5,067 (global placement)
   * - ``sortie_pcl_pdn``
     - top
     - power grid
     -
     -
     -
     -
     -
     -
   * - ``sortie_pcl_place``
     - top
     - detailed placement, global route
     - -354.3
     - -354.3
     - -9.3
     - 0
     -
     - 4,137
   * - ``pcl_slice_place``
     - slice
     - detailed placement
     - +4.6
     - 0
     - -12.8
     - 2,308 edges
     -
     - 11,627 with macros
   * - ``slice-gate-scan-inputs``
     - slice
     - global placement, gate failed
     -
     -
     -
     -
     -
     -
   * - ``slice-crc-depth``
     - slice
     - detailed placement, global route
     - -91.7
     - -1,975
     - -12.9
     - 1,333
     -
     - 11,805 with macros
   * - ``slice-floorplan`` run 2
     - slice
     - detailed placement, global route
     - +5.4
     - 0
     - -11.4
     - 2,556
     -
     - 11,648 with macros
   * - ``slice-floorplan`` run 3
     - slice
     - detailed placement, global route
     - -0.2
     - -0.2
     - -11.0
     - 15,597
     -
     - 11,651 with macros
   * - ``slice-floorplan`` run 4
     - slice
     - detailed placement, global route
     - +2.5
     - 0
     - -13.0
     - 456
     -
     - 11,645 with macros
   * - ``slice-floorplan`` run 5
     - slice
     - detailed placement, global route
     - +2.7
     - 0
     - -13.0
     - 835
     -
     - 11,629 with macros
   * - ``slice-floorplan`` run 7
     - slice
     - detailed placement, global route
     - +1.7
     - 0
     - -10.5
     - 0
     -
     - 11,637 with macros
   * - ``slice-floorplan-check``
     - slice
     - floorplan check on a bad input
     -
     -
     -
     -
     -
     -
   * - ``cell_count``
     - both
     - synthesis at two, three and four subtables
     -
     -
     -
     -
     -
     - 58,135 cells at three
   * - ``sortie-synth-black-box``
     - top
     - synthesis
     -
     -
     -
     -
     -
     - 22,391 cells, 5 macros
   * - ``sortie_pcl_place_make``
     - top
     - detailed placement, stitched chains
     - +71.7
     - 0
     - -13.1
     -
     -
     - 110,493 with slices and macros
   * - ``slice-scan-chain-ends``, serpentine cut
     - slice
     - detailed placement
     - -1.1
     - -1.1
     - -12.4
     -
     -
     - 11,630 with macros
   * - ``slice-scan-chain-ends``, ends near the pins
     - slice
     - detailed placement
     - +4.6
     - 0
     - -12.4
     -
     -
     - 11,630 with macros
   * - ``scan-chains-placed``
     - slice
     - detailed placement, shift simulation
     - +1.7
     - 0
     - -10.5
     -
     -
     - 1,276 (11,654 with macros)
   * - ``scan-chains-placed``
     - top
     - detailed placement, shift simulation
     - +71.7
     - 0
     - -13.1
     -
     -
     - 4,262
   * - ``slice-clock-tree``, run 4
     - slice
     - clock tree
     - +3.2
     - 0
     - +8.4
     -
     -
     - 11,749 (design area with macros)
   * - ``pcl_slice_route``, global route
     - slice
     - global route
     - -74.5
     - -637.9
     - -105.9
     - 0
     -
     - 11,858 (design area with macros)
   * - ``pcl_slice_route``, detailed route
     - slice
     - detailed route, extracted
     - +82.2
     - 0
     - -35.3 (SS), -25.7 (FF)
     - 0
     - 0
     -
   * - ``sortie_pcl_cts``, run 3
     - top
     - clock tree
     - +2.1
     - 0
     - +7.8
     -
     -
     - 110,901 (design area with slices and macros)
   * - ``sortie_pcl_cts``, global route
     - top
     - global route
     - -18.2
     - -369.0
     - -5.6
     - 0
     -
     - 110,932 (design area with slices and macros)
   * - ``pcl_slice_signoff``
     - slice
     - sign-off, whole run
     - -83.5
     - -901.7
     - -101.8
     - 0
     - 0 (routing)
     - 11,861 (cells, taps and macros)
   * - ``sortie_pcl_route``
     - top
     - detailed route, extracted by the flow
     - +171.4
     - 0
     - -32.3 (SS), -36.4 (FF)
     - 0
     - 0
     - 110,932 (cells, taps, slices and macros)
   * - ``pcl_slice_route`` (second pass), global route
     - slice
     - global route
     - -54.1
     - -308.0
     - 0.9
     - 0
     -
     - 11,973 (design area with macros)
   * - ``pcl_slice_route`` (second pass), routed-database stage, third run
     - slice
     - detailed route and its repair, extracted wires read back
     - -17.7
     - -173.4
     - -3.7
     - 0
     - 0
     - 11,871 (cells and macros, as the sign-off counts them)
   * - ``pcl_slice_signoff`` (second pass), run 2
     - slice
     - sign-off, whole run
     - -18.1
     - -179.7
     - -3.7
     - 0
     - 0 (routing)
     - 11,871 (cells and macros)
   * - ``sortie_pcl_cts`` (second pass)
     - top
     - clock tree
     - -0.8
     - -0.8
     - 8.4
     -
     -
     - 111,110 (design area with slices and macros)
   * - ``sortie_pcl_route`` (second pass), global route
     - top
     - global route
     - -110.5
     - -5368.0
     - -7.3
     - 0
     -
     - 111,149 (design area with slices and macros)
   * - ``sortie_pcl_route`` (third pass), global route
     - top
     - global route, own stage
     - -0.3
     - -0.3
     - 5.5
     - 0
     -
     - 111,400 (design area with slices and macros)
   * - ``sortie_pcl_route`` (third pass), detailed route
     - top
     - detailed route, extracted by the flow
     - -58.8
     - -393.6
     - 1.9
     - 0
     - 0
     - 111,400
   * - ``sortie_pcl_route`` (third pass), routed-database stage
     - top
     - 52 flavour swaps, fill, extracted by the flow
     - +0.9
     - 0
     - 1.9
     - 0
     - 0
     - 111,400 (cells, taps, slices and macros; 70.8% of the core)
   * - ``sortie_pcl_signoff`` (third pass)
     - top
     - sign-off, whole run (FAIL: drc at the grid's via stacks, electrical, levels)
     - +0.9
     - 0
     - 1.9
     - 0
     - 0 (routing)
     - 111,400
   * - ``pcl_slice_signoff``, run 3
     - slice
     - sign-off, whole run (OPEN), same database as run 2
     - -18.1
     - -179.7
     - -3.7
     - 0
     - 0 (routing)
     - 11,871 (cells and macros)
   * - ``sortie_pcl_pdn`` (fourth pass)
     - top
     - power grid, three forms of the M5-to-M8 stacks, kit deck on a window
     -
     -
     -
     -
     - 0 of the three rules in the window (kept form)
     -
   * - ``pcl_slice_route`` (fourth pass), global route
     - slice
     - global route with margins and a second round
     - -14.9
     - -14.9
     - 11.0
     - 0
     -
     - 12,320 (design area)
   * - ``pcl_slice_route`` (fourth pass), routed-database run 3
     - slice
     - no routed balance, flavour and size, hold, reroute, extracted by the flow
     - +1.7
     - 0
     - 11.5
     - 0
     - 0
     - 12,321 (cells, taps and macros; 53.6%)
   * - ``pcl_slice_signoff``, run 4
     - slice
     - sign-off, whole run (FAIL only through a stale pending row; open: slack)
     - -13.8
     - -54.9
     - 11.5
     - 0
     - 0 (routing)
     - 12,321
   * - ``pcl_slice_route`` (fourth pass), routed-database run 4
     - slice
     - as run 3 with the constraints read again after extraction
     - -10.0
     - -10.0
     - 11.4
     - 0
     - 0
     -
   * - ``sortie_pcl_route`` (fourth pass), global route
     - top
     - global route with margins and a 60 um wire limit
     - -32.2
     -
     - 5.3
     - 0
     -
     - 112,267 (design area with slices and macros)
   * - ``sortie_pcl_route`` (fourth pass), routed-database stage
     - top
     - 52 flavour swaps, fill, extracted by the flow (extracted before: -54.0)
     - -9.1
     - -17.3
     - -1.2
     - 0
     - 0
     - 112,267 (cells, taps, slices and macros; 71.4% of the core)
   * - ``pcl_slice_route`` (fifth pass), flavour stages
     - slice
     - three clock flavour swaps on routed-database run 4, no wire changed, extracted by the flow
     - +3.6
     - 0
     - 11.4
     - 0
     - 0
     - 12,322 (cells, taps and macros; 53.6%)
   * - ``pcl_slice_signoff``, run 6
     - slice
     - sign-off, whole run: SIGNOFF PASS, 27 checks
     - +5.4
     - 0
     - 11.4
     - 0
     - 0 (routing)
     - 12,322
   * - ``sortie_pcl_route`` (fifth pass), global route
     - top
     - global route, second round's hold margin 10 ps
     - -13.6
     - -37.3
     - 9.7
     - 0
     -
     - 112,249 (design area with slices and macros)
   * - ``sortie_pcl_route`` (fifth pass), flavour stages
     - top
     - 67 flavour swaps (16 data-path cells to SLVT), fill, extracted by the flow (extracted before: -59.2)
     - +5.2
     - 0
     - 7.0
     - 0
     - 0
     - 112,249 (cells, taps, slices and macros; 71.4% of the core)
   * - ``sortie_pcl_signoff``, fifth pass
     - top
     - sign-off, whole run: SIGNOFF PASS, 29 checks (flat timing, a project check, fails: -35.2 ps)
     - +5.2
     - 0
     - 6.8
     - 0
     - 0 (routing)
     - 112,249
   * - ``slice-views-derates``
     - slice
     - timing views of the clock-tree slice with derated checks and a 90 ps input edge
     -
     -
     -
     -
     -
     -
   * - ``make-signoff`` run 1
     - both
     - slice global route: stopped in the design rule repair (GRT-0183)
     - -386.9 (before repair)
     -
     - -39.6
     -
     -
     -
   * - ``make-signoff`` run 2
     - both
     - slice global route: GRT-0183 caught, the whole route after it stopped (GRT-0172)
     -
     -
     -
     -
     -
     -
   * - ``make-signoff`` run 3
     - both
     - slice detailed route (no marker); routed-database stage stopped (RSZ-0074)
     - -45.4
     - -107.6
     - 2.2
     - 0
     - 0
     -
   * - ``clock-wire-shapes``
     - slice
     - clock wire table on run 3's routed slice: 96 shapes off M4 and M5 (37.5 um)
     -
     -
     -
     -
     -
     -
   * - ``make-signoff``, slice experiment E1
     - slice
     - reset gates at the flop; global route stopped in its second round (GRT-0183)
     - +2.2 (clock tree)
     - 0
     - 22.3 (clock tree)
     -
     -
     -
   * - ``make-signoff``, slice experiment E2
     - slice
     - E1 with repeaters at placement: global route, end of stage
     - -5.5
     - -10.8
     - 6.5
     - 0
     -
     -
   * - ``make-signoff``, slice experiment E2, routed
     - slice
     - routed-database stage and flavour stages, extracted by the flow
     - -17.9
     - -35.5
     - -2.6
     - 0
     - 0
     -
   * - ``make-signoff``, slice experiment E2, sign-off
     - slice
     - sign-off, whole run in the scratch copy: SIGNOFF FAIL (slack, record), 26 passed
     - -17.1
     - -33.8
     - -2.1
     - 0
     - 0 (routing)
     -
   * - ``make-signoff``, run 4, slice sign-off (``--record``)
     - slice
     - sign-off, clean clone of 4c030f5: SIGNOFF PASS, 28 passed
     - +8.2
     - 0
     - +4.4
     - 0
     - 0 (routing)
     - 1948.3
   * - ``make-signoff``, run 4, top
     - top
     - global route stage, stopped in its second round on GRT-0228
     - -48.6
     - -3147.1
     - -36.0
     -
     -
     -
   * - ``make-signoff``, run 4 resumed, top sign-off
     - top
     - sign-off, run 4's clone with the flow of ee516bd: SIGNOFF FAIL (electrical, levels, record), 27 passed
     - +5.7
     - 0
     - +2.4
     - 0
     - 0 (routing)
     - 6089.8
   * - ``make-signoff``, E6, slice
     - slice
     - global route stage, stopped in its third balance round (diverging)
     -
     -
     -
     -
     -
     -
   * - ``make-signoff``, E7, slice
     - slice
     - global route stage; skew 159.9 ps and insertion 391.3 ps at SS on its estimates (run 4: 88.9 and 346.8)
     - +3.5
     - 0
     - +10.2
     - 0
     -
     -
   * - ``make-signoff``, E8, slice
     - slice
     - global route stage; skew 95.0 ps and insertion 379.2 ps at SS on its estimates
     - -16.4
     - -40.7
     - -6.5
     - 0
     -
     -
   * - ``make-signoff``, E9, top
     - top
     - global route stage on run 4's placement; block insertion 601.5 ps at SS on its estimates (run 4: 739.5)
     - -3.7
     - -24.0
     - +4.5
     - 0
     -
     -
   * - ``make-signoff``, run 5, slice sign-off
     - slice
     - sign-off, clean clone of b029e99: SIGNOFF PASS, 29 passed (the same databases as run 4's)
     - +8.2
     - 0
     - +4.4
     - 0
     - 0 (routing)
     - 1948.3
   * - ``make-signoff``, run 5, top
     - top
     - routed, flavour stage; no router marker
     - +5.1
     - 0
     - -5.5
     - 0
     - 0 (routing)
     - 6070.5
   * - ``make-signoff``, run 5, top sign-off
     - top
     - sign-off: SIGNOFF FAIL (slack, electrical), 28 passed
     - +5.1
     - 0
     - -5.5
     - 0
     - 0 (routing)
     - 6070.5
   * - ``make-signoff``, run 6, slice sign-off
     - slice
     - sign-off, clean clone of 08dd8bf: SIGNOFF PASS, 29 passed
     - +8.2
     - 0
     - +4.4
     - 0
     - 0 (routing)
     - 1948.3
   * - ``clock-wire-shapes``, clock-first attempt 1
     - slice
     - detailed route of run 6's global route, the trunk nets alone first: 122 shapes off M4-M5, then
       129 after the signal nets (flow's route: 127); not kept
     -
     -
     -
     - 0
     - 0 (routing)
     -
   * - ``make-signoff``, run 6, top
     - top
     - routed, flavour stage; no router marker (global route end: -60.8 setup, +2.1 hold)
     - -21.4
     - -21.4
     - -1.7
     - 0
     - 0 (routing)
     -
   * - ``make-signoff``, top ECO by incremental route on run 6's routed top
     - top
     - 26 hold buffers, 52 nets to route; detailed router at 1,142,320 violations at 30% of its first
       pass, stopped; not kept
     - -81.3
     -
     - -1.7
     -
     - stopped
     -
   * - ``make-signoff``, run 7, slice
     - slice
     - sign-off: SIGNOFF PASS, 29 passed (final database as run 6's, byte for byte)
     - +8.2
     -
     - +4.4
     - 0
     - 0 (routing)
     - 1948.3
   * - ``make-signoff``, run 7, top
     - top
     - global route end (run 6 from the same commit: -60.8, +2.1): 28 pins over the slew limit;
       detailed route running when recorded
     - -117.3
     - -8580.4
     - -90.1
     - 0
     -
     -
   * - ``make-signoff``, E10 clock balance on each global route (run 7's clock tree database)
     - top
     - global route, second route: slice pins 272.9-280.8 ps, spine 494.5 ps, no balance change
       needed; stage running when recorded
     - -64.1
     - -1078.1
     - -88.1
     -
     -
     -
   * - ``make-signoff``, E11 one whole route (run 7's clone, clock tree stage again)
     - top
     - global route end: clock moved 10-20 ps without a whole route; hold repair 87 min for 23
       buffers; design rule loop split 763 nets
     - -57.0
     - -4268.2
     - -26.5
     - 0
     -
     -
   * - ``make-signoff``, E11, routed
     - top
     - detailed route (no marker), then flavour stages (88 swaps): final database, not signed off
     - -8.6
     - -8.6
     - -20.3
     -
     - 0 (routing)
     -
   * - ``make-signoff``, E12 hold repair on SPEF read-back
     - top
     - global route, after the setup repairs; stopped by the read-back check (3.7 ps apart)
     - -6.3
     -
     - -5.8
     -
     -
     -
   * - ``make-signoff``, E12b hold repair on SPEF read-back (5 ps check)
     - top
     - global route, hold repair: 1,762 buffers in 4 min, the 25 ps margin reached on the read-back
       parasitics; the legalization after it stopped on signal 11 (GlobalRouter::addDirtyNet)
     - -6.3
     -
     - +25.0
     -
     -
     -
   * - ``make-signoff``, E11 final database, part of the sign-off
     - top
     - slack FAIL (setup scan_in[6] into slice 0, hold 9 endpoints at FF), electrical FAIL (39-42
       pins over 320 ps, up to 354 ps), clocks FAIL (4 clock pins over 60 ps at TT); grid, parasitics,
       corners, power, placement, constrained, sdc pass
     - -8.8
     - -8.8
     - -20.3
     -
     -
     -
   * - ``make-signoff``, E13 hold repair with the incremental route open
     - top
     - global route (E11's database after its setup repairs, routed whole again): 1,395 hold
       buffers in 313 s with legalization and incremental route, no fault; one endpoint short on
       the routes
     - -26.7
     - -1,053.6
     - -2.4
     -
     -
     -
   * - ``make-signoff``, E14 clock tree (far leaves split)
     - top
     - clock tree (E11's placement): 2 leaves split, clock pin slew at most 69.0 ps at SS, 0 pins
       over 80 ps (E11: 301.4 ps, 4 pins)
     - -22.8
     - -1,101.2
     - +8.2
     -
     -
     -
   * - ``make-signoff``, E14 first try, global route
     - top
     - first whole route -900.3 / -88.9 ps, 2,013 design rule buffers; stopped (STA-0341: the script
       replaced in the copy while it ran)
     - -900.3
     - -160,122.8
     - -88.9
     -
     -
     -
   * - ``manufacturability``, E11's routed top
     - top
     - 4,031 clock shapes off M6-M7 (4,134.7 um); six in ten on the core clock's BUFx2 balance
       chains (1,523 two-pin nets)
     -
     -
     -
     -
     -
     -
   * - ``make-signoff``, E15 clock tree with HB4xp67 balance steps
     - top
     - clock tree (E11's placement): 1,284 balance cells against 3,401, leaves within 32 ps as
       before
     - -0.4
     - -0.4
     - +7.4
     -
     -
     -
   * - ``handoff-check``, E11's routed top
     - top
     - hand-off read-back PASS; no port group over 1 ps optimistic (largest +0.40 ps)
     -
     -
     -
     -
     -
     -
   * - ``make-signoff``, E14b global route (E15's clock tree)
     - top
     - global route in 3,119 s: hold repair 2 rounds, 5,860 buffers in 6 min, 25.0 ps at FF; 11 slew
       pins left, 5 of them clock gate clock pins on a leaf 233 um from its driver
     - -16.1
     - -575.6
     - +25.0
     -
     -
     -
   * - ``manufacturability``, E17 slice with HB4xp67 balance steps
     - slice
     - detailed route, no marker: 127 clock shapes off M4-M5 (98.5 um), as run 6; no leaf needed a
       whole step
     -
     -
     -
     -
     - 0 (routing)
     -
   * - ``make-signoff``, E14b routed and flavour stages
     - top
     - detailed route 3,180 s, no marker; final database setup and hold met at SS and FF in the
       flow's timing; 33 slew pins in the flow's report
     - +5.4
     - 0
     - +15.8
     -
     - 0 (routing)
     -
   * - ``make-signoff``, E18 clock tree and global route (clock gates as far-leaf sinks)
     - top
     - global route end; 13 far leaves split; 10 slew pins left, all on nets loaded by hold buffers
     - +8.2
     - 0
     - +20.8
     -
     -
     -
   * - ``manufacturability``, E14b's routed top (HB4xp67 balance steps)
     - top
     - 1,762 clock shapes off M6-M7 (2,159.2 um) against E11's 4,031 (4,134.7 um); pin to pin 634
       against 2,312
     -
     -
     -
     -
     -
     -
   * - ``make-signoff``, E14b final database, part of the sign-off
     - top
     - slack PASS, clocks PASS (47.2 ps at TT), electrical FAIL (38 pins at SS, up to 485 ps on the far
       leaf's clock gate pins); placement, parasitics, corners, grid, constrained, sdc pass
     - +5.4
     - 0
     - +15.8
     -
     -
     -
   * - ``make-signoff``, run 9, slice (run 8's phase 1 of ccbba23, the same inputs)
     - slice
     - SIGNOFF PASS, 29 passed
     - +8.2
     - 0
     - +4.4
     -
     -
     - 1,948.3
   * - ``make-signoff``, run 9, top (e6079ab)
     - top
     - SIGNOFF FAIL, 28 passed: electrical (48 pins over 320 ps at FF, 37 at SS, up to 361.9 ps, on
       two nets) and record (run 4's wire length); slack, drc, lvs, ir, clocks, levels pass
     - +12.3
     - 0
     - +13.4
     -
     - 0 markers
     - 6,536.4
   * - ``make-signoff``, run 10, slice (run 9's build folder, the same inputs)
     - slice
     - SIGNOFF PASS, 29 passed
     - +8.2
     - 0
     - +4.4
     -
     -
     - 1,948.3
   * - ``make-signoff``, run 10, top (848fe0a: nets of more than 32 loads split at global route)
     - top
     - SIGNOFF FAIL, 29 passed: electrical only on the six slew pending rows that nothing failed under
       any more (0 pins over the slew limits at every corner); slack, record, drc, lvs, ir, clocks,
       levels pass
     - +10.6
     - 0
     - +14.3
     -
     - 0 markers
     - 6,575.6
   * - ``signoff run`` on run 10's top with 406ed63's pending rows (run 11)
     - top
     - SIGNOFF FAIL, 29 passed, electrical PASS; levels failed since the folder held no slice
       sign-off run (``--only levels`` with run 10's slice sign-off beside it: PASS)
     - +10.6
     - 0
     - +14.3
     -
     - 0 markers
     - 6,575.6
