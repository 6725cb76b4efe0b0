Hand-off views read back
========================

``make handoff-check`` reads the block's hand-off views the way chip integration reads them, in
OpenROAD, OpenSTA and KLayout with the kit, and times the block's Liberty against the routed block
itself. The views come from ``HANDOFF_DIR`` (default ``build/handoff``), the block's own timing from
its sign-off run (``TOP_SIGNOFF``, default ``build/signoff/sortie_pcl``) with the final slice views
(``VIEWS_DIR`` on the command line, else ``build/slice_views``). Output goes to
``build/handoff_check/``. You run it after ``make handoff`` and the top's sign-off::

  make handoff-check THREADS=1
  make handoff-check-faults THREADS=1

No routed hand-off views exist yet. The three clean ``make signoff`` runs stopped in the slice's
routing stages (``runs/make-signoff.rst``), so the check was run on views written from run 3's
placed top, and its timing comparison was tried on run 3's routed slice and, for the hold views, on
the routed slice of experiment E2. All three are described below.

What is read back
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - Read with
     - Passes when
   * - ``sortie_pcl.v``
     - OpenSTA, linked with the kit and ``pcl_slice.v``
     - every cell links, with no warning
   * - ``sortie_pcl.lef``
     - OpenROAD, after the kit's technology and cell LEFs
     - its signal pins are exactly the netlist's ports, with the same directions
   * - ``sortie_pcl.lef`` obstructions
     - OpenROAD, as above
     - every layer from M1 to M9 is obstructed over the outline except one pitch around each pin
       (the whole height around a supply pin) and the reserved M7 tracks; no obstruction overlaps a
       pin of its layer; every reserved M7 track is open over the whole height, 0.048 um each side
       of its centre; every M7 obstruction has a design rule width of 0.032 um
   * - ``sortie_pcl_slow.lib``, ``sortie_pcl_fast.lib`` and their early views
       ``sortie_pcl_slow_early.lib``, ``sortie_pcl_fast_early.lib``
     - OpenROAD and OpenSTA
     - the same for its pins; its power and ground pins are the LEF's supply pins; every data
       input carries a ``max_transition`` no smaller than the edge that the block's own
       ``BUFx4_ASAP7_75t_R`` drivers give its slowest port; an early view differs from its normal
       view only in the clock-to-output tables, and none of their values is later
   * - ``sortie_pcl.gds``
     - KLayout's Python module
     - every text of the top cell lies on a ``.LABEL`` layer of the kit's layer map (datatype 2
       of each metal, ``M4.LABEL`` is 40/2), names a LEF pin and lies inside one of that pin's
       shapes on the same metal, and every LEF pin has one
   * - Liberty timing
     - OpenSTA, the block as one cell in a wrapper netlist, the normal view read with
       ``read_liberty -max`` and the early view with ``-min``
     - for each port group (a port with its bus index dropped) and corner, the model's worst setup
       and hold slack is at most 1 ps better than the routed block's

Both timings read ``constraints/sortie_pcl.func.sdc``. The block's port budgets count from the
register that ``at_mean_arrival`` picks, while the wrapper has no register of its own and the model's
arcs already hold the block's clock latency. So in the wrapper every input delay is made later, and
every output delay earlier, by that register's clock arrival in the block: the late arrival for
``-max`` and the early one for ``-min``, as OpenSTA takes them for a reference pin. The SDC's 5%
derates then act on the model's clock-to-output arcs, as a chip's derates would, and not on its
checks, which carry the block's derates already. The SDC's exceptions on pins inside the block
(the slices' ``upd_data`` pins and the action macros' write data) match nothing in the wrapper and
are counted (1,411 warnings).

The scan ports are timed by the SDC's own budgets (380 ps on chains 0 to 34, 1,250 ps on chain 35,
``BUFx4_ASAP7_75t_R``, 10 fF), which ``signoff/sortie_pcl.toml`` bounds by its ``[[timing.port]]``
entries for ``scan_*``.

