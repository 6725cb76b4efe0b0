Scan chains at both levels, placed
==================================

This run took both levels through detailed placement with their scan chains stitched, from a clean
clone of commit 50559b4 with the last change to ``flow/stitch.tcl`` (buffers left without a load are
removed), at four threads: ``make place``, ``make check-slice``, ``make top-place`` and
``make scan-shift``. The slice took 3 min 45 s from synthesis to detailed placement, the top 12 min
21 s from the slice views, and the shift simulation 3 min 22 s.

Chains
------

The stitch stage runs between global placement and detailed placement at each level. It traces
every scan flop's clock pin back through buffers and clock gates to its port, and stitches each
clock's flops into that clock's own chains. One flop a chain, the nearest to the chains' pins and
never a synchronizer's first stage, ends the chain (``slice-scan-chain-ends``). The other flops are
ordered in a serpentine over the placement and cut into pieces that differ by one flop at most. The
stage buffers each scan input, drives each scan output from its chain's last ``QN`` in place of the
tie cell, and then traces every chain from pin to pin. It stops unless every flop lies on exactly
one chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Flops a chain
     - Wire, pin to pin (um)
   * - slice
     - 0 to 7
     - ``core_clk``
     - 134 (chains 0 to 2), 133
     - 524 to 871, 5,642 in all
   * - top
     - 32 to 34
     - ``core_clk``
     - 1,730, 1,729, 1,729
     - 5,251, 4,208, 6,336
   * - top
     - 35
     - ``fabric_clk``
     - 718
     - 2,831
   * - top
     - 8s + c
     - ``core_clk``
     - as chain c of the slice
     - in slice s

The wire is the Manhattan length through the flops' centers, as the stage reports it. The top's six
synchronizer first stages all lie inside chains. The nearest flops to the top's scan pins at the
south edge stand about 150 um north of them, where the spine's logic starts, so the top's chains end
there. Their outputs keep 213 ps of slack or more at SS.

Scan enable
-----------

The first top placement with stitched chains reported 5,980 slew violations, every one of them a
scan enable pin::

   u_intake.g_broadcast[0].slice_key[123]$_DFF_P_/SE  320.00 158560.38 -158240.38 (VIOLATED)

The functional constraints hold ``scan_en`` and ``scan_mode`` at 0, and ``repair_design`` leaves a
constant net alone, so ``scan_en`` drove every scan flop and clock gate from the port without a
buffer: 1,085 pins in a slice and 5,980 at the top. The placement stages of both levels now lift
that case analysis while ``repair_design`` runs, and ``scripts/check_floorplan.tcl`` accepts a scan
enable reached through buffers. The slice then had 60 buffers in 5 nets from ``repair_design`` (8
in 4 nets before) and the top 424 in 73 nets (123 in 71), and neither level has a scan enable pin
over its slew limit.

Shift simulation
----------------

``scripts/scan_shift.sh`` writes each level's netlist from its placed database, models every cell of
the kit from its Liberty function, and runs the netlist in Icarus with the project's SRAM models,
the top with the slice's placed netlist in each slice. With ``scan_en`` and ``scan_mode`` high it
shifts a random pattern through every chain for the longest chain's length plus 200 cycles and
compares each scan output with the bit shifted in a chain's length earlier, inverted when the
chain has an odd number of flops::

   chain  0:  134 flops, not inverting, 200 bits out as shifted in: pass
   chain 32: 1730 flops, not inverting, 200 bits out as shifted in: pass
   chain 33: 1729 flops,     inverting, 201 bits out as shifted in: pass
   chain 35:  718 flops, not inverting, 1212 bits out as shifted in: pass
   pcl_slice: 8 passed, 0 failed chains in 4 s
   sortie_pcl: 36 passed, 0 failed chains in 184 s
   scan-shift: 44 passed, 0 failed

``BREAK=pcl_slice:3 scripts/scan_shift.sh`` leaves the scan input of the middle flop of slice chain
3 open in the netlist, and the run fails::

   broke chain 3 at s1_key\[23\]$_DFF_P_, flop 67 of 133
   chain 3: cycle 133 gives x, expected 0
   chain  3:  133 flops, 201 of 201 bits wrong: FAIL
   scan-shift: 7 passed, 1 failed

A chain length one short in the expected lengths (chain 5 given as 132 flops) failed as well, with
98 of 202 bits wrong.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice, global placement
     - Slice, placed
     - Top, global placement
     - Top, stitched
     - Top, placed
   * - SS setup WNS, TNS (ps)
     -
     - +1.7, 0
     - +72.4, 0
     - +46.1, 0
     - +71.7, 0
   * - SS hold WNS (ps)
     -
     - +11.5
     - +12.2
     - +12.2
     - +12.4
   * - FF setup WNS (ps)
     -
     - +234.7
     - +291.8
     - +288.8
     - +288.8
   * - FF hold WNS, TNS (ps)
     -
     - -10.5, -78.6
     - -13.3, -549.5
     - -12.7, -490.0
     - -13.1, -490.2
   * - Utilization
     - 50.0% (floorplan)
     - 50.7%
     -
     -
     - 70%
   * - Cells (LVT, RVT, SLVT)
     - 9,786
     - 9,853 (9,764, 86, 3)
     - 25,359
     -
     - 25,884 (25,049, 835, 0)
   * - Standard-cell area (um2)
     - 1,257
     - 1,276
     - 4,101
     -
     - 4,262

The slice's timing equals that of ``slice-floorplan`` run 7, which had the chains stitched too,
and the scan enable's buffers add 17 um2 to its design area. ``make check-slice`` passed. At the
top, stitching took the worst slack before repair from +72.4 to +46.1 ps. The new worst path, to
``u_slice3/upd_data[154]``, had +84.9 ps. It starts at ``u_update_engine.data_lower[154]``, whose
``QN`` now also drives the scan input of the next flop in its lane, 33 um east::

   global placement   2    8.8  118.9  103.0  103.0 ^ u_update_engine.data_lower[154]$_SDFF_PN0_/QN
   stitched           2   14.5  183.5  134.0  134.0 ^ u_update_engine.data_lower[154]$_SDFF_PN0_/QN

``repair_design`` buffers such wires, and the placed top is within 1 ps of its global placement.
The placed top equals ``sortie_pcl_place_make``, which was made from the same commit.
The FF hold misses at both levels are SRAM pins with ideal clocks (the slice's address pins, the hit
bitmap's ``wmask_in``), left to hold repair after the clock tree. The top's utilization is
OpenROAD's, with the slices counted as macros.

Open
----

- Two slew violations are left at the top after legalization, on buffers of the key broadcast
  (``place8773/A`` at 327 ps and ``place9486/A`` at 321 ps, against 320).
- The scan input of slice chain 0's first flop, next to its pin, keeps only 1.3 ps of hold slack at
  FF with ideal clocks, since the input's minimum delay is 0.
- Not run: global routing of either placement, timing in the ``shift`` mode, and ``signoff`` on the
  placed databases. ``scripts/check_floorplan.tcl`` does not check the chains themselves; the
  stitch stage and the shift simulation do.
