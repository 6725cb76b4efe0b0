Top routing
===========

Fifth pass
----------

The top was built again from its clock tree on the fifth pass's slice views (the slice signed off,
run 6 of ``runs/pcl_slice_signoff.rst``), with ``make top-route THREADS=12``, then
``make top-route top-gds THREADS=12`` once the flavour stage had grown. Two changes: the second
global-route round repairs hold with a 10 ps margin (it was 5), and the routed database is repaired
by ``flow/flavour.tcl`` and ``flow/flavour_final.tcl``, now shared with the slice
(``runs/pcl_slice_route.rst``), which read the constraints again after the extraction.

Clock tree: spine registers 469.3 ps and slice registers 463.2 ps at SS (305.3 and 316.6 ps at FF),
slice pins 264.7 to 265.7 ps at SS; +3.9 ps of setup at SS and +8.9 ps of hold at FF on placement
estimates; 111,847 um2. Global route, worst slack on its estimates::

    first route, before repair     ss setup  -58.7 ps   ff hold -16.6 ps
    second route, after repair     ss setup  -14.1 ps   ff hold  -7.4 ps
    after the second round         ss setup  -13.6 ps   ff hold  +9.7 ps   (ss hold +23.4, ff setup +252.5)

The design rule repairs took 1,841 repeaters in 1,512 nets and 723 in 701; hold took 112 buffers.
No overflow. Detailed route: no marker in eight passes (16391, 3953, 3596, 160, 3, 2, 2, 0),
1 h 22 min at twelve threads (14.2 cpu-hours, 23.6 GB at its peak); 754,633 um of wire (M6
93,743 um, M7 21,129 um) and 518,334 vias.

Routed database, extracted, with the constraints read again: -59.2 ps of setup at SS (TNS
-478.0 ps), +7.0 ps of hold at FF. ``flow/flavour.tcl`` (``build/sortie_pcl/flavour.log``):

- the resizer's flavour rounds: 45 swaps, -59.2 to -31.0 ps; a second round found none, and its
  size changes were taken back;
- the data-path cells of the 13 paths still under 5 ps, one at a time to SLVT: 16 kept, +5.2 ps;
- no clock change was needed.

A first run of the stage without the data-path step had reached -0.1 ps on
``u_slice3/upd_data[149]`` with 13 clock-side changes (SLVT launch registers, clock gates and
buffers in front of the update engine's ``data_lower`` registers); the path still held an R
inverter and four L buffers, which the resizer had not swapped because it preferred another size.
That run's swaps were not kept. ``flow/flavour_final.tcl`` applied the 67 swaps (every net kept
its wire). Final, on the flow's extraction::

    ss setup worst slack      5.2 ps, total negative slack        0.0 ps
    ss hold  worst slack     19.7 ps
    ff setup worst slack    261.3 ps
    ff hold  worst slack      7.0 ps

Project checks on this top:

- ``make clock-tree LEVEL=sortie_pcl DB=build/sortie_pcl/final.odb`` (flow's extraction): slice
  pins within 2.1 ps at SS; insertion 557.1 ps at SS (pass; fourth pass 601.8) and 393.1 ps at FF;
  skew across the block 125.5 ps at SS and 110.8 ps at FF, FAIL (limit 100): the spine's own
  sinks span 75.3 ps, and the slice's tree adds 197.7 to 289.3 ps behind its pin.
- ``make manufacturability LEVEL=sortie_pcl``: 1,262 clock wire shapes (1,035.6 um) off M6 and M7,
  FAIL (fourth pass 1,403); no shape on a reserved M7 track; padding clean (11,197 cells).
- ``make cell-mix LEVEL=sortie_pcl``: 1,184 of 37,814 top cells SLVT; block 3,180 of 98,474
  (3.2%); utilization 71.4%. PASS.
- ``STAGE=final scripts/scan_shift.sh`` on both final netlists: 8 of 8 slice chains and 36 of 36
  top chains shift 200 bits or more through unchanged (44 passed).

Fourth pass
-----------

The top was built again from its power grid (``make top-place top-cts THREADS=8``,
``make build/sortie_pcl/5_global_route.odb THREADS=8``, ``make build/sortie_pcl/6_route.odb
THREADS=14``, ``make top-route top-gds THREADS=8``) on the same slice views as the third pass, with
three changes: the grid's M5-to-M8 stacks (``runs/sortie_pcl_pdn.rst``), and design rule repair at
placement and at both rounds of global route with 20% slew and capacitance margins and at most
60 um of wire between repeaters (``flow/top_place.tcl``, ``flow/top_global_route.tcl``). The slice
was being routed again at the same time in a scratch checkout, so the detailed route shared the
machine with it for its first hour.

Placement: -3.8 ps of setup at SS and -6.6 ps of hold at FF on placement estimates, 111,256 um2.
Clock tree: +1.6 ps setup at SS, +8.8 ps hold at FF. Global route, worst slack on its estimates::

    first route, before repair     ss setup  -72.5 ps   ff hold +2.4 ps
    second route, after repair     ss setup  -59.1 ps   ff hold -2.6 ps
    after the second round         ss setup  -32.2 ps   ff hold +5.3 ps   (ss hold +20.4, ff setup +199.6)

The wire length limit took 1,736 repeaters in 1,479 nets in the first round and 977 in 847 nets in
the second, where the global route of the first round's repeaters still left 838 nets over 60 um;
the resizer warned that repeaters closer than 151 um add delay (``RSZ-0065``). The worst path at the
end of the stage runs from the update engine's ``data_lower[151]`` through nine buffers to
``u_slice1/upd_data[151]`` (-32.2 ps). No overflow; 12.9% of the tracks used.

Detailed route: no marker in seven passes (16578, 3994, 3528, 156, 4, 4, 0), 1 h 44 min at fourteen
threads (16.1 cpu-hours, 24.2 GB at its peak); 759,229 um of wire (M6 94,196 um, M7 20,844 um) and
520,869 vias.

Routed database, extracted: -54.0 ps of setup at SS (TNS -284.0 ps), -1.2 ps of hold at FF.
``flow/top_eco.tcl`` found 52 flavour swaps in two rounds (-54.0 to -9.1 ps) and stopped on the
hold miss, which it was written to do; it now reports the miss and leaves it to the sign-off.
``flow/top_final.tcl`` applied the swaps. Final, on the flow's extraction::

    ss setup worst slack     -9.1 ps, total negative slack      -17.3 ps
    ss hold  worst slack     16.3 ps
    ff setup worst slack    188.5 ps
    ff hold  worst slack     -1.2 ps, total negative slack       -3.0 ps

The setup misses are four slice pins (``u_slice1/upd_data[128]`` -9.1 ps, ``[136]``, ``[131]``,
``u_slice0/scan_in[5]``), the hold misses four scan inputs (``u_hit_bitmap.mask[33]`` SI -1.2 ps).

Third pass: global route
------------------------

The second pass's global route was read back and its worst path traced: the write data net from
its last repeater to ``u_slice1/upd_data[132]``, 86 um apart at the same height, was routed 200 um
round the spine's lower-left SRAM, mostly on M2 and M3, for 64 fF and 240 ps of wire at SS; the pin
took 754 ps of slew. The slice's timing views carry no slew limit and a scalar setup, so neither the
repair nor the timing saw the slew. The stage became the top's own (``flow/top_global_route.tcl``,
eight threads, 57 minutes in all):

- the kit's 320 ps slew limit is set on the whole level, slice pins included;
- M2 and M3 keep 40% and 30% of their tracks back, M4 15%, M5 to M7 10%, and the worst tenth of
  the nets by slack routes first in the congestion passes;
- the repairs have a setup margin of 20 ps, then, after legalization and a second whole route, a
  second round of design rule, setup (10 ps margin) and hold (5 ps margin) repair on those routes
  with only the changed nets routed again.

Worst slack at each step, on the global route's estimates::

    first route, before repair     ss setup -213.7 ps   ff hold -4.2 ps
    second route, after repair     ss setup -148.9 ps   ff hold +4.6 ps
    after the second round         ss setup   -0.3 ps   ff hold +5.5 ps   (ss hold +22.3, ff setup +203.0)

The first round's repair reached +20.1 ps on its own routes, and the second whole route gave
-148.9 ps: the router picks other detours for the same nets each time, so the last round repairs on
the routes that the detailed router follows. The design rule repair added 704 buffers in 362 nets;
nine pins stay over the slew limit, six of them slice pins (645.4 ps at ``u_slice1/upd_data[136]``),
left to the routed database's repair. No overflow; use per layer 18.2% (M2), 19.3% (M3), 18.5% (M4),
15.9% (M5), 8.6% (M6) and 2.5% (M7), 831,715 um of wire. Design area 111,400 um2.

Third pass: detailed route
--------------------------

``make build/sortie_pcl/6_route.odb THREADS=14`` (``flow/detail_route.tcl``) took 1 h 16 min and
14.4 cpu-hours, 24.2 GB at its peak, and came down to no marker in eight passes::

    15885, 3951, 3294, 247, 4, 3, 3, 0

against 25,870 markers in the first pass and 3 h 40 min at six threads. Wire per layer: M2
121,418 um, M3 193,724, M4 166,245, M5 143,177, M6 113,796, M7 23,779, 763,173 um in all, with
472,832 vias.

Third pass: routed database
---------------------------

The routed top, extracted (``flow/parasitics.tcl``) and timed with the routed slice's views::

    ss setup worst slack    -58.8 ps, total negative slack     -393.6 ps   (13 endpoints)
    ss hold  worst slack     15.5 ps
    ff setup worst slack    201.2 ps
    ff hold  worst slack      1.9 ps

Detailed routing lost about 59 ps on the global route's estimate; the worst endpoints are the
update engine's ``row_occupied`` registers. Hold needed no repair. Three ways of repairing it were
tried in turn (``make build/sortie_pcl/final.odb THREADS=13``):