Changes to the Liberty views
----------------------------

``flow/handoff.tcl`` now writes the slow and fast Liberty as follows.

* The view SDC gives each input the edge of the ``BUFx4_ASAP7_75t_R`` that the block's constraints
  put there, in place of the driver itself: setup is formed on the slowest data edge, hold on the
  fastest, and each clock on its own. Every data input pin carries ``max_transition`` at the slowest
  edge. The figures are in the table below.
* Each input's setup and hold check is written as the block times it with the SDC's derates
  (``flow/timing_model.tcl``). An input that only ``set_max_delay -ignore_clock_latency`` bounds
  (``core_rst_n``) gets no credit for the clock latency inside the block.
* ``write_timing_model`` sets the output loads aside but keeps the extracted wires reduced with
  them, so its clock-to-output tables counted the SDC's load twice: 28.2 ps at SS on ``rsp_valid``
  of the routed slice at 11.52 fF. The model is now written with the outputs unloaded and the
  parasitics read again.
* ``VDD`` and ``VSS``, which ``write_timing_model`` writes as plain inputs, are written as power and
  ground pins at the corner's voltage.

.. list-table:: Input edges of the views (ps)
   :header-rows: 1

   * - View
     - ``core_clk``, ``fabric_clk``
     - Data inputs, hold to setup
   * - slow
     - 22
     - 13 to 50
   * - fast
     - 10
     - 5 to 25

The clock figure is the buffer's transition into the trunk's first ``BUFx12f`` (2.3 fF) over about
4 um of wire, and ``fabric_clk`` is taken alike without a measurement. The data figures enclose the
edges on the ports of run 3's placed top with placement estimates: 13.4 to 47.3 ps at SS and 5.8 to
23.0 ps at FF, the slowest on ``scan_mode``. The check prints the routed block's own edges, and the
table must be set from them once a routed top exists.

Run 3's placed top
------------------

``flow/handoff.tcl`` was run for the abstract and both Liberty views on run 3's
``3_place.odb`` (commit e3931f4), in a build folder of its own, with placement estimates in place of
extraction, since the top was not routed. The GDS was streamed from its DEF as ``mk/route.mk``
streams it, with the slice and SRAM cells empty. The netlist has 404 ports. The LEF is 489.456 by
326.160 um with 404 signal pins and ``VDD`` and ``VSS`` on M9, and the stream carries 406 labels
(``M4.LABEL`` 102, ``M5.LABEL`` 162, ``M6.LABEL`` 138, ``M7.LABEL`` 2, ``M9.LABEL`` 2).

.. list-table:: Read-back of the views from the placed top
   :header-rows: 1

   * - Check
     - Committed ``flow/handoff.tcl``
     - Changed
   * - netlist ports against LEF pins
     - pass
     - pass
   * - netlist ports against Liberty pins
     - FAIL: ``VSS`` and ``VDD`` are extra inputs
     - pass
   * - Liberty supply pins against the LEF's
     - FAIL: none
     - pass
   * - ``max_transition`` on the data inputs
     - FAIL: none on ``ahb_hready`` and the rest
     - pass: 50.0 ps at SS over 47.3 ps, 25.0 ps at FF over 23.0 ps
   * - stream labels against LEF pins
     - pass
     - pass

Its timing comparison misses by up to 809 ps before the change and 729 ps after it, in both
directions, and tells nothing about the model: the placed top has no clock tree, so ``core_clk`` is
one net from the pin to every sink, with a 1,959 ps edge at SS on the port.

The abstract and the early views of the sections below were written from the same database with the
present ``flow/handoff.tcl`` (each Liberty session 276 s at SS and 329 s at FF, 0.83 GB, one
thread). Each early view has 660 clock-to-output tables, lowered by 22.7 to 511.4 ps at SS and 15.7
to 350.1 ps at FF, and ``make handoff-check`` passes every check of the LEF and the four Liberty
views. These lowerings come from the unbuffered clock net and mean nothing for a routed top, and the
output hold groups still fail the comparison (``res_valid`` at SS: model less block +638.1 ps with
the normal view for hold, +404.1 ps with the early view).

