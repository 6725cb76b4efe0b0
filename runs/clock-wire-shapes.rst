Clock wire off the clock layers
===============================

The manufacturability check counts every shape of a clock trunk net that lies off the level's
clock layers (M4 and M5 in the slice, M6 and M7 at the top), except a via or a wire of at most
0.5 um within 0.5 um of a pin of its own net. The fifth pass left 107 such shapes (62.7 um) in the
slice and 1,262 (1,035.6 um) at the top. ``scripts/clock_wire_table.tcl`` runs the check's own clock
walk and stub rule and prints one row for each shape that fails, with its kind, and a summary by
kind and layer. It fails when its count differs from the check's or when the clock has no routed
wire. You run it as ``make clock-wire-table LEVEL=pcl_slice|sortie_pcl DB=...``, and it writes its
log and a CSV table to ``build/h3``.

The shapes of a net that lie off the clock layers and touch there form a run. The kind of a
shape is that of its run:

.. list-table::
   :header-rows: 1

   * - Kind
     - Run
   * - pin to pin
     - reaches two or more pins of the net and has no via into the clock layers
   * - detour
     - holds more than 1.0 um of wire
   * - jog
     - reaches no pin and has two or more vias into the clock layers
   * - via landing
     - any other run, which joins a via stack to a pin or to the clock layers

Slice
-----

The clean ``make signoff`` run at commit e3931f4 (started 14:29 UTC) stopped in the slice's
routed-database stage at 15:36 (``RSZ-0074`` in the design rule repair), so it wrote no
``final.odb``. The table was made from its detailed route, ``build/pcl_slice/route.odb`` (no
marker), which the routed-database stage would have routed again with the same router settings.
The check and the table agree::

  FAIL: 96 clock wire shapes off M4-M5, 37.527 um
  clock wire table PASS: 96 shapes (37.527 um) off M4-M5, as the manufacturability check counted

Shapes and um by kind and layer:

.. list-table::
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - V2
     - V3
     - Total
   * - via landing
     - 3, 1.854
     - 10, 4.398
     - 2
     - 4
     - 19, 6.252
   * - jog
     - 1, 0.108
     - 10, 1.680
     - 2
     - 18
     - 31, 1.788
   * - detour
     - 2, 0.216
     - 11, 12.297
     - 4
     - 3
     - 20, 12.513
   * - pin to pin
     - 9, 4.680
     - 17, 12.294
     - 0
     - 0
     - 26, 16.974
   * - total
     - 15, 6.858
     - 48, 30.669
     - 8
     - 25
     - 96, 37.527

Some rows of ``runs/clock-wire-shapes.pcl_slice.csv`` (lengths and distances in um):

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Length
     - From pin
     - Kind
     - Nearest pin
   * - M2
     - ``clknet_4_14__leaf_core_clk``
     - 0.540
     - 0.000
     - via landing
     - ``clock_balance_0_20/A`` (BUFx2)
   * - M3
     - ``clock_balance_0_24``
     - 0.501
     - 0.000
     - via landing
     - ``u_s1_gate.u_icg_copy14/CLK`` (ICGx5)
   * - M3
     - ``clknet_0_core_clk``
     - 0.384
     - 7.402
     - jog
     - ``clkbuf_0_core_clk/Y`` (BUFx12f)
   * - M3
     - ``core_clk``
     - 1.776
     - 19.681
     - detour
     - ``clkbuf_0_core_clk/A`` (BUFx12f)
   * - M3
     - ``clknet_4_7__leaf_core_clk``
     - 1.620
     - 0.000
     - detour
     - ``clock_balance_0_88/A`` (BUFx2)
   * - M2
     - ``clock_balance_0_17``
     - 0.540
     - 0.000
     - pin to pin
     - ``clock_balance_0_17/Y`` (BUFx2)

Every pin that these shapes serve is a buffer or clock gate pin on M1 (the ICGx5 clock pin also has
M2). The SRAM clock pins on M4 never appear, because the nets that reach them are last nets, which
the check leaves out.

Causes
------

The clock layers reach only the global router. ``flow/setup.tcl`` sets ``-clock M4-M5`` for it, and
the router keeps the non-leaf clock nets on those layers but gives every pin below them a guide of
one routing cell (0.57 um square here) on each layer down to the pin. The detailed route
(``flow/detail_route.tcl``, and the reroute in ``flow/eco.tcl``) routes all nets at once on
``M1-M5``, with no range of its own for the clock nets. The detailed router's path cost adds a
penalty for wire outside the net's guides but does not forbid it, and the OpenROAD issue "Assert
happening during detailed routing" describes ``set_routing_layers`` as a global routing setting. The route database keeps the guides, and each shape of the table was compared
with the guides of its net on its own metal layer.

