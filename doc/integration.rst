Sortie-PCL integration guide
============================

``sortie_pcl`` is a hard block of 489.456 by 326.160 um in ASAP7. It classifies one 128-bit flow key
per ``core_clk`` cycle of 943 ps and takes table updates over AHB-Lite on ``fabric_clk``. The block
holds four copies of the slice ``pcl_slice`` and a spine between them, with 45 SRAM macros and 98,474
standard cells in all (``make cell-mix``, fifth pass, ``runs/sortie_pcl_route.rst``). What the ports
do and the register map are given in the interface guide, and the design in the specification.

The block is not signed off. Clean ``make signoff`` run 5 (``runs/make-signoff.rst``) signed the
slice off; the top's verdict, and the project's own checks that still miss, are listed under
`Open items`_. Figures name the run that gave them: run 5 where it measured them, earlier passes
where the guide has no newer figure.

The kit's SRAM views exist only at the typical corner, and the block reads them at SS and FF with a
10% derate. Every timing figure whose path starts or ends at an SRAM is therefore an estimate, and
so are the power and drop figures, which count the SRAMs at the typical corner. The tables mark
these figures.

Hand-off views
--------------

``make handoff`` writes the views from the final databases into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sortie_pcl.gds``
     - layout of the block, with the four slices' layout merged in
   * - ``sortie_pcl.lef``
     - abstract of the block: outline, pins, obstructions on M1 to M9 with every reserved M7 track
       left open and each pin cleared by one pitch
   * - ``sortie_pcl_slow.lib``, ``sortie_pcl_fast.lib``
     - timing model at SS and at FF, formed on the routed block with its extracted wires; read each
       with ``read_liberty -max`` for setup. Each input carries the slowest edge that the model was
       formed with as ``max_transition``: 50 ps (SS) and 25 ps (FF) on data, 22 and 11 ps on
       ``core_clk``, 62 and 29 ps on ``fabric_clk`` (views of 4ca04cc and later)
   * - ``sortie_pcl_slow_early.lib``, ``sortie_pcl_fast_early.lib``
     - the same models with clock-to-output lowered to the block's early arrival; read each with
       ``read_liberty -min`` beside its normal view, so that hold at your registers is not
       optimistic (``runs/handoff.rst``)
   * - ``sortie_pcl.v``, ``pcl_slice.v``
     - netlists of the top and of the slice
   * - ``sortie_pcl.spef``, ``pcl_slice.spef``
     - parasitics of each level, the slice's once for its four copies
   * - ``sortie_pcl.sdc``
     - functional constraints as the block resolves them, drivers included

The scan shift constraints are in ``constraints/sortie_pcl.shift.sdc``. The GDS has no marker in a
rule that the sign-off judges. Another 162,302 markers lie in 16 rules that stock blocks of the kit
break too, and these are not judged (fifth pass, ``runs/sortie_pcl_signoff.rst``).

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - (0, 0) to (489.456, 326.160) um, 159,641 um2, 1.5 times as wide as tall
   * - core
     - (0.432, 2.160) to (489.024, 324.000) um
   * - slices
     - 152.064 x 155.520 um each, NW and SW in R0 at x 0.432 um, NE and SE mirrored (MY) at
       x 336.960 um, south pair at y 2.160 um and north pair at y 168.480 um
   * - spine
     - x 152.496 to 336.960 um
   * - channels between the slices
     - y 157.680 to 168.480 um, 10.8 um, one on each side of the spine
   * - signal layers
     - M1 to M7, with the slices on M1 to M5
   * - supply layers
     - M8 and M9 over the whole block, no signal wire

Every position in this guide is in the block's own coordinates, with the block in R0.

Pins
----

Signal pins stand on all four edges. Keys enter at the mouth of the west channel, results leave at
the mouth of the east one, AHB-Lite and ``fabric_clk`` enter from the north over the spine, and
``core_clk``, the reset and the test pins from the south. Horizontal pins are on M4 and M6, vertical
ones on M5, at least two tracks apart. The two clock pins alone are on M7.