Timing comparison on the routed slice
-------------------------------------

To see the comparison on a routed design with a built tree, the same steps were run on run 3's
routed slice (``build/pcl_slice/route.odb``, before its ECO stage failed) with the slice's own
constraints, in sessions outside make with the check's scripts set to ``pcl_slice``. The block's
side used the slice's netlist and its own extraction. The older model was written as the committed
``flow/handoff.tcl`` writes it, and the newer one with the changes above, from edges of 80 ps on
``core_clk`` and 14 to 47 ps on data at SS, 40 ps and 6 to 22 ps at FF (the routed slice gives
87.1, 14.8 to 46.7, 37.8 and 6.6 to 23.3 ps).

.. list-table:: Model less block, worst port group (ps); above 1 ps the model is optimistic
   :header-rows: 1

   * - Ports
     - Check
     - SS before
     - SS after
     - FF before
     - FF after
   * - inputs
     - setup
     - +44.3
     - +5.5
     - +25.5
     - +3.9
   * - inputs
     - hold
     - +16.2
     - -9.2
     - +8.1
     - -5.8
   * - outputs
     - setup
     - +1.9
     - -6.7
     - -1.7
     - -3.6
   * - outputs
     - hold
     - +23.8
     - +31.5
     - +18.5
     - +20.2

After the change the input setup groups lie within 1 ps of the block except ``core_rst_n`` (+5.5
ps at SS, +3.9 ps at FF) and, at FF, ``upd_data`` (+1.7 ps) and ``req_op`` (+1.1 ps). The model
sees each port as one lumped capacitance, where the block's driver sees the port's wire, and its
clock edge of 80 ps lies under the slice's 87.1 ps. These residuals were not traced further.

The output hold row is the model's own limit. ``write_timing_model`` forms each clock-to-output arc
from the late analysis alone (its ``MakeTimingModel`` takes the maximum arrival), and a chip uses
the same arc for hold. On the slice, without derates, the block's early analysis brings the falling
``rsp_valid`` 27 ps sooner than the model does in the wrapper, mostly from the smaller end of each
pin's capacitance range. The hold views below were made for it.

Abstract obstructions
---------------------

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction over the whole outline on
every layer that the block uses, M1 to M9. That obstruction covers the reserved M7 tracks, which
the chip must be able to route on, and it covers every pin too, where the chip's detailed router
finds no access point. ``flow/handoff.tcl`` keeps the tool's pins and its list of used layers and
forms the routing layers' obstructions again:

* Each layer is obstructed over the outline less one pitch around each pin, so that a pin on the
  edge can be reached from outside.
* M7 is obstructed in strips between the reserved tracks (x = 0.016 + 0.256 k um). Each track is
  left open over the whole height, 0.048 um each side of its centre, which is the band that the
  manufacturability check gives it (half a wire and one spacing). The strips are 0.16 um wide and
  carry ``DESIGNRULEWIDTH 0.032``, the width of the block's wires on the three tracks between.
  Without it the kit's spacing table, which applies to obstructions at their drawn width since the
  technology LEF sets ``USEMINSPACING OBS OFF``, asks 0.072 um from a shape that wide, and a chip
  wire on a reserved track, 0.032 um from the strip, would break it.
* M8 is obstructed over the whole outline, and M9 everywhere except a column one pitch wider
  than each supply pin, over the whole height. M8 and M9 carry only the block's power, so the chip
  gets no signal room over the block on them, while the M9 straps stay open as pins that the
  chip's own straps can run onto from the north or south edge.

Non-routing layers (the threshold-voltage implants) keep the tool's obstruction over the outline.