- Jogs (31 shapes): none lies in a guide of its net. They are steps of 0.1 to 0.4 um on M3
  between two M4 pieces, 1.1 to 8.8 um from the nearest pin, where the router went down one layer
  for a move across the M4 direction instead of up to M5. 21 of them are on the upper tree
  (``clknet_0`` to ``clknet_3``).
- Via landings (19 shapes): 11 lie in a guide. Each run holds 0.50 to 0.95 um of M2 and M3 in the
  stack from an M1 pin up to the net's M4 wire, and each of its failing shapes is either longer
  than 0.5 um or more than 0.5 um from the pin.
- Pin to pin (26 shapes): 24 lie in guides. Each is a net of two pins 0.55 to 1.63 um apart,
  routed entirely on M2 and M3. They are the balance chains of ``flow/clock.tcl``
  (``balance_clock_sinks``), whose BUFx2 are placed at their driver and legalized beside it. The
  router joins two neighbouring pins inside their access guides instead of rising to M4.
- Detours (20 shapes in eight runs of 1.08 to 3.21 um, mostly M3): 14 lie off the guides. Five
  runs join two or three neighbouring balance buffer inputs of one leaf net below M4, two leave a
  single pin and run 1.6 and 3.2 um before they rise, and on ``core_clk`` a 1.8 um M3 run lies
  between two M4 pieces.

The balance chains also hide from the check. Of the slice's 238 trunk nets, 208 are balance chain
nets, and 176 of those have no wire on M4 or M5 at all. Only 24 of these fail (the pin to pin
nets), because each piece of the other 152 is within the stub allowance.

Proposed flow change
--------------------

