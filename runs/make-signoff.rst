Clean make signoff
==================

``make signoff`` builds both levels from the RTL, signs each off, writes the hand-off views and runs
the project's checks (``scripts/make_signoff.sh``). Each run starts from a fresh clone of the
repository with an empty build folder, with the kit and tools of the machine image. The sign-off
compares the locked limits only where they lie beside the clone, as they lie beside the working
repository; run 4's slice sign-off ran without them and its ``lock`` check was not applicable.

Phases and thread counts on the 15-core machine:

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Threads
   * - 1
     - synthesis of both levels; the slice through its routed database, stream and views; the top
       placed on the slice's clock-tree views beside it
     - slice stages 10, top stages 4, three make jobs
   * - 2
     - the slice's sign-off beside the top's clock tree, routing and stream
     - top stages 13, slice sign-off 3 jobs
   * - 3
     - the top's sign-off beside the hand-off views and the checks on the databases
     - top sign-off 13 jobs
   * - 4
     - the checks on both sign-off runs (flat timing, IR share)
     - one

Run 1
-----

Commit 579cf3e, started 13:08 UTC. Phase 1 stopped after 19 minutes in the slice's global route
stage, in the design rule repair on the global route's wires::

  [ERROR GRT-0183] Net net5833: heap underflow during 3D maze routing.
  Error: global_route.tcl, 39 GRT-0183

The stage reproduces it from the same clock-tree database. ``net5833`` is a net that the repair had
just made between two repeaters (``wire5832``, a BUFx3 at (80.7, 131.8) um, and ``wire5833``, a
BUFx6f at (98.9, 131.0) um), which stand unlegalized 0.6 and 0.9 um outside the left and right edges
of the node SRAM (81.2 to 98.0 um wide, 99.5 to 141.5 um high). The global router then found no path
for the net. The OpenROAD issue tracker has the same error on nets that a repair or a diode
insertion has just made, and a later release recovers the edge instead of stopping; this build does
not have that change.

The slice's estimates before the repair were far off the clock tree stage's (setup -386.9 ps at SS
against +3.9 ps on placement estimates), because 1,197 ps of slew stood on unrepaired nets that the
global route had detoured round the SRAMs.

Fix, first form (commit 1b643a8): the global route stages repaired design rules on the routed wires
and, where the router stopped with GRT-0183, went on with placement estimates.

Run 2
-----

Commit 1b643a8, started 14:08 UTC. The slice's global route stage caught GRT-0183 on the same net
and finished its repair on placement estimates, but the whole global route after legalization then
stopped on the router's own state::

  [ERROR GRT-0172] Invalid index for position (174, 229).
  Error: global_route.tcl, 47 GRT-0172