.. list-table:: Abstract of run 3's placed top
   :header-rows: 1

   * - Check
     - ``-bloat_occupied_layers``
     - Changed
   * - reserved M7 tracks open over the whole height
     - 0 of 1,912
     - 1,912 of 1,912
   * - M7 strips between the tracks obstructed
     - 1,912 of 1,912 (one rectangle)
     - 1,912 of 1,912 (1,913 rectangles)
   * - pins overlapped by an obstruction of their layer
     - all 404 signal pins and the 90 supply straps
     - none
   * - outline left open beyond the pin clearances, M1 to M9
     - 0 um2
     - 0 um2
   * - M7 obstructions with a design rule width of 0.032 um
     - none
     - all 1,913

The other layers have 1 (M1, M2, M3, M8), 5 (M4, M6), 12 (M5) and 91 (M9) rectangles.

Hold views
----------

``write_timing_model`` forms each clock-to-output table from the late analysis alone (its
``MakeTimingModel`` keeps the latest arrival of each clock edge), and a chip that reads one view
times hold with the same table. One Liberty table cannot be both at least the late arrival and at
most the early one, so ``make handoff`` now writes an early view beside each normal view, in the
same OpenROAD session:

* ``sortie_pcl_slow_early.lib`` (library ``sortie_pcl_slow_early``) beside ``sortie_pcl_slow.lib``
* ``sortie_pcl_fast_early.lib`` (library ``sortie_pcl_fast_early``) beside ``sortie_pcl_fast.lib``

An early view is the finished normal view with each clock-to-output table lowered, point by point,
by the block's own late less early arrival at that output, rise and fall, at each load of the
table, measured without derates and with the view's clock edge, as the model was formed. Each
output transition table is lowered by the late less early slew. A margin of 10 ps at SS and 6 ps at
FF is taken off besides, for the reason below. The input checks are the normal view's.

You read the two views of a corner together, the normal one for setup and the early one for hold.
``help read_liberty`` in this machine's OpenSTA and OpenROAD gives
``read_liberty [-corner corner] [-min] [-max] [-infer_latches] filename``::

  read_liberty -corner ss -max sortie_pcl_slow.lib
  read_liberty -corner ss -min sortie_pcl_slow_early.lib
  read_liberty -corner ff -max sortie_pcl_fast.lib
  read_liberty -corner ff -min sortie_pcl_fast_early.lib

``scripts/handoff_timing.tcl`` reads the views of one corner a session in the same way, without
``-corner``. Both corners
were also read together in one OpenSTA session, with ``define_corners ss ff`` and the four views of
E2's routed slice below. With 13.63 fF on ``rsp_valid`` the latest arrival was 417.23 ps at SS and
267.17 ps at FF, the normal views' rising tables at that load, and the earliest 380.52 ps and
244.24 ps, the early views' falling tables, so each analysis took its own view.

Hold views on E2's routed slice
-------------------------------

No routed top exists, so the early views were tried on the routed slice of experiment E2
(``final.odb`` with the parasitics of its sign-off run), in sessions outside make. The model steps
of ``flow/handoff.tcl`` were run with ``pcl_slice`` in place of the top, the slice's macros and
constraints, and edges of 80 ps on ``core_clk`` and 14 to 47 ps on data at SS, 40 ps and 6 to 22 ps
at FF. The comparison steps of ``scripts/handoff_timing.tcl`` ran with the same changes against
E2's sign-off netlist and parasitics. In the column before, the normal view was read for hold as
well.

.. list-table:: Model less block on E2's routed slice, output groups (ps); above 1 ps the model is optimistic
   :header-rows: 1

   * - Check
     - SS before
     - SS after
     - FF before
     - FF after
   * - hold, ``rsp_valid``
     - +28.5
     - -1.7
     - +18.6
     - -1.4
   * - hold, ``rsp_hit``
     - +31.4
     - -0.4
     - +20.7
     - -0.3
   * - hold, ``rsp_priority``
     - +29.2
     - -1.4
     - +19.1
     - -1.2
   * - hold, ``rsp_rule_id``
     - +31.1
     - -0.5
     - +20.4
     - -0.4
   * - hold, ``scan_out``
     - +30.7
     - -0.4
     - +20.5
     - -0.3
   * - setup, all five groups
     - -9.4 to -7.7
     - unchanged
     - -5.8 to -4.3
     - unchanged