1. Repairs with only the touched nets routed again: the resizer's design rule repair stopped on its
   first net (RSZ-0074, a global route that reached one of a 24-pin net's pins), on the stored
   guides and again after a new global route; the setup repair grew five cells, and with their 16
   nets taken up the detailed router reached 1.45 million markers half way through its first pass.
   Stopped.
2. Setup repair by threshold flavour, the size changes taken back: -58.8 to +0.9 ps in two rounds.
   But the resizer took up the wires of every net of a swapped cell, and the database it wrote had
   165 nets with no wire, 4 of them clock nets, which ``make manufacturability`` reported
   (``u_update_engine.hash_clk``). Its sign-off run was stopped after its first checks.
3. Kept: ``flow/top_eco.tcl`` finds the swaps as in 2 and writes them to ``eco_swaps.txt`` (52
   swaps); ``flow/top_final.tcl`` applies them to the routed database in a session of its own,
   checks that every net with two pins or more keeps its wire (it failed on 2's database with 165),
   fills and writes the final views. No wire changes.

Final top, on the flow's extraction of the final database::

    ss setup worst slack      0.9 ps, total negative slack        0.0 ps
    ss hold  worst slack     15.5 ps
    ff setup worst slack    201.2 ps
    ff hold  worst slack      1.9 ps

198 pins stay over the kit's 320 ps slew limit at SS, most of them slice pins on the write data
(541.8 ps at ``u_slice1/upd_data[136]``), since the design rule repair could not run here.

Second pass: global route
-------------------------

In this session the top was rebuilt from its netlist on the routed slice's views (clock tree in
``runs/sortie_pcl_cts.rst``) and taken through global route (``flow/global_route.tcl``, eight
threads, 4.5 minutes for the router). It was not detailed-routed: the first pass's detailed route
took 3 h 40 min, more than the session had left once the slice was closed, so the routed top of
the first pass, below, is no longer in the build and no sign-off ran on a top in this session.

With the 10% reserve the top routed globally with no overflow, at 17.3% use or less on every layer
and 1.9% on M7, 799,451 um of wire in all. After the stage's repair of design rules and setup on the
global route's estimates::

    ss setup worst slack   -110.5 ps, total negative slack    -5368.0 ps
    ss hold  worst slack     12.1 ps, total negative slack        0.0 ps
    ff setup worst slack    189.8 ps, total negative slack        0.0 ps
    ff hold  worst slack     -7.3 ps, total negative slack      -20.1 ps

The worst setup paths run from the update engine's write-data registers into the slices'
``upd_data`` pins, the same family that flat timing showed in the first pass. The spine's registers
now arrive at 589 ps at SS, since the spine was delayed to the slices' registers (about 527 ps);
the last repeater before a slice pin drives 64 fF, at 347 ps of slew, and the slice's view asks
142 to 161 ps of setup at the pin. Next steps: repeaters sized for the slice pins' load, and an
allowance in the spine's balance for the write-data registers.

First pass
----------

The top went from the clock-tree database of ``runs/sortie_pcl_cts.rst`` through global route
(``flow/global_route.tcl``, six threads), detailed route (``flow/detail_route.tcl``, six threads) and
the final stage (``flow/eco.tcl``), and was streamed with the routed slice's GDS (``make top-gds``).

Global route
------------

With the 10% reserve the top routed globally with no overflow, at 17% use or less on every layer
and 1.7% on M7, whose reserved tracks are covered. Setup and design-rule repair on the global
route's estimates left::

    ss setup worst slack    -18.2 ps, total negative slack     -369.0 ps
    ss hold  worst slack     -3.1 ps, total negative slack       -6.3 ps
    ff hold  worst slack     -5.6 ps, total negative slack      -85.9 ps

Detailed route
--------------

The detailed router took 3 h 40 min at six threads, with 18 cpu-hours, and came down to no marker
in twelve passes::

    25870, 9752, 8205, 940, 225, 70, 31, 18, 18, 1, 1, 0

It shared the machine with the slice's routing and sign-off during the first passes.

Final stage
-----------

Timed with the flow's extraction, the routed top has::

    ss setup worst slack    171.4 ps, total negative slack        0.0 ps
    ss hold  worst slack    -32.3 ps, total negative slack     -623.2 ps
    ff setup worst slack    360.1 ps, total negative slack        0.0 ps
    ff hold  worst slack    -36.4 ps, total negative slack    -1826.2 ps

The stage ran with ``HOLD_ECO=0``, which leaves the level as routed: the hold repair means a second
detailed route of the whole top, over three hours here, which the session had no room for. The hold
misses stand in ``signoff/pending``. The stage filled the free sites and renamed 1,968 nets apart
from the instances of the same name. The stream holds the five kit SRAM cells empty, as the kit
ships them, and the four slices' routed layout.

The flow's extraction and the sign-off's disagree (``runs/pcl_slice_signoff.rst``), so these figures
are the flow's own and not the sign-off's.
