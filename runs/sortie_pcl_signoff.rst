Top sign-off
============

Fifth pass: whole run
---------------------

``signoff run signoff/sortie_pcl.toml -j 15 --record`` on the top of the fifth pass
(``runs/sortie_pcl_route.rst``), built on the fifth pass's slice views and GDS, whose own whole run
(run 6 of ``runs/pcl_slice_signoff.rst``) is SIGNOFF PASS. A first run (``-j 14``) was stopped
after 54 minutes, once ``slack`` had failed only because its pending row had nothing left to hold
(every other check so far passed); the rows of the top's slack and levels were removed and the run
started again (88 minutes).

**SIGNOFF PASS sortie_pcl: 29 passed**; not applicable: frozen, antenna, rebuilt, faults, record.
Figures from ``build/signoff_sortie_pcl.log`` and the run's report:

- slack: 36 of 36 items; setup +5.2 ps at SS and hold +6.8 ps at FF (32,652 timed endpoints), on
  the slice's views, the flow's own figures within 0.2 ps;
- electrical: no pin over a limit at any corner or mode; slew 292.4 ps at most at SS (limit 320);
- drc: no marker in a judged rule on the 324 windows that the deck ran on (162,302 markers lie in
  16 rules that stock blocks break too, not judged); the GDS holds every wire, via and cell of the
  database;
- ir: 1.472% on VDD and 1.456% on VSS with each slice's 51.3 mW (249.2 mW in all);
  ``make ir-share`` with the slice's run 6: 2.133% on VDD and 1.973% on VSS in all, pass;
- routing: no open, short or rule violation in 39,293 signal nets, nothing above M7;
- clocks: clock pin slew 29.9 ps at TT (limit 60), port registers within 21.5 ps of the mean at SS
  (limit 47.2);
- levels: the slice's run says PASS on the same GDS and RTL;
- mutants: 29 of 30 general (96.7%) and 15 of 20 control (75%) caught; goals: 1,060.4 M lookups/s,
  11 cycles.

The sign-off times the top on the slice's Liberty views, as 'signoff help levels' says, and does not
judge flat timing. The project's flat run (``make flat-timing``, this run's and the slice's run 6
netlists and parasitics) fails setup in ``func`` at SS:

- ``func`` SS: setup -35.2 ps (TNS -2,829.1 ps) on the update engine's write data into slice SRAMs:
  ``u_update_engine.data_lower[156]`` (clock 503.4 ps) through ``u_slice1/upd_data[156]`` and
  about 400 ps of buffers inside the slice to ``u_slice1/g_tuple[0].u_bank.u_word.u_macro``
  ``wd_in[28]`` (clock 422.6 ps); hold +19.7 ps; core clock insertion 528.5 ps, skew 111.1 ps (FAIL,
  limit 100);
- ``func`` FF: setup +248.9 ps, hold +7.0 ps, skew 98.2 ps, pass;
- ``shift`` SS and FF: setup +694.4 / +814.5 ps, hold +31.1 / +10.6 ps, skew 91.1 / 83.7 ps, pass.

Reading of the gap, done in part: the slice's slow view gives ``upd_data[156]`` a setup of 216.6 ps.
Timed in a session like the view's, the same path takes 381.7 ps of data from the pin, 50 ps of SRAM
setup and arrives at an SRAM clock of 187.0 ps: 244.7 ps before the 28 ps of clock uncertainty,
about 28 ps more than the view. In the flat run the first buffer inside the slice also takes 61.6 ps
where the view's session, with an ideal input, gives 35.0 ps: the view's setup is a scalar, with no
dependence on the input's slew or the top's wire. Neither cause is confirmed, and nothing was
changed for it.

Fourth pass: whole run
----------------------

``signoff run signoff/sortie_pcl.toml -j 12 --record`` on the top built again from its power grid
(``runs/sortie_pcl_route.rst``, fourth pass), with the third pass's slice views and GDS and
``macro_mw.pcl_slice`` set. Checks as reported in ``build/signoff_sortie_pcl.log`` (the slice's own
run 4 and a second routed-database run of the slice shared the machine for most of it):