The block's late less early arrival at the slice outputs is 21.5 to 25.4 ps at SS and 15.0 to
16.8 ps at FF, and almost the same at every load (``rsp_valid`` falling: 21.8 ps at 1.44 fF, 21.8 ps at 92.16 fF). Lowered by
that alone, the early views still read 7.8 to 9.1 ps (SS) and 4.4 to 5.5 ps (FF) above the block.
The path reports show where: the model times the clock from an ideal 80 ps edge at the slice's pin,
and puts the wire from the pin to the first ``BUFx12f`` into that buffer's delay (62.4 ps against
37.2 ps in the block), while the block's own ``BUFx4_ASAP7_75t_R`` driver takes most of that wire
into its delay at the pin (54.2 ps against 38.8 ps in the wrapper, without derates). The margin
covers this. It was set from the slice. The top's clock pin lies about 4 um from the trunk's first
buffer, so its share there is likely smaller, and the margin is then pessimistic for hold. That has
not been measured.

The input groups are unchanged by the early views: setup at SS is within 1 ps of the block except
``core_rst_n`` (+3.3 ps), and at FF ``core_rst_n`` (+3.2 ps) and ``req_key`` (+1.4 ps) read above
it, while input hold reads 9.4 to 10.3 ps (SS) and 6.3 to 6.4 ps (FF) below it, from the same
clock pin wire.

Faults on bad views
-------------------

``make handoff-check-faults`` on the placed top's present views plants each fault in a copy under
``build/handoff_check/`` and requires the check to fail after it. It passed, with five faults: a
LEF pin removed (``lef``), a reserved M7 track obstructed over the whole height in the LEF
(``m7``), an output of the slow view made an input (``direction``), every setup check of the slow
view lowered by 50 ps (``setup``), and the slow view's unlowered tables given as its early view
(``early``). Lines from the run:

.. code-block:: text

   handoff-check with BREAK=lef
   fault: pin ahb_haddr[0] removed from the LEF copy
   FAIL: 1 netlist ports have no pin in LEF, first {ahb_haddr[0]}
   FAIL: M5: 12 obstructions, 0.0127 um2 of the outline open beyond the pin clearances, first gap (240.576, 326.028) to (240.672, 326.160)
   FAIL: 1 texts of the stream are no LEF pin's label, first {ahb_haddr[0] on M5}
   handoff-check with BREAK=m7
   fault: the reserved M7 track at x 244.496 um obstructed over the whole height in the LEF copy
   FAIL: 1911 of 1912 reserved M7 tracks open over the whole height, 0.096 um wide, obstructed at x 244.496
   handoff-check with BREAK=direction
   fault: output ahb_hreadyout made an input in the slow Liberty copy
   FAIL: 1 pins of the ss Liberty differ in direction from the netlist, first {ahb_hreadyout input}
     ahb_hreadyout  ss     setup   1301.47      none  FAIL: a path only in the block
   handoff-check with BREAK=setup
   fault: 470 setup checks lowered by 50 ps in the slow Liberty copy
   FAIL: ss early view: 470 values of the input checks differ from the normal view
     key_data       ss     setup  -1147.42   -669.72       477.70  FAIL: the model is optimistic
   handoff-check with BREAK=early
   fault: the slow view's clock-to-output tables copied unlowered into the early view copy
     res_valid      ss     hold    -616.41     21.67       638.08  FAIL: the model is optimistic