.. list-table:: Pins by edge and layer (positions in um along the edge)
   :header-rows: 1

   * - Edge
     - Layer
     - Count
     - Position
     - Pins
   * - west
     - M4
     - 77
     - y 159.420 to 166.716
     - ``key_valid``, ``key_ready``, ``key_tag[15:0]``, 59 bits of ``key_data``
   * - west
     - M6
     - 69
     - y 158.736 to 167.440
     - 69 bits of ``key_data``
   * - east
     - M4
     - 25
     - y 161.916 to 164.220
     - ``res_valid``, ``res_tag[15:0]``, 8 bits of ``res_rule_id``
   * - east
     - M6
     - 69
     - y 158.736 to 167.440
     - ``res_hit``, ``res_action[63:0]``, 4 bits of ``res_rule_id``
   * - north
     - M5
     - 87
     - x 240.636 to 248.796, and ``ahb_htrans[0]`` at 334.908
     - every ``ahb_*`` pin (53 inputs, 34 outputs)
   * - north
     - M7
     - 1
     - x 244.816
     - ``fabric_clk``
   * - south
     - M5
     - 32
     - x 154.524 to 157.500
     - ``scan_in`` and ``scan_out`` of chains 0 to 15 (slices 0 and 1)
   * - south
     - M5
     - 1
     - x 242.652
     - ``core_rst_n``
   * - south
     - M7
     - 1
     - x 244.816
     - ``core_clk``
   * - south
     - M5
     - 10
     - x 246.780 to 247.644
     - ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` of chains 32 to 35
   * - south
     - M5
     - 32
     - x 331.932 to 334.908
     - ``scan_in`` and ``scan_out`` of chains 16 to 31 (slices 2 and 3)

The LEF abstract gives every pin's exact shape. A pin on M4 is 0.084 um deep and 0.024 um wide, one on
M5 0.024 um wide and 0.084 um deep, and one on M6 0.069 um deep and 0.032 um wide. Each clock pin is
0.032 um wide and 0.2 um deep, on the M7 track nearest the die's center line (x 244.728 um) that is
not reserved. ``ahb_htrans[0]`` is an unread input, since the slave takes SEQ and NONSEQ alike, and
it stands apart at the east end of the spine.

These positions were read from the placed database of the clean ``make signoff`` run
(``build/sortie_pcl/3_place.odb``, commit e3931f4). The pin plan (``flow/top_floorplan.tcl``) is
unchanged since the fifth pass. The pin placer orders the bits inside a group, so take each bit's
position from the abstract of the build that you receive.

Reserved M7 tracks
------------------

One M7 track in four is kept free across the whole block for your routing. M7 runs north to south,
so the reserved tracks let chip signals cross the block in that direction only.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - positions
     - x = 0.016 + 0.256 k um for k = 0 to 1,911 (first 0.016 um, last 489.232 um)
   * - extent
     - the whole die height, y 0 to 326.160 um
   * - width
     - one M7 wire, 0.032 um wide, on the kit's M7 pitch of 0.064 um
   * - neighbours
     - the block's own M7 wires on the three tracks between, at the kit's pitch

The floorplan leaves these tracks out of the block's M7 track grid, and the power grid stage covers
each one with an obstruction one wire wide over the whole height. The block's router, its pin
placer and its via stacks therefore use only the other three tracks. The manufacturability check
found no shape on a reserved track (fifth pass, ``runs/sortie_pcl_route.rst``). Route your wires on
the reserved tracks at the kit's M7 width, because the block's wires sit one pitch away on each
side.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the M9 straps, which run north
to south over the core. M8 straps run east to west under them at the same pitch and join them to the
spine's M5 straps and to the slices' M5 straps through via stacks. M8 is not a pin layer.

.. list-table:: Supply straps
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Position
     - Width, pitch
   * - ``VSS``
     - M9 (pin)
     - 45
     - x 3.632 to 5.232 um for the first, 478.832 to 480.432 um for the last, y 2.151 to 324.009 um
     - 1.6 um, 10.8 um
   * - ``VDD``
     - M9 (pin)
     - 45
     - x 9.032 to 10.632 um for the first, 484.232 to 485.832 um for the last, y 2.151 to 324.009 um
     - 1.6 um, 10.8 um
   * - ``VSS``
     - M8
     - 30
     - y 3.36 to 4.96 um for the first, x 2.952 to 486.504 um
     - 1.6 um, 10.8 um
   * - ``VDD``
     - M8
     - 30
     - y 8.76 to 10.36 um for the first, x 3.144 to 486.312 um
     - 1.6 um, 10.8 um

The drop analysis feeds each net over the whole length of its M9 pins. Your grid must therefore hold
every M9 strap of the block, along its whole length, within the share of the drop that the block
leaves. The static drop limit of 3% per rail is shared between the block's levels as the
specification sets out (1% in a slice, 2% at the top), and the two levels' drops add.

.. list-table:: Power and static drop at the workload, typical corner (estimates)
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
     - Run
   * - power of the block, four slices included
     - 249.2 mW
     -
     - fifth pass, ``runs/sortie_pcl_signoff.rst``
   * - power of one slice
     - 51.3 mW
     -
     - slice run 6, ``runs/pcl_slice_signoff.rst``
   * - drop in the slice, fed where the top's via stacks land
     - 0.661%
     - 0.517%
     - slice run 6, ``runs/pcl_slice_signoff.rst``
   * - drop at the top, fed over the M9 pins
     - 1.472%
     - 1.456%
     - fifth pass, ``runs/sortie_pcl_signoff.rst``
   * - drop of the block, both levels (``make ir-share``)
     - 2.133%
     - 1.973%
     - fifth pass, ``runs/sortie_pcl_signoff.rst``
   * - left to the chip, up to the block's M9 pins
     - 0.867%
     - 1.027%
     - 3% less the block's drop

The workload is the testbench's sustained run at 1,060.4 M lookups/s. The drop analysis adds to each
SRAM the power that the specification's Power section gives it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
     - Setup and hold uncertainty
   * - ``core_clk``
     - M7, south edge, x 244.816 um
     - 943 ps
     - 10 ns
     - 28 ps, 8 ps
   * - ``fabric_clk``
     - M7, north edge, x 244.816 um
     - 2.5 ns, asynchronous to ``core_clk``
     - 10 ns
     - 75 ps, 8 ps

Every crossing between the two clocks is inside the block and passes a synchronizer or a handshake,
and the chip needs no phase relation between them.

The ``core_clk`` trunk runs up the spine on M6 and M7 to the die center and branches there to the four
slice clock pins. The spine's own registers and SRAMs hang off the same center buffer and are
balanced to the slices' registers. The figures below are measured from the block's ``core_clk`` pin,
and those of the slice's own tree from the slice's clock pin.
The requirement's limits are 595 ps of insertion to any sink, 100 ps of skew across the block and
80 ps in a slice. Skew is the worst difference in arrival between two sinks, with credit for their
common path.

.. list-table:: ``core_clk`` insertion and skew (ps)
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - insertion to the latest sink, routed, flow's extraction
     - 557.1
     - 393.1
     - fifth pass, ``runs/sortie_pcl_route.rst``
   * - insertion to the latest sink, flat timing with the sign-off's parasitics
     - 528.5
     - not measured
     - fifth pass, ``runs/sortie_pcl_signoff.rst``
   * - skew across the block, flow's extraction
     - 125.5
     - 110.8
     - fifth pass, ``runs/sortie_pcl_route.rst``
   * - skew across the block, flat timing
     - 111.1
     - 98.2
     - fifth pass, ``runs/sortie_pcl_signoff.rst``
   * - skew in a slice, the sign-off's parasitics
     - 81.4
     - 76.0
     - fifth pass, ``runs/pcl_slice_route.rst``
   * - slice tree behind the slice's pin, earliest to latest sink
     - 197.7 to 289.3
     - up to 201.0
     - fifth pass, ``runs/pcl_slice_route.rst``
   * - spread of the four slice clock pins
     - 2.1
     - not measured
     - fifth pass, ``runs/sortie_pcl_route.rst``
   * - spine registers and slice registers, clock tree stage on placement estimates
     - 469.3 and 463.2
     - 305.3 and 316.6
     - fifth pass, ``runs/sortie_pcl_route.rst``

The port budgets below count from the mean clock arrival at the block's registers, not from the
pin. To match a neighbour's tree, balance your tree so that the neighbour's registers on the key,
result and AHB-Lite interfaces are clocked together with the block's registers, as if the block's
clock pin carried that mean insertion delay. The mean arrival of the routed top has not been
recorded. The nearest figures are the clock tree stage's estimates above (about 469 ps at SS and
305 ps at FF), and the sign-off found the port registers within 21.5 ps of their mean at SS (fifth
pass, ``runs/sortie_pcl_signoff.rst``). The hand-off timing model carries the block's own insertion
in its arcs, and a chip timing run with it needs no figure from this table.

Clean run 5's routed top (``runs/make-signoff.rst``), flat timing with the sign-off's parasitics:
``core_clk`` insertion 631.5 ps at SS and 454.0 ps at FF, skew across the block 127.3 ps and 103.1
ps, slice pins within 7.9 ps; ``fabric_clk`` insertion 182.3 ps and 105.8 ps, skew 46.8 ps and 26.6
ps. The table above is the fifth pass's; run 5's slice tree spans 197.9 to 304.8 ps behind its pin
at SS (skew 92.3 ps).

Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival at the block's
registers. The minimum delay is 0 ps on every port. The block meets hold as long as the data at a
pin changes no earlier than that arrival. Every input, the clock pins included, is driven by a
``BUFx4_ASAP7_75t_R``, and the outputs are loaded as the tables say. The derates are 5% early and
late on cells and wires, and 10% on the SRAMs.

.. list-table:: Functional mode (``func``, ``constraints/sortie_pcl.func.sdc``)
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, max
     - Load
     - Left inside
   * - keys, parser abuts
     - ``key_valid``, ``key_data``, ``key_tag`` in
     - ``core_clk``
     - 380 ps
     -
     - 535 ps to the intake registers
   * - keys, parser abuts
     - ``key_ready`` out
     - ``core_clk``
     - 380 ps
     - 4 fF
     - 535 ps from the intake register
   * - results, action engine across a channel
     - ``res_*`` out
     - ``core_clk``
     - 425 ps
     - 10 fF
     - 490 ps from the result registers
   * - AHB-Lite, distant bridge
     - every ``ahb_*`` input, ``ahb_hresetn`` included
     - ``fabric_clk``
     - 1,250 ps
     -
     - 1,175 ps of the 2.5 ns cycle
   * - AHB-Lite, distant bridge
     - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp`` out
     - ``fabric_clk``
     - 1,250 ps
     - 10 fF
     - 1,175 ps
   * - scan chains, idle
     - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk``
     - 380 ps
     - 10 fF on outputs
     -
   * - scan chains, idle
     - ``scan_in[35]``, ``scan_out[35]``
     - ``fabric_clk``
     - 1,250 ps
     - 10 fF on the output
     -
   * - core reset
     - ``core_rst_n`` in
     - none
     - 943 ps from the pin to the synchronizers, no hold check
     -
     -
   * - test controls
     - ``scan_en``, ``scan_mode`` in
     - none
     - held at 0
     -
     -

.. list-table:: Scan shift mode (``shift``, ``constraints/sortie_pcl.shift.sdc``)
   :header-rows: 1

   * - Interface
     - Clock
     - Outside, max
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk`` at 10 ns
     - 3,000 ps
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``fabric_clk`` at 10 ns
     - 3,000 ps
   * - keys, results, AHB-Lite
     - as in ``func``, at 10 ns
     - as in ``func``
   * - ``scan_en``, ``scan_mode``
     - none
     - held at 1

The sign-off states the same budgets, drivers and loads in the ``[[timing.port]]`` entries of
``signoff/sortie_pcl.toml`` and of the specification's limits, with one difference. Its entry for
``scan_*`` in ``func`` gives 380 ps to every scan port, where the SDC gives chain 35 the 1,250 ps of
``fabric_clk``. ``core_rst_n`` and every path between the clocks are bounded to one core period,
943 ps, without the clock latency, because each ends at a synchronizer or at data held by the
handshake.

.. list-table:: Timing of the block at its budgets (estimates)
   :header-rows: 1

   * - Analysis
     - Setup at SS
     - Hold at FF
     - Run
   * - sign-off, top on the slice's views, both modes
     - +5.1 ps
     - -5.5 ps
     - clean run 5, ``runs/make-signoff.rst``
   * - sign-off, slice, both modes
     - +8.2 ps
     - +4.4 ps
     - clean run 7, ``runs/make-signoff.rst``
   * - flat timing over both levels, ``func``
     - +7.1 ps
     - -5.5 ps
     - clean run 5, ``runs/make-signoff.rst``
   * - flat timing over both levels, ``shift``
     - +678.2 ps
     - -5.5 ps
     - clean run 5, ``runs/make-signoff.rst``

Reset and initialization
------------------------

``core_rst_n`` is active low and asynchronous at the pin. It passes a two-flop synchronizer, and every
reset inside the block is synchronous. ``core_clk`` must therefore run while the reset is asserted,
and the pin must stay low for at least three ``core_clk`` cycles. While the core is in reset
``key_ready`` and ``res_valid`` are low.

When the reset ends, the block writes zeros to every row of every table and of the hit bitmap, one row
a cycle for 256 cycles, with ``key_ready`` low. With ``core_rst_n`` rising between edges E and E+1,
``key_ready`` is driven high at edge E+258, and the first key can be accepted at edge E+259. The
testbench finds the first key taken 259 edges after ``core_rst_n`` rises (``bench_init_cycles`` in
``runs/signoff.csv``).

``ahb_hresetn`` is active low and synchronous to ``fabric_clk``, as the bridge drives it, and it has
the AHB-Lite input budget. The fabric side leaves reset on the bridge's edge and takes a transfer in
the first cycle after. Either reset can be applied alone. A fabric reset leaves the tables and the
lookup path running. While the core is in reset or initializing, STATUS.core_down is set and a write
to CMD gets an ERROR response. The interface guide's Resets section gives what becomes of keys and
commands in flight at either reset.

Scan
----

The block has full scan, with 36 chains. Chain ``8s+c`` is chain ``c`` of slice ``s``, and chains 32
to 35 are the spine's. No chain mixes clocks, and no chain ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Pins
   * - 0 to 31, slice ``s`` chain ``c`` at ``8s+c``
     - ``core_clk``
     - 134 for ``c`` = 0 to 2, 133 for ``c`` = 3 to 7
     - south edge, slices 0 and 1 at the west end of the spine, slices 2 and 3 at the east end
   * - 32 to 34
     - ``core_clk``
     - 1,730, 1,729, 1,729
     - south edge, east of ``core_clk``
   * - 35
     - ``fabric_clk``
     - 718
     - south edge, east of ``core_clk``

The lengths come from the placement record of the scan chains (``runs/scan-chains-placed.rst``), made
before RTL freeze. The stitch stage writes the exact chain lists of each build to
``build/sortie_pcl/chains.txt`` and ``build/pcl_slice/chains.txt``, and the spine's chains have
grown by a few flops since that record. Take the lengths for your patterns from the build that you
receive. Each scan output is driven from the last flop's inverted output and every flop shifts
through its inverted output. A chain with an odd number of flops therefore returns its pattern
inverted.

.. list-table:: Test controls
   :header-rows: 1

   * - Pin
     - High
     - Low
   * - ``scan_en``
     - the chains shift, and every clock gate is held open through its test enable
     - the flops capture
   * - ``scan_mode``
     - every SRAM's chip and write enables are held low, so shifting cannot write the tables; raised
       and lowered with ``scan_en`` low and the pipeline drained, it changes no table or store
     - functional operation

Both pins must be low in functional operation. In shift both are high and both clocks run at 10 ns,
``fabric_clk`` included, since chain 35 shifts on it. The block's constraints have no capture mode.
Functional timing holds both controls low and shift timing holds both high. Capture with
``scan_mode`` high and ``scan_en`` low is therefore not timed by the block, nor is the switching of
``scan_en`` itself. Shifting leaves every flop with pattern data: after shifting, assert
``core_rst_n`` and ``ahb_hresetn`` before you send keys or commands. The core reset clears every
table, so load them again.

The shift simulation on the final netlists of clean run 5 passed every chain, 8 of the slice and 36
of the top (``runs/make-signoff.rst``).

Open items
----------

Each row stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - the top's sign-off
     - SIGNOFF FAIL, 28 passed; failed: slack (hold at FF, next row) and electrical (16 pins over the slew limit at SS, the trunk's center buffer input at 334-336 ps at every corner)
     - clean run 5, ``runs/make-signoff.rst``
   * - hold at FF, limit 0 ps
     - 3 endpoints on scan inputs of the update engine (TNS -7.1 ps), in the flow and in flat
       timing; the flow now repairs hold with a 25 ps margin at the top's global route, not yet
       through a sign-off
     - clean run 5
   * - ``core_clk`` insertion and skew across the block, limits 595 ps and 100 ps
     - flat timing: insertion 631.5 ps and skew 127.3 ps at SS, 454.0 ps and 103.1 ps at FF; a
       change to the top's trunk (E9) read 136 ps earlier slice pins at global route, not yet built
     - clean run 5
   * - ``core_clk`` skew in a slice, limit 80 ps
     - 92.3 ps at SS, 78.3 ps at FF, after six attempts
     - clean run 5
   * - clock wire off its layers, limit zero shapes
     - top 1,059 shapes (1,143.3 um) off M6 and M7, slice 151 shapes (96.3 um) off M4 and M5; the
       reserved M7 tracks at the top and the padding at both levels are clean
     - clean run 5, ``runs/clock-wire-shapes.rst``
   * - read-back of the hand-off views
     - on run 4's routed top with the present views: LEF, Liberty, clock edges and stream labels
       pass; ``key_ready`` setup reads 1.45 ps (SS) and 2.41 ps (FF) better on the model than on
       the block, so allow 3 ps on that port. Run 5's views were written by the older flow and not
       read back
     - ``runs/handoff.rst``