Fix: the slice's first round of repair runs on placement estimates from the start, and the second,
incremental round repairs on the routed wires as before (``flow/global_route.tcl``). The top's
stage is as in the fifth pass, which repaired on its routed wires without this fault. On the slice's
clock-tree database of runs 1 and 2 (the same file in both, byte for byte) the stage then ends at
-94.4 ps of setup at SS and +9.7 ps of hold at FF on the global route's estimates. The worst path runs
from ``core_rst_n`` into the subtable hit register through three wire repeaters and eight levels of
OR (-55.5 ps into the leaf match register, -29.8 ps into the leaf stage's gate enables).

Run 3
-----

Commit e3931f4, started 14:29 UTC. The slice's stages up to its clock tree gave the same databases as
runs 1 and 2, and the top was floorplanned and placed beside the slice on its clock-tree views (setup
+27.6 ps at SS and hold -8.6 ps at FF with ideal clocks after the top's placement repair, where hold
waits for the clock tree). Phase 1 stopped at 15:36 in the slice's routed-database stage
(``flow/eco.tcl``)::

  slew and capacitance violations on the extracted wires: 1
  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_13330_/Y' and net '_06948_'
  at grid (77235, 101745): found route to 1 pins, expected 2

.. list-table:: Slice, run 3 (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - clock tree, placement estimates
     - +3.9
     - +17.1
   * - global route, before repair
     - -386.9
     - -39.6
   * - global route, end of stage
     - -94.4
     - +9.7
   * - detailed route (no marker, 37 min at 10 threads), extracted
     - -45.4
     - +2.2
   * - routed-database stage's setup repair (50 cells resized, 36 of them to a faster flavour)
     - -45.4
     -

The one design rule violation is ``wire4909/A`` at 324.1 ps of slew (limit 320). The stage had
already noted that its design rule repair stops with RSZ-0074 on some routed databases, and ran it
only where something was over its limit.

The worst paths come from ``core_rst_n``: ``g_tuple[0].u_bank.hit`` at -45.4 ps, ``g_tuple[2]`` at
-30.7, ``u_leaf.match[0]`` at -15.8 and ``g_tuple[1]`` at -7.8. The pin's budget leaves it 380 ps
into the cycle, and synthesis had put it at the bottom of the hit compare, behind a NAND, two
buffers and seven levels of OR: ABC times every input from zero, so the late reset was folded into
the cone where it cost nothing by ABC's measure. The fifth pass's slice had the same structure and
closed it within a few picoseconds.

No phase of run 3 reached the sign-off. The levels were not signed off in this session.

Slice experiments after run 3
-----------------------------

Two slice-only builds, each in a scratch copy of the working tree at 14 threads, took the findings
of run 3 on.

**E1: the synchronous reset as a gate at its flop.** Synthesis now maps each ``$_SDFF_PN0_`` to a
flop behind an ``AND2x2_ASAP7_75t_L`` of data and reset (``flow/sync_reset_map.v``) before ABC, which
then cannot fold the reset into the data cone. The slice has 95 such flops. After the clock tree the
hit and match registers had left the list of worst endpoints (setup +2.2 ps at SS, the worst now
``u_node.leaf_index[7]``). The global route stage then stopped in its second, incremental round of
repair on GRT-0183 again (``net6537``, a net that the repair had just made).

**E2: E1 with the long nets' repeaters at placement.** With ``upd_data``'s paths to the SRAMs no longer
critical, the placement stage's repair had left the long write-data nets unbuffered, and the global
route stage's design rule repair (60 um at most between repeaters) put the repeaters in, unlegalized
and beside the SRAMs, where the router then found no path for their nets. The slice's placement
repair now uses the global route stage's margins and wire length, as the top's placement does
(``flow/place.tcl``), so the repeaters are placed and legalized before any global route.

.. list-table:: Slice, E2 (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - placement
     - +17.9
     - -7.8 (ideal clocks)
   * - clock tree, placement estimates
     - +8.6
     - +22.2
   * - global route, before repair
     - -393.0
     - +5.3
   * - global route, after the first round on placement estimates
     - -421.6
     - -17.9
   * - global route, end of stage (no router fault)
     - -5.5
     - +6.5

The first round on placement estimates leaves the global route's estimates far off, so the second,
incremental round carries the repair (3 buffers removed, 287 cells resized, 18 buffers added).

E2 went on through the detailed route (no marker, 31.6 min at 14 threads, 12.8 GB at its peak), the
routed-database stage (22 cells resized for setup, 8 hold buffers, whole reroute with no marker,
32.7 min, 15.4 GB) and the flavour stages (2 swaps, no wire changed):

.. list-table:: Slice, E2 after routing (ps, extracted by the flow)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - detailed route
     - -9.1
     - +6.6
   * - routed-database stage, after its reroute
     - -17.9
     - -2.6
   * - flavour stages (final database)
     - -17.9
     - -2.6

Two clock gate enables miss setup (``u_leaf.u_s3_gate.u_icg_copy6/ENA`` -17.9 ps and ``copy4`` -17.6),
and every other endpoint meets it; three response registers miss hold at FF
(``u_select.rsp_rule_id[10]`` -2.6 ps, ``rsp_priority[0]`` -1.0, ``rsp_rule_id[11]`` -1.0). The reroute
for the 8 hold buffers took 8.8 ps from setup and moved the hold misses elsewhere. The flavour
stage's clock-side step is held to clock cells that drive one register in the slice, so it could not
take the gate copies.

E2's slice through the sign-off command (``signoff run signoff/pcl_slice.toml -j 12``, 12 minutes,
in the scratch copy, which has no locked limits beside it, so ``lock`` was not applicable)::

  FAIL  slack        33 of 36 items passed
        fail setup/func/SS: -0.017051 ns (at least 0), core_rst_n to u_leaf.u_s3_gate.u_icg_copy6/ENA
        fail hold/func/FF: -0.002128 ns (at least 0), core_rst_n to u_select.rsp_rule_id[10]$_SDFF_PN0_/D
        fail hold/shift/FF: -0.002128 ns (at least 0), core_rst_n to u_select.rsp_rule_id[10]$_SDFF_PN0_/D
  FAIL  record       16 of 21 items passed
  SIGNOFF FAIL pcl_slice (not signed off): 26 passed; failed: slack, record

Every other check passed, among them drc, lvs, electrical, routing, gatesim, equiv, power (51.4 mW)
and ir. ``record`` fails because ``runs/signoff.csv`` holds the fifth pass's figures (setup +5.4 ps,
one multicycle path against five now). Both slack misses start at ``core_rst_n``: into the leaf
stage's clock gate copies through the reset that ``pcl_clock_gate`` ORs into each enable, and, now
that the reset gate stands at each flop, straight into three response registers with too little
delay for hold. The slice's own constraints give ``core_rst_n`` the budget of every spine input (380
ps outside the slice); the slice still spreads it over the whole outline.

``make clock-tree`` on E2's final slice with its sign-off's parasitics: insertion 312.0 ps and skew
88.9 ps at SS (limit 80, FAIL; early ``g_tuple[2].u_bank.u_word.u_macro/clk``, late
``u_leaf.s4_fields[21]``), 209.2 ps and 76.8 ps at FF (pass). The slice's tree was not changed in this
session.

.. figure:: pcl_slice_e2_routed.png

   E2's routed slice, M4 (horizontal) and M5 (vertical), drawn by ``scripts/layout_picture.tcl``.

Run 4
-----

Commit 4c030f5, started 18:46 UTC from a fresh clone with an empty build folder, at the thread counts
above. It carried two changes that were run on the slice first (experiment E3, the clock-tree
stage from E2's placement): each clock gate copy gets its own copy of the enable's logic cell,
placed beside it, and the routed-database stage repairs hold with a 25 ps margin.

E2's two setup misses came from one enable cell (``enable | ~rst_n`` of ``pcl_clock_gate``) that
drove its gate and every copy of it across the slice: ``core_rst_n`` reached the cell after 250 ps
and the copies' enables 145 ps and six buffers later. With a copy of the cell at each gate copy,
the enables' slack at the clock tree rose to 46 to 54 ps, from 9 to 30 ps in E2 (121 copies, each
with its own enable cell). The hold margin is twice the larger drop that the stage's reroute has
caused (11.4 ps in the second pass, 9.2 ps in E2).

Phase 1 took 83 minutes. The slice's stages up to its clock tree gave E3's databases again.