The setup fault moves every input group's setup at SS by 50 ps (``key_data`` from -719.72 to
-669.72 ps). Since the placed top fails the timing comparison already, that fault was also planted
on a small block of 30 cells whose inputs pass, where it turns ``key_data`` from -1.23 to +48.77 ps
and fails it. The early fault moves the output hold groups at SS back to the normal view's figures
(``res_valid`` from +404.13 to +638.08 ps). On a slice whose output hold passes, the same fault is
the column before in the table of E2's routed slice, where every output group fails by 28.5 to
31.4 ps at SS.

Not checked
-----------

* The check has not read the views of a routed top, or timed them against the top's own sign-off:
  no clean ``make signoff`` run has reached the top's routing. The view figures above rest on a
  placed top with estimated wires.
* The changed ``flow/handoff.tcl`` has not run on a routed top. Its extraction, the second reading
  of the SPEF and the ``core_rst_n`` checks ran only with placement estimates.
* The edges in the views stand on the placed top and on estimates for the clock pins, not on the
  routed block.
* The comparison on the routed slice ran outside make, and its residuals at the inputs are not
  explained to the picosecond.
* The early views were compared with the block on E2's routed slice only, and their margin of
  10 ps at SS and 6 ps at FF comes from that slice. The comparison must be read again on the routed
  top, and the margin set from it.
* The abstract was read in OpenROAD and checked shape by shape, but no chip was routed with it, so
  the use of the reserved tracks and the pin access in a detailed route are untried.

Run 4's routed top
------------------

``make handoff`` and ``make handoff-check`` ran on the databases of run 4's resumed top (flow of
commit ee516bd, ``runs/make-signoff.rst``), with the block's own timing from its sign-off run. Every
structural check passes on the routed block: each of the 404 netlist ports has a LEF pin and a pin
in all four Liberty views with the same direction, the LEF leaves all 1,912 reserved M7 tracks open
with 1,912 strips obstructed between them and no pin covered, the supply pins agree, the stream's
404 labels lie on their LEF pins, and the early views lower 2,310 clock-to-output values at SS by
17.0 to 45.7 ps with none later than the normal view. The input edges of the views (50 ps at SS,
25 ps at FF) enclose the routed block's slowest, 45.7 ps and 22.4 ps on ``scan_mode``.

.. list-table:: Model less block by port group on the routed top (ps; above 1 ps the model is optimistic)
   :header-rows: 1

   * - Corner
     - Check
     - Groups
     - Range
   * - SS
     - setup
     - 22
     - -12.41 to +3.04
   * - SS
     - hold (early view)
     - 21
     - -11.33 to +2.44
   * - FF
     - setup
     - 22
     - -4.10 to +2.58
   * - FF
     - hold (early view)
     - 21
     - -7.47 to +0.59

The read-back fails on 11 groups, optimistic by 1.45 to 3.04 ps: the AHB-Lite inputs' hold at SS
(``ahb_haddr`` +2.31, ``ahb_hready`` +2.44, ``ahb_hsel`` +2.43 and four more), the AHB-Lite
outputs' setup at SS (``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, about +3.0), and
``key_ready`` setup (+1.45 at SS, +2.58 at FF). The AHB-Lite ports are timed on ``fabric_clk``,
whose pin edge in the views (22 ps at SS) was taken from ``core_clk``'s without a measurement, and
the model sees each port as one lumped load. These residuals were not traced further. The core
outputs' hold, which was 20 to 30 ps optimistic before the early views, now reads pessimistic
(``scan_out`` -7.97 ps at SS, -5.62 at FF).

Run 4's routed top, views after the residuals were traced
----------------------------------------------------------

The read-back prints the edges that the block's own constraints give its clock pins on the routed
top: ``core_clk`` 20.0 ps at SS and 10.2 ps at FF, ``fabric_clk`` 59.1 ps and 27.4 ps. The views had
been formed with 22 and 10 ps for both clocks, so the AHB-Lite groups, on ``fabric_clk``, read up to
3.0 ps better on the model. The views are now formed with 22 and 62 ps at SS and 11 and 29 ps at FF,
and each clock pin carries its edge as ``max_transition``, which the read-back compares with the
driver's edge; on run 4's earlier views, which have none, that item fails at both corners.