Route the clock trunk nets first and alone: after the global route, detail-route only those nets,
with the detailed router held to the clock layers and pin access by via stacks from M1, then route
the signal nets around the clock wires. The router's own layer range (``-bottom_routing_layer``,
``-top_routing_layer``) applies to every net of one call, so the clock nets need a call of their
own. With M2 and M3 closed to them, each jog must go to M5, each landing must stack under its M4
track, and each balance chain net must rise to M4 and come down again. The router does not support
fixed routing and leaves routed nets alone only in its first three passes (OpenROAD issue "New
'Incremental Routing' broke detailed routing"), so you must run the table again after the signal
route to see that the clock wires were kept. Placing the balance
buffers one routing cell or more apart, or using fewer and stronger delay stages, would leave fewer
of the short chain nets in the first place.

Clock-first routing on the slice (attempt 1)
--------------------------------------------

Tried on the global-routed slice of clean run 6 (``build/pcl_slice/global_route.odb``, commit
08dd8bf's flow), copied to a scratch folder, with two OpenROAD sessions at four threads (nice 19,
beside the clean run). The scripts stayed outside the repository, since the change was not kept.

- Session A walked the clock network from ``core_clk`` as the check does (237 trunk nets), saved
  and cleared the guides of the other 16,536 signal nets, and detail-routed with ``M1-M5`` open: the
  router routes only the nets that have guides, so the trunk nets were routed alone (0 markers; the
  session took about 12 minutes). The guides were then put back and the database written.
- Session B detail-routed the whole slice from that database (0 markers; 68 minutes at low
  priority beside the clean run). The router keeps the clock wires that it reads as its initial
  routing, except where its search and repair rips them up.
- Holding the router to the clock layers in session A (``set_routing_layers -signal M4-M5``; the
  router's own ``-bottom_routing_layer`` is refused in this OpenROAD, DRT-0509) stopped with
  ``DRT-0255 Maze Route cannot find path`` on upper-tree, leaf and balance-chain nets: it cannot reach
  the M1 pins from M4 with M2 and M3 closed.

.. list-table:: Slice clock wire off M4 and M5 (shapes, um), manufacturability check and table
   :header-rows: 1

   * - Database
     - Via landing
     - Jog
     - Detour
     - Pin to pin
     - Total
   * - run 6 ``route.odb`` (the flow's route)
     -
     -
     -
     -
     - 127, 98.5
   * - session A, trunk nets routed alone
     - 10, 4.4
     - 56, 2.4
     - 25, 69.0
     - 31, 26.3
     - 122, 102.0
   * - session B, the signal nets routed around them
     - 9, 3.8
     - 56, 2.4
     - 32, 70.2
     - 32, 26.9
     - 129, 103.3

Outcome: no gain. Routed alone, with no signal net in the way, the trunk nets leave as many shapes
off their layers as in the flow's route. So the shapes do not come from competition with the signal
nets; the detailed router chooses them on its own, where its cost for wire outside the guides is
lower than that of a via pair up to M4 or M5 (jogs, pin-to-pin chain nets) or where the guides
already lie on M2 and M3 (pin access). The fix stays open: keeping the trunk off M2 and M3 needs a
per-net layer range in the detailed router, which this OpenROAD does not have, or fewer short chain
nets (balance buffers placed apart), which changes the slice's tree at its skew limit and was not
tried.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Database
     - Slice
     - Top
   * - fifth pass, ``final.odb``
     - 107 shapes, 62.7 um
     - 1,262 shapes, 1,035.6 um
   * - clean run at e3931f4, slice ``route.odb``
     - 96 shapes, 37.5 um
     - not routed

Commands
--------

Each ran at one thread, in about two seconds::

  make manufacturability LEVEL=pcl_slice THREADS=1 DB=/var/cache/clean1/build/pcl_slice/route.odb
  make clock-wire-table LEVEL=pcl_slice THREADS=1 DB=/var/cache/clean1/build/pcl_slice/route.odb
  make clock-wire-table LEVEL=pcl_slice THREADS=1 BREAK=1 DB=/var/cache/clean1/build/pcl_slice/route.odb
  make clock-wire-table LEVEL=pcl_slice THREADS=1 DB=/var/cache/clean1/build/pcl_slice/cts.odb

The last two must fail, and do::

  fault: 3 um of M3 added to clock net core_clk after the check counted
  FAIL: the table holds 95 shapes (43.751 um), the manufacturability check counted 94 (40.751 um)

  FAIL: no clock net of /var/cache/clean1/build/pcl_slice/cts.odb has a routed wire
  FAIL: 399 clock nets have no routed wire, first core_clk

Pictures of the four kinds were taken with ``save_image`` in the GUI, one net shown, and are not
kept. The guide comparison and the chain count were made with short scripts outside the repository
on a copy of the same database.

Top, run 4 resumed
------------------

``scripts/clock_wire_table.tcl`` on the routed top of run 4 resumed (``build/sortie_pcl/final.odb``,
commit ee516bd's flow; ``runs/clock-wire-shapes.sortie_pcl.csv``) agrees with the check: 1,067 shapes
(1,173.2 um) off M6 and M7, with no shape on a reserved M7 track and padding clean.

.. list-table:: Top shapes by kind (shapes, um)
   :header-rows: 1

   * - Kind
     - M2
     - M3
     - M4
     - M5
     - All layers with vias
   * - detour
     - 59, 52.7
     - 170, 332.0
     - 110, 190.8
     - 80, 165.8
     - 579, 741.3
   * - pin to pin
     - 73, 58.3
     - 126, 117.2
     - 72, 134.7
     - 28, 94.7
     - 342, 405.9
   * - via landing
     - 3, 1.7
     - 10, 5.0
     - 17, 8.8
     - 21, 6.5
     - 81, 22.0
   * - jog
     - 0
     - 0
     - 2, 1.0
     - 21, 3.1
     - 65, 4.0

``core_clk``'s nets hold 995 shapes (1,079.7 um) and ``fabric_clk``'s 72 (93.5 um). The trunk from
the south pin to the die center, ``clock_trunk_root_clock``, alone has 29 shapes and 225.2 um, most
of it on M3 (139.9 um in one run beside the west edge of an action SRAM) and M4 (42.8 um). Traced
after the table was made: the global route laid it there, since its guides in run 4's global route
database hold 150 um of M3, 43 of M4 and 32 of M5 against 34 of M6 and 14 of M7, while the other
trunk nets' guides lie on M6 and M7. The net ran 225 um because the tree builder had moved the
center buffer 77 um west to the middle of the spine's sinks; with the center kept (E9 in
``runs/make-signoff.rst``) the net runs straight north, and its guides still hold 128 um of M3.
Why the global router leaves the clock layer range for this one net was not found. The rest spreads
over the tree's branch and last-level nets in the spine, each with tens of um. The top has the
slice's causes (no clock layer range of the detailed router's own) on a larger scale, and the fix
proposed above was not tried at either level.

Not checked
-----------

- The top's shapes are counted and classified by kind only; their causes were not traced net by net.
- The slice's final database, whose whole reroute can give other counts than its detailed route.
- The proposed change has not been tried. Whether the detailed router builds plain via stacks from
  M1 when its bottom layer is M4 is not known.
- The 1.0 um limit between a via landing and a detour is a choice. Only one run lies near it
  (1.08 um on ``clknet_4_4__leaf_core_clk``, a detour), and the via landings end at 0.95 um.