- pass: lock, size, structure, design, equiv, bench, coverage, rtl, gatesim, grid, crossings,
  placement, mutants, lvs, power, parasitics, corners, clocks, constrained, exceptions, sdc, macros,
  ir (2 of 2 items, with each slice copy's 51.1 mW: 1.472% on VDD and 1.456% on VSS, against 1.31%
  with the third pass's twenty cuts a stack level; ``scripts/ir_share.py`` with the slice's run 3:
  2.165% on VDD in all, 2.049% on VSS, pass);
- ``drc``: no marker in a judged rule on the 324 windows that the deck ran on (161,932 markers lie
  in 16 rules that stock blocks break too); it failed only on its stale pending row, now removed.
  The third pass had 40,470 judged markers at the grid's via stacks;
- ``electrical``: no pin over a slew or capacitance limit at any corner; failed only on its stale
  pending row, now removed (third pass: 112 pins over 320 ps at SS);
- ``slack``: 33 of 36 items; setup -9.1 ps at SS in ``func`` on 3 of 16,166 endpoints
  (``u_update_engine.data_lower[128]`` to ``u_slice1/upd_data[128]``, 14.4 ps in all), hold -1.2 ps
  at FF in both modes on 4 scan inputs (``u_hit_bitmap.mask[20]`` to ``u_hit_bitmap.mask[33]/SI``),
  the flow's own figures on the same database;
- ``routing``: 6 of 6 items; ``goals`` 2 of 2 (249.2 mW);
- ``levels``: open, as its pending row says: the slice in this top is the third pass's, whose
  whole run (run 3) is OPEN.

Verdict: SIGNOFF FAIL, 25 checks passed; failed: drc and electrical (stale pending rows only) and
slack; open: levels; not applicable: frozen, antenna, rebuilt, faults, record (108 minutes at
twelve cores). With the two stale rows removed, what fails is the top's slack alone.

