Slice routing
=============

Fifth pass
----------

The routed database of the fourth pass's run 4 (below) had -10.0 ps of setup at SS on one endpoint,
``core_rst_n`` into ``g_tuple[0].u_bank.hit``, whose data path is SLVT end to end. No cell was
routed again. Two new stages follow the routed-database stage, which now writes ``eco.odb``:

- ``flow/flavour.tcl`` (the top's former ``flow/top_eco.tcl``, now for both levels) repairs setup
  by threshold flavour only, then, where a path still misses its 5 ps target, changes the flavour of
  the buffers that drive the capture register's clock pin alone (later) or the launch register's
  (earlier), and makes that register SLVT. A change stays only if the endpoint gains, the worst hold
  stays above 10 ps, the register's other paths keep the target, and its clock stays within the
  register arrivals at the start of the step (no more skew). It writes ``eco_swaps.txt``.
- ``flow/flavour_final.tcl`` (the former ``flow/top_final.tcl``) applies the swaps to the routed
  database, checks that every net keeps its wire, and writes the final views.

On the slice (``LEVEL=pcl_slice THREADS=8 openroad flow/flavour.tcl``, 1.5 minutes): the data-path
round found nothing to swap; three clock changes were kept::

    g_tuple[0].u_bank.hit       SDFHx1 L -> SL       setup -10.0 -> -7.0 ps
    clock_split_10              BUFx12f L -> R       setup  -7.0 -> -3.0 ps
    clock_balance_2_196         BUFx2 L -> R         setup  -3.0 -> +3.6 ps

The third buffer of that clock path was refused (the register's clock would have come after the
latest register clock, 289.3 ps). Final slice, flow's extraction (``build/pcl_slice/flavour_final.log``):
setup +3.6 ps at SS, hold +34.1 ps at SS and +11.4 ps at FF, setup +180.7 ps at FF. The sign-off
(run 6 of ``runs/pcl_slice_signoff.rst``) read +5.4 ps and +11.4 ps, and passes.

Project checks on this slice:

- ``make manufacturability``: 107 clock wire shapes (62.7 um) off M4 and M5, all near pins; padding
  clean. FAIL (fourth pass: 123).
- ``make cell-mix``: 499 of 15,165 cells SLVT (3.3%), utilization 53.6%. PASS.
- ``make clock-tree DB=build/pcl_slice/final.odb SPEF=<run 6's parasitics>``: insertion 289.3 ps at
  SS and 201.0 ps at FF; skew 81.4 ps at SS (limit 80, FAIL; between
  ``u_select.s4_tuple_rule[21]`` early and ``u_select.rsp_rule_id[9]`` late, neither touched by the
  swaps) and 76.0 ps at FF. The fourth pass's run 3 had read 78.7 ps; the routed-database stage's
  whole reroute of run 4 moved the tree's wires. Some forty registers arrive within 1 ps of the
  earliest, so one flavour change does not mend it.

Fourth pass
-----------

The second pass's routed slice had signed off OPEN (run 3 of ``runs/pcl_slice_signoff.rst``): setup
-18.1 ps at SS, hold -3.7 ps at FF and 97 pins over 320 ps of slew at SS, up to 513.1 ps at a BUFx2
driving 92 um. The slice was routed again from its unchanged clock tree (``make slice-route THREADS=12``, in a
scratch checkout while the top was built again beside it) with margins everywhere the second pass
had none.

Global route (``flow/global_route.tcl``): design rules repaired with 20% slew and capacitance
margins and at most 60 um of wire between repeaters, setup with a margin of 25 ps, then a second
round on the stage's own routes, as at the top, with hold repaired there too (10 ps margin). Worst
slack on the global route's estimates::

    first route, before repair     ss setup -260.6 ps   ff hold -2.8 ps
    second route, after repair     ss setup  -15.5 ps   ff hold -7.0 ps
    after the second round         ss setup  -14.9 ps   ff hold +11.0 ps

The wire length limit took 2,319 repeaters in 1,318 nets and another 504 in the second round; design
area 12,320 um2 (54%). Detailed route: no marker, 27 minutes at twelve threads. Extracted, the
routed slice had -3.7 ps of setup at SS (two endpoints), -3.5 ps of hold at FF, and no pin over the
slew limit (239.9 ps at most at SS, read in OpenROAD with the stage's extraction).

Routed-database stage (``flow/eco.tcl``), four runs on that routed database:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage as run
     - Final slice, flow's extraction
   * - 1
     - routed balance (246 BUFx2; setup -3.7 to -37.9 ps), setup by flavour and size (10 ps
       margin), design rules with margins and a 60 um wire limit (126 repeaters), hold (2 buffers),
       whole reroute
     - setup -81.9 ps at SS (TNS -1,697.5 ps), hold +4.6 ps at FF: reset into the second stage's
       clock gate enables through twelve repeaters, and SRAM write data
   * - 2
     - no routed balance, setup by flavour and size (10 ps margin, -3.7 to +11.2 ps), design rules
       with margins and no wire limit
     - stopped in the design rule repair (``RSZ-0074``, a global route that reached one of a net's
       two pins)
   * - 3 (signed off, run 4 of ``runs/pcl_slice_signoff.rst``)
     - no routed balance, setup by flavour and size (25 ps margin; 129 cells, 11 of them wider),
       design rule repair only where a pin is over its limit (none was), hold under 10 ps repaired
       with a 12 ps margin (12 buffers), whole reroute (no marker in seven passes, 30 minutes)
     - setup +1.7 ps at SS, hold +11.5 ps at FF (ss hold +34.2, ff setup +185.3); the sign-off read
       -13.8 ps of setup on 8 endpoints
   * - 4 (last)
     - as 3, with the constraints read again after each extraction (the sign-off's port budgets,
       below): the routed slice then read -3.7 ps (TNS -12.1 ps); 23 cells grew, 10 hold buffers,
       whole reroute (no marker, 43 minutes beside the top's sign-off)
     - setup -10.0 ps at SS on one endpoint, hold +11.4 ps at FF (ss hold +34.1, ff setup +180.7); not
       signed off in the session

The routed balance is left out: it cost 34 ps of setup that the flavour repair did not win back,
and the second pass's balanced slice still measured 69.0 ps of skew once routed again, while the
routed leaves spread 61.8 ps (232.5 to 294.3 ps at SS) without it. ``ROUTED_BALANCE=1`` restores it.
Without it the kept slice measured 78.7 ps of skew at SS and 74.3 ps at FF with its sign-off's
parasitics (``make clock-tree``), insertion 287.1 ps: within the limit of 80, above the 60 ps the
slice is built to, and worse than the balanced 69.0 ps.

Port budgets in the flow: the slice's constraints count the input and output delays from the
register whose clock arrives nearest the mean (``at_mean_arrival``), chosen when the file is read.
The flow read them before the extraction, on unextracted wires, and that pin arrived at 232.8 ps
once the extraction was read, where the sign-off's choice arrives at 248.3 ps: run 3 read +1.7 ps on
the database on which the sign-off read -13.8 ps. Reading the constraints again after the
extraction gave -13.77 ps in OpenROAD on the same database, the sign-off's figure, with the same
eight endpoints; the stage now does so (run 4). The global route stage reads them on its estimates
in the same way, which this pass did not change.

Second pass
-----------

``make slice-route`` from the placed slice: clock tree (``flow/cts.tcl``), global route
(``flow/global_route.tcl``), detailed route (``flow/detail_route.tcl``) and the routed-database stage
(``flow/eco.tcl``). The clock tree and global route ran at six threads (in a scratch copy of the
checkout, whose databases were taken over; the clock tree stage was run again at six threads after a
refactor of ``flow/clock.tcl`` and gave a byte-identical database), the detailed route and the
routed-database stage at twelve. This record gives what the first pass's misses called for, what
each attempt showed and what was kept.

Timing of the routed wires in the flow
--------------------------------------

The first pass timed its routed databases with ``extract_parasitics`` alone. That stores the values
in the database and leaves the timer's annotation as it was, so its "extracted" slack (+82.2 ps of
setup) was not the routed wires' slack; the sign-off found -83.5 ps on the same database. The flow
now writes the extraction as SPEF and reads it back at each corner (``flow/parasitics.tcl``). On the
routed database of this session's first attempt the flow then read -83.9 ps of setup at SS, the
sign-off's figure of the first pass within half a picosecond.

A second fault hid in the same reading. The clock tree stage names the nets of its added buffers
and clock gate copies after the instances, and a SPEF node of such a net reads as the instance's
pin: the timer dropped those nets' wires (``STA-1652``), 464 clock nets on that attempt. The routed
stage now renames them before it extracts.

The resizer crashed (signal 11 in ``GlobalRouter::addDirtyNet``) at its first setup change on a
routed database read from disk with the extraction annotated; with ``global_route
-start_incremental`` ahead of the repair it runs.

Clock tree
----------

The first pass's gate copies (ICGx4, up to 24 registers) left 271.9 ps of clock slew at TT at the
sign-off. Three attempts on this pass:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Gate copies
     - What the routed or globally routed slice showed
   * - 1
     - 16 registers each, ICGx8DC
     - routed, extracted: leaves 302.9 to 390.0 ps at SS; one copy drove four of its 13 registers
       40 um from the rest, at 191 ps of slew; the balance had put three to four BUFx2 (about
       100 ps) in front of most gates
   * - 2
     - 16 registers within 20 um of half perimeter, ICGx8DC; split buffers one per compact group
     - clock tree: slew up to 39.5 ps at SS by placement estimate (from 138.9 ps with one split
       buffer per tree net, SRAM clock pins up to 100 um from it); global route: the gate enables
       missed setup by 112.5 ps, since the ICGx8DC needs about 80 ps of enable setup at SS
   * - 3 (kept)
     - as 2, with ICGx5 (about 47 ps of enable setup)
     - global route: -54.1 ps of setup at SS (enables -28.2 ps), hold +0.9 ps at FF; clock pin
       slew up to 52.7 ps at SS by placement estimate

The placement-estimate balance also changed: with a step of 14 ps per BUFx2, whose real delay in a
chain is about 20 ps (30 for the last), the early leaves overshot and the latest arrival rose each
round, to 360 ps with 1,048 buffers; with a step of 22 ps over five rounds it came to 227.5 to
259.4 ps with 198 buffers.

Global route and detailed route
-------------------------------

The kept tree (attempt 3) routed globally with no overflow and 52% utilization; the stage's repair
left -54.1 ps of setup at SS and +0.9 ps of hold at FF on the global route's estimates. The detailed
route came to no marker in seven passes (4,961, 1,097, 957, 70, 6, 6, 0), in 25.5 minutes at
twelve threads.

Routed-database stage
---------------------

Timed with the extracted wires read back, the routed slice had -28.6 ps of setup at SS and -4.1 ps
of hold at FF, and its clock leaves arrived from 235.1 to 296.9 ps at SS. The stage, in this
order:

- balanced the routed tree: 254 BUFx2 in front of the early leaves' drivers (setup went to -51.0 ps,
  since delayed launches meet undelayed captures; hold to +8.3 ps at FF);
- repaired setup by threshold flavour and size (30 cells, 6 of them wider);
- repaired design rules on the extracted wires: 85 slew violations, 40 cells added;
- found hold within 10 ps (+7.7 ps) and added no hold buffer;
- took the wires off every net and routed the slice again: no marker after seven passes (5,305,
  1,285, 1,018, 53, 2, 2, 0);
- filled, wrote the database, the DEF and the netlist, and timed the final wires.

Final figures, timed by the flow with the extracted wires read back::

    ss setup worst slack    -17.7 ps, total negative slack     -173.4 ps
    ss hold  worst slack     24.2 ps, total negative slack        0.0 ps
    ff setup worst slack    134.8 ps, total negative slack        0.0 ps
    ff hold  worst slack     -3.7 ps, total negative slack       -3.7 ps

An earlier run of the same stage without the design-rule repair (its database went through the
sign-off, ``runs/pcl_slice_signoff.rst``) ended at -26.8 ps of setup and +13.8 ps of hold at FF; the
sign-off then read the same -26.8 ps, and 202 pins over the slew limit at SS.

Two changes tried and taken back
--------------------------------

A fourth run of the routed-database stage let the setup repair use every move of the resizer (it
closed setup by its own reckoning, +0.2 ps, with one cloned buffer), and gave the driver of every
net with a load over 300 ps of slew the next stronger cell of its kind, judged with the extracted
wires (66 swaps in three rounds; on the third run's database a trial of it took the worst slew from
513 to 421 ps and left 30 drivers over 300 ps, those already at the top size or wire-bound). Routed
again, the slice came out at -114.6 ps of setup at SS: the resizer judges the nets that it changes
by wire-load models on this database (EST-0027), and its cloned buffer on a clock gate's enable
took 216 ps. Both changes were taken out, and the stage was run once more as in the third run,
whose database the sign-off judged (run 2 of ``runs/pcl_slice_signoff.rst``).