.. list-table:: Slice, run 4 (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - Stage
     - Setup
     - Hold
   * - placement
     - +17.9
     - (ideal clocks)
   * - clock tree, placement estimates
     - +8.1
     - +20.6
   * - global route, end of stage
     - -16.9
     - +10.4
   * - detailed route (no marker, 32.7 min at 10 threads, 11.5 GB), extracted
     - -34.4
     - +8.9
   * - routed-database stage: setup repair (142 cells resized, 102 of them to a faster flavour)
     - +25.4
     -
   * - same stage after 36 hold buffers and its whole reroute (no marker, 28.9 min, 12.8 GB)
     - -10.5
     - +4.4
   * - flavour stages (7 swaps; final database)
     - +8.3
     - +4.4

The worst path at global route and after the detailed route ran from the leaf SRAM's ``rd_out`` to
``u_leaf.match[0]``; the flavour stages took it and the enables of ``u_s2_gate``'s copies to +8 ps.
The routed-database stage's reroute took 35.9 ps from setup this time (8.8 ps in E2).

Phase 2 ran the slice's sign-off (``-j 3``, 23 minutes) beside the top. Its verdict::

  PASS  slack        36 of 36 items passed
  FAIL  record       17 of 21 items passed
        fail excepted_endpoints: 3416, recorded as 1868 (within 0.02)
        fail exceptions: 10, recorded as 6 (within 0.02)
        fail multicycles: 5, recorded as 1 (within 0.02)
        fail wire_length_um: 2.4883e+05, recorded as 2.4025e+05 (within 4.8e+03)
  SIGNOFF FAIL pcl_slice (not signed off): 27 passed; failed: record; not applicable: lock, frozen,
  antenna, rebuilt, levels, faults

Setup is +8.2 ps at SS, hold +4.4 ps at FF, power 51.5 mW. ``record`` failed only on the fifth
pass's figures in ``runs/signoff.csv``, and ``lock`` had nothing to compare, since the clone had no
locked limits beside it. With the locked limits put beside the clone, the same databases were run
through ``signoff run signoff/pcl_slice.toml --record -j 3`` (26 minutes), which wrote the present
``runs/signoff.csv``::

  SIGNOFF PASS pcl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two of the project's own checks miss on this slice (read outside make on run 4's final database):
``make clock-tree`` with the sign-off's parasitics gives insertion 304.8 ps and skew 92.3 ps at SS
(limit 80, miss; early ``g_tuple[2].u_bank.u_word.u_macro/clk``, late ``u_leaf.s4_fields[21]``) and
203.1 ps and 78.3 ps at FF, and ``make manufacturability`` finds 151 clock wire shapes off M4 and M5
(96.3 um), with padding clean.

The top was placed in phase 1 on the clock-tree views (setup -1.5 ps at SS, hold -9.4 ps at FF with
ideal clocks) and built its tree in phase 2 (865 gate copies, each with its enable cell; setup -50.2
ps at SS, hold +8.9 ps at FF). Its global route stage stopped after 53.7 minutes, in the second
round's setup repair on the incremental route::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (294, 59) usage=65535 limit=3300
  Error: top_global_route.tcl, 57 GRT-0228

.. list-table:: Top, run 4, global route stage (ps)
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
   * - first whole route, before repair
     - -482.4
     - -12.1
   * - first round (2,180 repeaters, 585 cells resized), second whole route
     - -48.6
     - -36.0
   * - second round: 925 more repeaters, start of the setup repair
     - -97.4
     -

A usage of 65,535 is a wrapped count: the incremental route's bookkeeping took an edge's usage below
zero while repair_timing restored routes, an OpenROAD fault that its tracker describes for another
design ("grt: routing congestion with 3D edge usage underflow"). The second round now ends in a
whole route, as the first does, and the incremental route is no longer used at the top.

The worst top paths at the clock tree and global route run from a slice's ``rsp_priority`` and
``rsp_rule_id`` pins through the merge into ``u_hit_bitmap.mask``. The slice view's clock-to-output
for ``rsp_priority[15]`` was 462.9 to 489.9 ps at SS; ``write_timing_model`` had counted the
output's 10 fF twice, since it sets the port load aside while the extracted wires stay reduced with
it. The views are now written with the outputs unloaded and the parasitics read again, which lowers
those tables by 23 to 28 ps (435.0 to 462.1 ps for ``rsp_priority[15]``), as the hand-off's Liberty
already does (``runs/handoff.rst``).

Run 4 did not reach the top's routing or sign-off. Its slice is the first of the present flow to
pass the sign-off, with every check that applies, from a clean clone.

Slice clock tree after run 4
----------------------------

Run 4's slice misses its skew limit (92.3 ps at SS with the sign-off's parasitics). The same tree
reads 62.1 ps on the clock-tree stage's placement estimates, on which ``balance_clock_sinks`` judges
it, and 88.9 ps on the global route's, so the balance is made on an estimate that routing then
overturns. Arrivals at the registers' clock pins, routed less estimated and averaged over each of
the 159 last nets, run from 2.5 to 49.6 ps (median 16.4 ps), and 15 nets, all behind clock gates or
split buffers, take 36 ps or more. The late register
``u_leaf.s4_fields[21]`` shows where: its path passes ``clkbuf_4_6__f_core_clk``, a last-level tree
buffer whose net ``clknet_4_6__leaf_core_clk`` reaches eight loads over 82.9 um of half perimeter
and was routed as 140 um of M4 and M5 (34.0 fF against 23.1 fF estimated). The balance buffer at
its far end took 79.7 ps routed against 47.4 ps estimated.

Two experiments, each from run 4's placement in a scratch copy, the clock-tree stage and the global
route stage at four threads, judged with ``scripts/clock_tree.tcl`` on the global route:

.. list-table:: Slice tree experiments (ps, SS)
   :header-rows: 1

   * - Change
     - Skew, clock-tree stage
     - Skew, global route
     - Outcome
   * - none (run 4)
     - 62.1
     - 88.9
     - routed with the sign-off's parasitics: 92.3
   * - E4: ``-sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 25``
     - 62.1
     - not run
     - the tree is unchanged: the builder clusters register sinks only, and this tree's sinks are the
       clock gates and SRAMs
   * - E5: a buffer for each group of loads within 30 um on the tree's last-level nets (37 buffers)
     - 58.1
     - 173.6
     - worse: the last-level nets still span the same region, now to the new buffers, and one of
       them took 130.2 ps at global route; insertion 435.7 ps

Neither change was kept. What is left to try is a tree whose last level spans less, so that its
nets are short enough for the estimate to hold, or a balance judged on the global route's wires.

Run 4, top resumed
------------------

The top was taken on in run 4's clone after commit 0c4d511 (slice views without the doubled output
load, a whole route ending the top's second global route round), by ``make`` at the same thread
counts. Make rebuilt only what the two files reach: the slice views (views of the clock-tree slice
and of the final slice), the top's global placement and everything after it. The slice kept run
4's databases, since none of its inputs changed. The flavour stage's hold step (below) came into
the clone, by a pull of commit ee516bd, while the top's detailed route ran.

.. list-table:: Top, run 4 resumed (ps)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - placement, on the clock-tree views (ideal clocks)
     - +2.6
     - -11.1
   * - clock tree (856 gate copies, each with its enable cell), placement estimates
     - +1.2
     - +6.4
   * - global route: first round (2,055 repeaters, 332 cells resized), whole route
     - -13.6
     - +0.7
   * - second round (820 repeaters, 39 cells resized, 135 hold buffers), whole route; no overflow,
       47 minutes for the stage
     - -8.4
     - -1.0

With the views' output load counted once, the response paths into ``u_hit_bitmap.mask`` left the
worst list: the clock tree stage read +1.2 ps where run 4 read -50.2 ps. The worst setup endpoints
at global route are slice write-data pins (``u_slice3/upd_data[21]`` -8.5 ps, ``u_slice1/upd_data[18]``
-3.2 ps, ``u_slice3/upd_data[26]`` -1.8 ps), and hold misses by up to 1.0 ps at FF on the intake's
key registers (``u_intake.intake_key_upper[76]`` and six more), after the second round had repaired
hold to +10.0 ps before its whole route.

A hold buffer on the routed top would mean routing it again. The flavour stage, which already mends
setup by threshold flavour without touching a wire, now also mends hold under 2 ps at either
corner: each cell on a missing path's data path is made one flavour slower where the endpoint gains
and setup stays at its target. On run 4's slice, where hold is +4.4 ps, it changes nothing.

The top was then routed (``make top-route top-gds``, 13 threads):