Flat timing (``make flat-timing MODE=func`` at SS and FF, this run's netlist and parasitics with the
third pass's slice run): setup -44.3 ps at SS (TNS -2,599.9 ps; third pass -66.2 ps), the update
engine's ``data_lower[7]`` into a slice1 SRAM's write data, launched at 547.3 ps and captured at
470.2 ps; hold +16.3 ps at SS and -3.7 ps at FF (TNS -17.7 ps); core clock insertion 581.1 ps and
skew 116.5 ps at SS, 390.1 ps and 84.2 ps at FF. Shift mode was not run on this pass.

Clock tree (``make clock-tree`` on ``build/sortie_pcl/final.odb`` with the flow's ``final.spef``):
slice pins within 5.9 ps at SS and 7.6 ps at FF (pass; third pass 12.5 ps), skew across the block
128.0 ps at SS (limit 100) and 96.7 ps at FF, insertion to any sink 601.8 ps at SS (limit 595) and
402.6 ps at FF. Manufacturability: 1,403 clock wire shapes off M6 and M7 (1,227.3 um; third pass
1,828), no signal, clock or supply shape on a reserved M7 track, 11,197 padded cells clean. Cell mix:
1,205 of 37,906 top cells SLVT (3.2%), block 1,649 of 89,934 (1.8%), utilization 71.4%. Scan shift
on the final top netlist (``STAGE=final LEVELS=sortie_pcl scripts/scan_shift.sh``): 36 of 36 chains.

Third pass: whole run
---------------------

``signoff run signoff/sortie_pcl.toml -j 12 --record`` on the routed top of the third pass
(``runs/sortie_pcl_route.rst``: own global route stage, detailed route with no marker, 52 flavour
swaps on the routed database), with the routed slice's views (``build/slice_views``) and GDS. An
earlier run on the database of the stage's second try, whose resizer had left 165 nets open, was
stopped after its first checks and is not counted.

Verdict: SIGNOFF FAIL, 24 checks passed; failed: gatesim, drc, lvs, electrical, levels; not
applicable: frozen, antenna, rebuilt, faults, record (92 minutes at twelve cores).

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - rebuilt
     - n/a
     - no [[rebuilt]] view is listed
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - lock
     - pass
     - 2 of 2 items passed, 0 s
   * - size
     - pass
     - 2 of 2 items passed, 79 s
   * - structure
     - pass
     - 7 of 7 items passed, 100 s
   * - design
     - pass
     - 14 of 14 items passed, 120 s
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - equiv
     - pass
     - 6 of 6 items passed, 166 s
   * - bench
     - pass
     - 16 of 16 items passed, 177 s
   * - coverage
     - pass
     - 3 of 3 items passed, 190 s
   * - rtl
     - pass
     - 7 of 7 items passed, 376 s
   * - gatesim
     - fail
     - 24 of 25 items passed, 457 s; fail pending/*: nothing fails under the pending row sortie_pcl:gatesim: remove the row
   * - mutants
     - pass
     - 2 of 2 items passed, 901 s
   * - crossings
     - pass
     - 7 of 7 items passed, 902 s
   * - grid
     - pass
     - 7 of 7 items passed, 1219 s
   * - lvs
     - fail
     - 7 of 8 items passed, 1594 s; fail pending/*: nothing fails under the pending row sortie_pcl:lvs: remove the row
   * - placement
     - pass
     - 4 of 4 items passed, 2576 s
   * - electrical
     - fail
     - 7 of 13 items passed, 3243 s; fail slew/func/SS: 112 pins over; worst place8965/A 0.3693 ns (at most 0.32), _21521_/A 0.3653 ns (at most 0.32)
   * - parasitics
     - pass
     - 3 of 3 items passed, 3245 s
   * - slack
     - pass
     - 36 of 36 items passed, 3247 s
   * - corners
     - pass
     - 11 of 11 items passed, 3247 s
   * - power
     - pass
     - 4 of 4 items passed, 3436 s
   * - macros
     - pass
     - 15 of 15 items passed, 3490 s
   * - drc
     - fail
     - 3 of 6 items passed, 3976 s; fail rule/M6.W.2: 2160 of 'Max. vertical width of M6 : 640nm' at (180.69, 149.97) in sortie_pcl, (183.64, 149.97) in sortie_pcl, (186.60, 149.97) in sortie_pcl and 2157 more; stock blocks ...
   * - clocks
     - pass
     - 16 of 16 items passed, 4355 s
   * - exceptions
     - pass
     - 3 of 3 items passed, 4355 s
   * - constrained
     - pass
     - 19 of 19 items passed, 4355 s
   * - sdc
     - pass
     - 23 of 23 items passed, 4356 s
   * - routing
     - pass
     - 6 of 6 items passed, 5176 s
   * - ir
     - pass
     - 2 of 2 items passed, 5525 s
   * - levels
     - fail
     - 0 of 1 items passed, 0 s; fail pcl_slice: no run of its own has judged this GDS; see 'signoff help levels'
   * - goals
     - pass
     - 2 of 2 items passed, 0 s
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - n/a
     - 20 figures were written to runs/signoff.csv, not compared

The top's timing signs off at every corner and mode (``slack``: 36 of 36 items), on the slices'
Liberty views. The misses:

- ``drc``: the power grid's via stacks from the M5 straps to the M8 straps break three rules of the
  deck, none of which the slice's grid, which ends on M5, meets: 'Max. vertical width of M6: 640nm'
  2,160 times, once at each stack (the M6 pad is as tall as the 1.6 um M8 strap; the first three at
  y = 149.97 um stand 2.95 um apart, the M5 pitch), 'Min. spacing between V5: 33nm' 37,896 times
  and 'Min. enclosure of V7 by M7 on at least two opposite sides: 11nm' 414 times. The grid is laid
  at the power-grid stage (``flow/top_pdn.tcl``, ``add_pdn_connect -layers {M5 M8}``), so the fix
  means building the top again from that stage.
- ``electrical``: 112 pins over the 320 ps slew limit at SS (369.3 ps at ``place8965/A``), 22 at
  TT and 24 at FF (the scan enable into the capture gate copies of the update engine, 344.7 ps at
  TT), in both modes. The routed database's design rule repair could not run (RSZ-0074), and the
  slices' own pins, 83 of which the flow counts over 320 ps at SS, carry no limit in their views.
- ``levels``: the slice's run 2 had judged an earlier stream of the same slice database (equal
  database checksum, new GDS). The slice was signed off whole again (run 3, ``signoff run
  signoff/pcl_slice.toml -j 8 --record``: SIGNOFF OPEN, 25 pass, the same figures as run 2), and
  ``signoff run signoff/sortie_pcl.toml --only levels`` then reads OPEN from it.
- ``gatesim`` and ``lvs`` pass in full: their only failing items are the stale rows of
  ``signoff/pending`` from the first pass, which are now taken out.

Drop analysis
-------------

The whole run's ``ir`` passed with 44.1 mW, the top's own cells and its five SRAMs: the slices'
views state no power, and ``make ir-share`` failed on it (the top's analysis leaves out the slices'
power). ``signoff/sortie_pcl.toml`` now gives each slice copy the 51.1 mW of the slice's own run
(``macro_mw.pcl_slice``). With it, ``signoff run signoff/sortie_pcl.toml --only power,ir`` (no
sign-off; 24 minutes) gives 248.5 mW and passes ``ir``, and ``scripts/ir_share.py`` on that run and
the slice's run 3 passes: VDD 0.693% in the slice, 1.310% at the top, 2.002% in all (limits 1, 2
and 3%); VSS 0.592%, 1.298%, 1.890%. The whole run has not been repeated with the setting.

Flat timing
-----------

``make flat-timing`` for each mode and corner, in sta on both levels' sign-off netlists and
parasitics (``build/signoff/sortie_pcl`` of this run and ``build/signoff/pcl_slice`` of the slice's
run 2):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Core clock insertion, skew
   * - func, SS
     - -66.2 ps, TNS -1,473.8 ps
     - +20.1 ps
     - 595.5 ps (limit 595), 110.1 ps (limit 100)
   * - func, FF
     - +144.1 ps
     - -3.7 ps, TNS -14.7 ps
     - 414.5 ps, 86.1 ps
   * - shift, SS
     - +632.8 ps
     - +28.2 ps
     - 594.9 ps, 109.6 ps (limit 100)
   * - shift, FF
     - +790.2 ps
     - +7.5 ps
     - 414.5 ps, 84.1 ps

The worst setup path at SS runs, as in the first pass (-211.3 ps), from the update engine's write
data into a slice SRAM's write data, with the spine's register clocked at 571.7 ps and the slice's
SRAM at 495.5 ps::

    Startpoint: u_update_engine.data_lower[136]$_SDFF_PN0_
    Endpoint: u_slice1/g_tuple[0].u_bank.u_word.u_macro (wd_in[8])
                          571.7  571.7   clock network delay (propagated)
                                1445.3   data arrival time
                          495.5 1438.5   clock network delay (propagated)
                          -50.0 1379.1   library setup time
                                 -66.2   slack (VIOLATED)

The spine's write data register is clocked 76.2 ps after the slice SRAM that it writes: the top's
tree balances the spine to the slices' mean register arrival and gives the write data registers no
allowance for the SRAMs. Timed on the slices' views, as the sign-off's slack check does,
the top has no setup miss, so this one shows only in flat timing. The fabric clock meets its targets (199.4 ps of insertion and 50.1 ps of
skew at SS). The worst hold at FF, -3.7 ps, equals the slice's own worst hold in its run 2; the
script prints only paths across the slice's boundary, so its endpoint was not read here.

Clock tree and manufacturability
--------------------------------

``make clock-tree LEVEL=sortie_pcl DB=build/sortie_pcl/final.odb SPEF=build/sortie_pcl/final.spef``
at each corner (the flow's extraction): slice pins within 12.5 ps at SS and 13.2 ps at FF (limit
10), insertion from the block pin to any sink 628.9 ps at SS (limit 595) and 427.0 ps at FF, skew
across the block 128.3 ps at SS (limit 100) and 98.6 ps at FF, against 195.5 ps at SS in the first
pass. The slice's own tree spans 226.2 to 310.1 ps from its pin at SS; the spine's registers arrive
from 482.1 ps. The fabric clock passes (199.4 ps, 50.1 ps of skew at SS).

``make manufacturability LEVEL=sortie_pcl``: 1,828 clock wire shapes off M6 and M7 (2,306.2 um),
against 1,617 in the first pass; no signal, clock or supply shape on a reserved M7 track; every
padded cell keeps its free site; every clock net routed. On the stopped second try's database it
found 4 clock nets with no wire (``u_update_engine.hash_clk`` first).

``make cell-mix LEVEL=sortie_pcl``: 265 of 31,428 standard cells at the top are SLVT (0.8%); the
block, with four slices of 13,007, 709 of 83,456 (0.8%); utilization 70.8% (111,399.8 um2 of
cells, taps, slices and macros in a core of 157,248.4 um2).

Picture: ``runs/sortie_pcl_routed.png`` (M6 and M7 of the final database).

First pass
----------


``signoff run signoff/sortie_pcl.toml -j 12`` on the routed top of ``runs/sortie_pcl_route.rst``,
with the slice's views from its routed database (``build/slice_views``). The project's own checks
ran on the same databases (``make clock-tree``, ``make manufacturability``, ``make cell-mix``), and
flat timing in sta on the two levels' sign-off netlists and parasitics (``make flat-timing``).

Results of the sign-off
-----------------------

The run had not ended when this record was written: the timing, routing, grid, macros, drc, power
and ir checks were still running after 37 minutes, and the session had no time left to wait
for them. So this is no whole run yet and has no verdict. The checks that had reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failing item
   * - rebuilt
     - n/a
     - no [[rebuilt]] view is listed
   * - lock
     - pass
     - 2 of 2 items passed, 0 s
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - size
     - pass
     - 2 of 2 items passed, 86 s
   * - structure
     - fail
     - fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   * - design
     - pass
     - 14 of 14 items passed, 116 s
   * - equiv
     - pass
     - 6 of 6 items passed, 135 s
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - bench
     - pass
     - 16 of 16 items passed, 182 s
   * - coverage
     - pass
     - 3 of 3 items passed, 198 s
   * - rtl
     - pass
     - 7 of 7 items passed, 299 s
   * - crossings
     - pass
     - 7 of 7 items passed, 324 s
   * - placement
     - pass
     - 4 of 4 items passed, 412 s
   * - gatesim
     - fail
     - fail synth/test=workload: fails from seed2: %Error: pcl_slice_ctrl.sv:170: Assertion failed in sortie_pcl_tb.dut.u_u_slice0.u_ctrl: 'assert' failed.; see /var/cache/sortie-pcl/build/signoff/sortie_pcl/gatesim/synth/run.test=workload.seed2.log
   * - mutants
     - pass
     - 2 of 2 items passed, 593 s
   * - lvs
     - fail
     - fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at
       194.376 211.563 um (reported after 43 minutes, the last check to report in the session)

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Core clock insertion, skew
   * - func, SS
     - -211.3 ps, TNS -12,435 ps
     - -82.7 ps
     - 608.4 ps (limit 595), 203.8 ps
   * - func, FF
     - +136.8 ps
     - -101.8 ps
     - 449.5 ps, 174.4 ps
   * - shift, SS
     - +720.5 ps
     - +29.1 ps
     - 549.7 ps
   * - shift, FF
     - +829.1 ps
     - +8.4 ps
     - 384.1 ps

The worst setup path at SS runs from the spine's write-data register into a slice SRAM's write
data, with the spine clocked at 549.2 ps and the slice's SRAM at 437.8 ps::

    Startpoint: u_update_engine.data_lower[134]$_SDFF_PN0_
    Endpoint: u_slice1/g_tuple[1].u_bank.u_word.u_macro
                          549.2  549.2   clock network delay (propagated)
                                1529.7   data arrival time
                          437.8 1380.8   clock network delay (propagated)
                                1318.4   data required time

The fabric clock meets its targets: 217.3 ps of insertion and 59.9 ps of skew at SS.

Clock tree and manufacturability
--------------------------------

The project's clock-tree check on the routed top: slice pins matched within 6.0 ps at SS and 3.3 ps
at FF, insertion from the block pin 362.8 ps (SS) and 207.6 ps (FF) with the slices' own figures
added, skew across the block 195.5 ps (SS) and 109.1 ps (FF), against 100. The spine was balanced to
the slice's clock-tree views (231.6 ps of mean insertion at SS), and the routed slice has 137.2 ps,
so the slices' registers come about 100 ps before the spine's. The manufacturability check found
1,617 clock wire shapes off M6 and M7 (1,954 um), no signal or supply shape on a reserved M7 track
and no padding miss.

Not checked
-----------

The top's hold was not repaired after routing (``HOLD_ECO=0``). The levels check cannot pass while
the slice's own run fails.