The top's constraints now give the slice views' arcs derates of their own (0.84 early, 1.075 late,
``runs/make-signoff.rst``). ``write_timing_model`` sets every derate aside, and a chip puts only its
own block-wide derate on the block's model, so both views now take the slice views' derates
relative to the block-wide ones: each clock-to-output table of the normal view is raised where the
late arrival with them is later (330 tables, by up to 8.4 ps at SS and 5.5 ps at FF, on the outputs
fed from the slices), and the early view is lowered from the normal view by the late arrival less
the early arrival with them. Without this, with the new constraints, ``scan_out`` read 8.6 ps
(setup) and 29.9 ps (hold) better on the model at SS.

The two sessions had written one view SDC between them; run side by side, the slow view was once
formed from the fast view's edges, its core outputs 2.8 ps early. Each view now writes its own, in
the hand-off and in the slice views alike. ``make handoff`` in ``scripts/make_signoff.sh`` runs the
views one after another, so run 4's views were not touched by this.

Read back on run 4's routed top (views written from run 4's databases in a scratch copy, with
4ca04cc's flow and the derated constraints, one session at a time):

.. list-table:: Model less block by port group, run 4's top, present views (ps; above 1 ps the model is optimistic)
   :header-rows: 1

   * - Corner
     - Check
     - Groups
     - Range
   * - SS
     - setup
     - 22
     - -7.38 to +1.45
   * - SS
     - hold (early view)
     - 21
     - -9.41 to -0.44
   * - FF
     - setup
     - 22
     - -3.77 to +2.41
   * - FF
     - hold (early view)
     - 21
     - -7.31 to +0.42

Every structural item and both clock edges pass. Two groups fail: ``key_ready`` setup, +1.45 ps at
SS and +2.41 ps at FF, which was +1.45 and +2.58 before. The port's own wire, which the model lumps
into one load, is the likely cause; it was not traced. These views are not those of a clean run:
run 5 was cloned before the change.

The 3 ps margin read back (E11's routed top)
--------------------------------------------

The hand-off views of E11's final database (the top's global route with one whole route, in a copy
of clean run 7's clone, ``runs/make-signoff.rst``; not a clean run and not signed off), written by
``flow/handoff.tcl`` one session a view at two threads (abstract 37 s, slow 384 s, fast 377 s,
constraints 68 s) and read back by ``scripts/handoff_readback.tcl`` against the partial sign-off run
of that database (``TOP_SIGNOFF`` its run folder, the slice's final views). ``hand-off read-back
PASS``: every structural item, the four Liberty views' pins and supplies, the 1,912 reserved M7
tracks, the stream's labels and both clock edges pass, and no port group's model is more than 1 ps
better than the block:

.. list-table:: Model less block by port group, E11's top, views with the 3 ps margin (ps; above 1 ps the model is optimistic)
   :header-rows: 1

   * - Corner
     - Check
     - Groups
     - Range
   * - SS
     - setup
     - 22
     - -8.23 (``ahb_hresetn``) to -1.35 (``key_valid``)
   * - SS
     - hold (early view)
     - 21
     - -9.05 (``key_ready``) to -0.46 (``scan_in``)
   * - FF
     - setup
     - 22
     - -5.37 (``ahb_hresp``) to -0.14 (``ahb_hwrite``)
   * - FF
     - hold (early view)
     - 21
     - -7.18 (``key_ready``) to +0.40 (``key_valid``)

``key_ready`` setup, which run 4's views had at +1.45 and +2.41 ps, reads -1.93 ps at SS and
-0.90 ps at FF. This is a read-back of the margin on a database that is not the release's; the
views of the clean run's database are still to be read back.