.. list-table:: Top, run 4 resumed, after routing (ps, the flow's extraction)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - detailed route (no marker, 68.9 min, 24.6 GB at its peak), extracted
     - -19.1
     - -7.3
   * - flavour stage, step 1 (25 swaps kept, 8 size changes taken back)
     - -10.1
     - -7.3
   * - step 1b (6 cells made SL) and step 2 (``u_update_engine.u_data_lower_gate.u_icg_copy13``
       made SL on the launch side, 11 registers)
     - +5.7
     - -7.3
   * - step 3 (4 cells on the one missing path made slower); final database, no wire changed
     - +5.7
     - +2.4

The hand-off views were written from these databases (``make handoff``, one thread, 6 minutes),
and the checks on the databases ran beside the top's sign-off (``make checks-db``, one thread):

.. list-table:: Project checks on run 4's databases (the top resumed)
   :header-rows: 1

   * - Check
     - Outcome
   * - manufacturability, slice
     - FAIL: 151 clock wire shapes off M4 and M5 (96.3 um); padding clean
   * - manufacturability, top
     - FAIL: 1,067 clock wire shapes off M6 and M7 (1,173.2 um); reserved M7 tracks and padding
       clean
   * - cell mix
     - pass: SLVT 2.1% of the slice's 15,437 cells, 5.1% of the top's 40,628, 3.3% of the block's
       102,376
   * - clock tree, slice, clock-tree database
     - pass: skew 62.1 ps and insertion 265.6 ps at SS, 59.4 ps and 175.1 ps at FF (placement
       estimates)
   * - clock tree, slice, final database
     - FAIL at SS: skew 92.3 ps, insertion 304.8 ps; pass at FF: 78.3 ps, 203.1 ps
   * - clock tree, top, clock-tree database
     - FAIL: skew across the block 135.2 ps and insertion 622.9 ps at SS, 108.8 ps and 424.6 ps
       at FF (placement estimates, with the slice views' latency)
   * - clock tree, top, final database (the flow's extraction)
     - FAIL: skew across the block 133.5 ps and insertion 662.0 ps at SS (limits 100 and 595),
       103.5 ps and 463.0 ps at FF; slice pins within 7.9 ps (pass)
   * - scan shift on the final netlists
     - pass: 44 chains (8 of the slice, 36 of the top)
   * - four-state
     - pass

The top's sign-off (``make signoff-top-run``, ``-j 13``, 73 minutes) on these databases::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 6 pins over; worst u_slice0/req_op[2] 1.021 ns (at most 0.09), u_slice2/req_op[2] 0.9549 ns (at most 0.09)
  PASS  slack        36 of 36 items passed
  FAIL  levels       0 of 1 items passed
        fail pcl_slice: build/signoff/pcl_slice/report.json says FAIL
  FAIL  record       18 of 22 items passed
        fail excepted_endpoints: 10372, recorded as 4740 (within 0.02)
        fail exceptions: 22, recorded as 18 (within 0.02)
        fail multicycles: 5, recorded as 1 (within 0.02)
        fail synth_cells: 23042, recorded as 22494 (within 450)
  SIGNOFF FAIL sortie_pcl (not signed off): 27 passed; failed: electrical, levels, record; not
  applicable: frozen, antenna, rebuilt, faults

Setup is +5.7 ps at SS and hold +2.4 ps at FF, power 249.0 mW; drc, lvs, routing, ir, power, clocks
and the rest pass, and ``lock`` passed with the locked limits beside the clone. The three misses:

* ``electrical``: bit 2 of every slice's ``req_op`` is constant, and synthesis ties it low with one
  ``TIELOx1`` (``hilomap -singleton``) whose net runs across the die to four slice pins, at 1.02 ns
  of slew against the 90 ps that the slice views now allow at their inputs. ``repair_design`` leaves
  a constant net alone. The top's placement stage now gives each load its own tie cell
  (``repair_tie_fanout``, 4e5a963; on run 4's stitched top: five tie cells, placement slack
  unchanged). The top has not been built again with it.
* ``levels``: the slice's report in ``build/signoff/pcl_slice`` is phase 2's, which failed on
  ``record`` before the figures were recorded; the ``--record`` run that passed wrote its report to
  its own folder.
* ``record``: ``runs/signoff.csv`` holds the fifth pass's figures for the top.

The checks on the sign-off runs, run one at a time beside it:

.. list-table:: Flat timing and IR share on run 4's sign-off runs (ps)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Clock
     - View against flat
   * - func, SS
     - +5.7
     - +20.9
     - insertion 627.0, skew 128.0 (limits 595, 100)
     - inputs pessimistic by 3.6 to 30.2; output hold optimistic by 24.5 to 28.0 (``rsp_*``),
       ``scan_in`` hold by 2.3, ``scan_out`` by 5.9 (setup) and 16.5 (hold)
   * - func, FF
     - +231.1
     - +2.4
     - insertion 450.1, skew 101.9
     - output hold optimistic by 16.1 to 18.0 (``rsp_*``, ``scan_out``)
   * - shift, SS
     - +737.0
     - +28.3
     - insertion 622.2, skew 123.2
     - the ``rsp_*`` and scan groups have paths only on the views: the views keep every arc, and
       the flat netlist has them switched off by the shift mode's case analysis
   * - shift, FF
     - +820.6
     - +10.5
     -
     - as in shift at SS
   * - IR share
     - VDD 0.508% in the slice and 1.472% at the top, 1.980% in all; VSS 0.602%, 1.456%, 2.058%
     -
     - pass
     -

Flat timing meets setup and hold in both modes at both corners; it misses on the clock's insertion
and skew across the block and on the view comparison. The output hold rows are the limit that
``runs/handoff.rst`` describes for the hand-off Liberty: ``write_timing_model`` forms each
clock-to-output arc from the late analysis alone. The sign-off reads one Liberty a corner for the
slice, so the views cannot carry an early arc beside the late one as the hand-off's early views
do. In shift mode the comparison itself is at fault: it should apply the mode's case analysis to
the slice pins before it compares.

Run 5
-----

A fresh clone of commit b029e99 with an empty build folder and the locked limits beside it, started
at 02:26 with ``make signoff`` (an empty HOME, the machine's tools), at the pinned counts of the
phase table above. It holds every change of run 4 and its resumed top: the whole route in the top's
second global route round, the slice views with the output load counted once, the flavour stage's
hold step, a tie cell for each load of the top's constant nets (``repair_tie_fanout``) and the
top's renewed record rows.

.. list-table:: Run 5 phases
   :header-rows: 1

   * - Phase
     - Start
     - Minutes
   * - 1: synthesis, the slice to its routed database and views, the top placed
     - 02:26
     - 91
   * - 2: the slice's sign-off beside the top's clock tree, global and detailed route, flavour stage
       and stream
     - 03:57
     - 138
   * - 3: the top's sign-off beside the hand-off views and the checks on the databases
     - 06:15
     - 82
   * - 4: flat timing and IR share on both sign-off runs
     - 07:37
     - not finished when this was written

Phase 1 took 91 minutes against run 4's 83; the scratch experiments below ran beside it on up to
four threads (next section). Stage times (wall clock, peak memory) are in the run's ``build/stage_times.txt``;
the longest were the slice's detailed route (32.3 min, 11.3 GB), its routed-database stage (36.3
min, 12.7 GB), the top's global route (46.2 min, 3.0 GB), its detailed route (72.7 min, 24.7 GB)
and the slice's sign-off (29.3 min, 6.1 GB).

**Slice.** Every slice database came out byte for byte as run 4's (``final.odb`` has the same
checksum), as its inputs are the same. Its sign-off in phase 2 (``-j 3``)::

  PASS  record       21 of 21 items passed
  SIGNOFF PASS pcl_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +8.2 ps at SS, hold +4.4 ps at FF, 51.5 mW, and ``lock`` passing: the slice is signed off
from a clean clone.

**Top build.**

.. list-table:: Top, run 5 (ps)
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
   * - placement on the clock-tree views (ideal clocks); five tie cells where run 4 had one
     - +2.6
     - -11.1
   * - clock tree, placement estimates
     - +1.2
     - +6.4
   * - global route: first round, whole route
     - -3.8
     - -5.5
   * - second round, hold repaired with a 10 ps margin, whole route; no overflow
     - -8.5
     - -2.7
   * - detailed route (no marker), extracted
     - -29.1
     - -7.2
   * - flavour stage (24 swaps: 17 for setup in step 1, 3 cells made SL in step 1b, 4 cells made
       slower for hold in step 3)
     - +5.1
     - -5.5

The flavour stage left hold at -5.5 ps at FF on the update engine's scan inputs
(``u_update_engine.g_slice[0].g_subtable[1].rows[20]`` SI, and two more under 0), which it mends
only by slower flavours on the data path; a hold buffer would mean routing the top again. The top's
second global route round now repairs hold with a 25 ps margin, since the whole route and the
detailed route took 17 ps from the repaired hold in this run (43aaf69, not yet built).

The checks on the databases ran beside the top's sign-off (``make checks-db``, one thread):

.. list-table:: Project checks on run 5's databases
   :header-rows: 1

   * - Check
     - Outcome
   * - manufacturability, slice
     - FAIL: 151 clock wire shapes off M4 and M5 (96.3 um); padding clean
   * - manufacturability, top
     - FAIL: 1,059 clock wire shapes off M6 and M7 (1,143.3 um); reserved M7 tracks and padding
       clean
   * - cell mix
     - pass: SLVT 2.1% of the slice's 15,437 cells, 5.1% of the top's 40,543, 3.3% of the block's
       102,291
   * - clock tree, slice, clock-tree database
     - pass: skew 62.1 ps and insertion 265.6 ps at SS, 59.4 ps and 175.1 ps at FF (placement
       estimates)
   * - clock tree, slice, final database
     - FAIL at SS: skew 92.3 ps, insertion 304.8 ps; pass at FF: 78.3 ps, 203.1 ps
   * - clock tree, top, clock-tree database
     - FAIL: skew across the block 135.2 ps and insertion 622.9 ps at SS, 108.8 ps and 424.6 ps at
       FF (placement estimates, with the slice views' latency)
   * - clock tree, top, final database (the flow's extraction)
     - FAIL: skew across the block 135.7 ps and insertion 666.5 ps at SS, 104.6 ps and 466.9 ps at
       FF; slice pins within 7.9 ps (pass); ``fabric_clk`` 182.3 ps and 46.8 ps at SS (pass)
   * - scan shift on the final netlists
     - pass: 44 chains (8 of the slice, 36 of the top)
   * - four-state
     - pass

Flat timing with the committed scripts and constraints of 43aaf69 (the slice views' own derates,
clock gates open in shift mode) on run 5's sign-off runs, run in a scratch copy beside phase 3;
phase 4 of the run itself ran its clone's older scripts:

.. list-table:: Flat timing on run 5's sign-off runs (ps)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Clock
     - Views against flat
   * - func, SS
     - +7.1
     - +11.9
     - insertion 631.5, skew 127.3 (limits 595, 100)
     - none better; inputs 3.9 to 27.3 worse, outputs 2.6 to 18.2 worse
   * - func, FF
     - +251.4
     - -5.5 (TNS -7.1)
     - insertion 454.0, skew 103.1
     - none better
   * - shift, SS
     - +678.2
     - +11.9
     - as func
     - none better
   * - shift, FF
     - +798.8
     - -5.5 (TNS -7.1)
     - as func
     - none better

The hold miss is the flavour stage's -5.5 ps above, on the update engine's scan inputs. The views
are no longer optimistic anywhere; their cost is pessimism on the response groups' setup (13.2 to
16.5 ps at SS): on run 5's top, built before the derates, ``rsp_priority`` reads -2.0 ps on the
views against +14.6 ps flat, which the next build's repair must win back.

The top's sign-off (phase 3, ``-j 13``, 81 minutes)::

  FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 16 pins over; worst _34530_/B2 0.4279 ns (at most 0.32), _35765_/A 0.4269 ns (at most 0.32)
        fail slew/func/FF: 1 pins over; worst clock_trunk_center/A 0.3348 ns (at most 0.32)
  FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.005462 ns (at least 0), u_update_engine.g_slice[2].g_subtable[0].rows[20]$_DFF_P_/QN to u_update_engine.g_slice[0].g_subtable[1].rows[20]$_DFF_P_/SI; 3 of 15868 endpoints miss, by 0.00713 ns in all
  PASS  levels       1 of 1 items passed
  PASS  record       22 of 22 items passed
  SIGNOFF FAIL sortie_pcl (not signed off): 28 passed; failed: slack, electrical; not applicable:
  frozen, antenna, rebuilt, faults

Setup +5.1 ps at SS, power 249.0 mW, IR 1.472%; drc, lvs, routing, ir, lock, levels and record
pass. Both misses were already in the flow's own reports at the end of the top's global route
(16 slew pins at up to 405.6 ps, the center buffer's input at 471.1 ps, hold -2.7 ps): the stage's
last whole route lays the nets anew after its repairs. The flow now repairs design rules on the
final routes (a5a9e67), repairs hold with a 25 ps margin (43aaf69) and puts a repeater halfway
along the trunk (a5a9e67); none of these has been built. Phase 4 (flat timing and IR share with
the clone's older scripts) had not finished when this record was written; the flat timing above,
with the committed scripts, stands in for it.

After run 4: views, shift mode and clock trees
----------------------------------------------

Work on run 4's databases and in scratch copies beside run 5, each judged as its row says.

**Slice views against flat timing.** Each slice view has one table an arc, formed by
``write_timing_model`` from the late analysis with no derates, and the sign-off reads one view a
corner for the slice, so the same clock-to-output served hold. The top's constraints now derate the
views' arcs (0.84 early, 1.075 late) and their input checks (1.05 early) in place of the block-wide
0.95 and 1.05 (249f2d5). Flat timing on run 4's sign-off runs, by ``scripts/flat_timing.tcl`` with
the new constraints, then finds no slice port group better on the views than flat in either mode at
either corner; an early derate of 0.86 still left ``scan_out`` hold 2.7 ps better in shift mode at
FF. ``signoff run signoff/sortie_pcl.toml --only sdc,slack,exceptions,clocks`` on run 4's top with
them: all four pass, setup +5.7 ps and hold +2.4 ps as before.

**Shift mode in flat timing.** OpenSTA passes no clock through a clock gate whose test enable is
held at 1: in shift mode all 1,486 gates of run 4's top had no arrival at their output, so the
registers behind them were untimed, and the comparison found the response and scan groups only on
the views. ``scripts/shift_clock_gates.tcl`` holds each gate's ``SE`` at 0 in shift mode, in flat
timing and on the views alike; a gate that still passes no clock fails the run (seen on run 4's top
with ``BREAK_GATES``: 1,486 gates). Shift mode at SS now reads setup +677.4 ps and hold +18.3 ps
(+737.0 and +28.3 with the gated registers untimed), at FF +801.8 and +2.4.

.. list-table:: Flat timing on run 4's sign-off runs with the derated views and the gates open (ps)
   :header-rows: 1

   * - Run
     - Setup
     - Hold
     - Views against flat
     - Misses
   * - func, SS
     - +5.7
     - +20.9
     - none better; outputs 2.8 to 16.5 worse, inputs 2.8 to 30.2 worse
     - insertion 627.0, skew 128.0
   * - func, FF
     - +231.1
     - +2.4
     - none better
     - skew 101.9
   * - shift, SS
     - +677.4
     - +18.3
     - none better
     - insertion 627.0, skew 128.0
   * - shift, FF
     - +801.8
     - +2.4
     - none better (``scan_out`` hold 1.7 worse, the closest)
     - skew 101.9

**Slice tree, three more attempts.** Each from run 4's clock-tree or placement database in a scratch
copy, at two threads, judged with ``scripts/clock_tree.tcl`` at SS on the global route's wires,
which read run 4's tree at 88.9 ps of skew against 92.3 ps extracted (the global route reads the
arrivals about 40 ps later than extraction, and the skew within 4 ps of it).

.. list-table:: Slice tree experiments after run 4 (ps, SS, the global route's estimates)
   :header-rows: 1

   * - Change
     - Skew
     - Insertion
     - Outcome
   * - none (run 4)
     - 88.9
     - 346.8
     - routed, the sign-off's parasitics: 92.3 and 304.8
   * - E6: the leaves balanced again on the global route's wires at the start of the global route
       stage, a round at a time with the whole slice routed again after each; a leaf later than the
       latest leaf with no balance buffer lost buffers, an earlier one gained them
     - not reached
     - not reached
     - stopped in its third round: the first round put in 157 buffers (leaves 283.9 to 344.6 ps),
       the second took out 44 (319.2 to 356.4 ps), and the third found a leaf that had lost its
       buffers at 357.6 ps, now the target, and would have put in 223. A leaf behind a long net
       gains little from losing its buffer, and each whole route moves the leaves by some 20 ps.
   * - E7: each last-level tree buffer moved to the middle of its loads before the balance (nine
       moved, 11.4 to 73.5 um; seven had stood in the channel west of the leaf SRAMs, 40 to 70 um
       from loads east of them)
     - 159.9
     - 391.3
     - worse: the balance on placement estimates read 200.2 to 243.4 ps and added only 21 buffers,
       and the longer branch nets above the moved buffers came out later on the global route; its
       detailed route was stopped
   * - E8: the leaves balanced again on the global route's wires, delay only, up to three rounds
       with the slice routed whole after each (200, 18 and no buffers: 283.9 to 344.6, 321.5 to
       363.7, 318.3 to 346.4 ps), then the stage's repairs and whole routes as before
     - 95.0
     - 379.2
     - worse at the end of the stage: the repairs and the stage's own whole routes moved the leaves
       apart again (late arrival 303.4 to 379.2 ps); setup -16.4 ps, hold -6.5 ps at FF

None was kept. With E4 and E5 after run 4's first look and the routed balance of the fourth pass,
six attempts have missed the slice's skew target. The cause stands as measured: the tree is
balanced on placement estimates that take no account of the routes round the SRAMs (M4 cannot
cross them and the slice has no M6), and every whole global route lays the clock nets anew, which
moves a leaf by some 20 ps, so that a balance judged on one route does not hold on the next. What is
left is to route the clock nets once, first, and keep them through the signal routes, which also
answers the clock wire off its layers; that was not tried.

**Top trunk (E9).** Run 4's flat timing put the slice pins at 349.3 to 357.2 ps at SS: the trunk
from the south pin reached the center buffer through 110 ps of wire at 332 ps of slew, since the
tree builder had moved that buffer, the driver of the net it was given, 77 um west and 36 um north
to the middle of the spine's sinks, and the global route laid the 225 um between on M3 (128 to 150
um of M3 in its guides, though the clock layers are M6 and M7). The balance of the spine against
the slices also went back and forth (spine 392.7 ps against slices 485.1 at SS, then 498.3 against
483.1, 495.7 against 510.7 and 520.4 against 510.7), so that both were delayed, the slices by 25 ps.
The spine's sinks now hang on a buffer of their own at the center, which the builder may move, and
the balance delays only the side that was early at its first round (7c21842). From run 4's
placement, clock tree and global route in a scratch copy:

.. list-table:: Top trunk, E9 against run 4 (ps, SS)
   :header-rows: 1

   * - Figure
     - Run 4
     - E9
   * - slice pins, clock tree stage (placement estimates)
     - 295.3 to 299.9
     - 203.4 to 205.3
   * - spine and slice registers, mean, clock tree stage
     - 519.1 and 510.3
     - 416.3 and 417.0
   * - slice pins, late, global route's estimates
     - 429.0 to 434.7
     - 293.4 to 296.6
   * - block insertion, global route's estimates (flat 627.0 for run 4, routed)
     - 739.5
     - 601.5
   * - skew across the block, global route's estimates
     - 132.1
     - 134.1
   * - setup at SS and hold at FF, end of global route
     - -8.4 and -1.0
     - -3.7 and +4.5

The root net still takes M3 in the global route (128 um), so the trunk is still off its layers; the
block's skew is held by the slice's own 92.3 ps. E9 was not routed further, since the top's detailed
route would have taken the cores of run 5.

Run 6 (in progress when recorded)
---------------------------------

``make signoff`` from a fresh clone of 08dd8bf in ``/var/cache/clean6``, with an empty build folder,
the locked limits beside it and an empty HOME, started at 12:55 UTC. It is the first clean run of
the top's present flow (E9, the derated slice views, the 25 ps hold margin, the design rule loop
on the final routes, the trunk's middle repeater). What it had reached when this was written
(16:50 UTC):

- Phase 1 took 86 minutes (12:55 to 14:21). The slice's detailed route took 32.8 minutes (12.0 GB).
- **Slice sign-off** (phase 2, ``-j 3``, 28.7 min): ``SIGNOFF PASS pcl_slice: 29 passed`` (lock,
  slack 36 of 36, power, ir and record included), setup +8.2 ps at SS and hold +4.4 ps at FF, as in
  runs 4 and 5.
- **Top clock tree** (10.3 min): the spine's 873 leaves arrived at 330.7 to 467.6 ps and were
  balanced to 435.6 to 467.6 ps with 3,399 buffers; at SS on placement estimates the spine's
  registers at 430.1 ps, the slices' registers at 443.6 ps and the slice pins at 230.6 to 231.4 ps;
  setup -22.0 ps at SS and hold -4.1 ps at FF at the stage's end.
- **Top global route**, first whole route: setup -897.6 ps at SS before any repair. The worst paths
  end at the update engine's clock gate enables behind ``_32987_`` (AND3x4, 210 loads, 250.6 fF,
  3,110 ps of slew at its far loads), before the design rule repair; the first route run again
  from the run's clock tree database outside the run gave the same figure. After the first
  round's repairs: setup
  -27.2 ps at SS, hold -20.0 ps at SS and -38.4 ps at FF, before the second round's hold repair.
  The design rule loop on the final routes found 31 violations after the second round and none
  after one more whole route. At the stage's end (130.1 min, against 46.2 in run 5, for the extra
  whole routes): setup **-60.8 ps** at SS (TNS -3,487 ps), hold +16.4 ps at SS and +2.1 ps at FF.
  The worst setup endpoints are ``u_slice3/upd_data[11]`` and ``[14]`` (-60.8, -59.9 ps; the
  update engine's write data into slice 3, the path of issue 12's first class) and
  ``u_hit_bitmap.mask[*]`` (about -46 to -50 ps). Run 5 ended this stage at -8.5 ps. The stage's
  own report (``global_route.setup.rpt``) shows the clock moved by the routes: ``upd_data[11]`` is
  launched at 494.9 ps (``u_update_engine.data_lower[11]``) and captured at slice 3's pin at
  242.2 ps, where the clock tree stage had the spine's registers at 430.1 ps and every slice pin at
  230.6 to 231.4 ps; ``mask[38]`` is launched at slice 1's pin at 274.1 ps, so the slice pins now
  spread by at least 32 ps. The whole routes after the clock tree lay the trunk's nets anew, as
  recorded for the slice's tree, and the balance judged on placement estimates does not hold.

- **Top detailed route** (6_route.odb at 17:56): no marker. Extracted: setup -81.3 ps at SS (TNS
  -3,856 ps), hold +10.5 ps at SS and -1.7 ps at FF, no slew or capacitance violation. The flavour
  stage (34 swaps) took setup to -46.3 ps in its own session; the final database reads setup
  **-21.4 ps** at SS (``u_slice1/core_rst_n``, once the constraints are read after extraction) and
  hold **-1.7 ps** at FF (``u_update_engine.g_slice[0].g_subtable[0].rows[194]`` SI). Phase 2 ended
  at 18:05 (224 min), both builds exit 0; the top's sign-off started then.

The top's sign-off and the project checks on run 6 were not finished when this was written; with
setup -21.4 ps and hold -1.7 ps in the flow's timing, its slack check is expected to fail.

Top ECO by incremental route (tried on run 6, not kept)
-------------------------------------------------------

``flow/top_eco.tcl`` (cc39f07) repaired hold on the extracted routed top with every cell locked and
routed only the touched nets again, in the global router's incremental mode and then the detailed
router, keeping every other wire. Run on a copy of run 6's ``6_route.odb`` with six threads beside
the top's sign-off: it found -1.7 ps at FF and no design rule violation, inserted 26 hold buffers
on 26 endpoints, moved no cell of the database and touched 52 nets, whose wires the resizer had
already taken up (0 left to remove). The detailed router then reached 554,654 violations at 20%
of its first pass and 1,142,320 at 30% (31 minutes in), and the session was stopped. This is the
third such failure (the slice's 400,000 markers and the top's 1.45 million, recorded in
``flow/flavour.tcl``), now with no moved cell, so the cause lies in the detailed router's handling
of a routed database read from disk, not in the legalization; it was not traced. The stage was
taken out of ``make top-route`` again (flavour reads ``6_route.odb``), since in the next clean run
it would have stopped the top with markers.
