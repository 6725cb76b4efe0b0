Slice sign-off, first whole run
===============================

``signoff run signoff/pcl_slice.toml -j 8`` on the routed slice of ``runs/pcl_slice_route.rst``,
both modes (``func`` and ``shift``) at the slow, typical and fast corners. The verdict is SIGNOFF
FAIL (22 checks passed; mutants, gatesim, slack, clocks, electrical and record failed), and every
miss stands in ``signoff/pending``. The run reports 50.2 mW, 43.1 mW of it in the SRAMs as their
Liberty states, 261 ps of mean clock latency and 140 ps of clock skew by its own measure.

The slice's database in this run comes from the hold ECO before its last two fixes. The ECO wrote
the database after ``extract_parasitics``, which drops the router's patches, and the first run of
the sign-off found 9,993 minimum-area and spacing markers in ``routing`` and one missing M2 shape in
``lvs``. The routed state that the ECO saved before its extraction was filled and written again by
hand with the same commands, which gave the database of this run, and ``flow/eco.tcl`` now writes
before it extracts. Its legalization also lacked the padding, which left three padding misses; the
script has it now, but the slice was not rebuilt with it in this session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure
   * - lock, size, structure, design, equiv, rtl, crossings, grid, macros, placement, parasitics,
       corners, sdc, constrained, exceptions, bench, coverage, power
     - pass
     - 8,310 logic cells of 40,000 planned; 100% lines and branches
   * - routing, lvs
     - pass
     - after the database was written with the router's patches
   * - slack
     - fail
     - setup -83.5 ps at SS on 25 endpoints; hold -82.7 ps (SS), -94.8 ps (TT), -101.8 ps (FF)
   * - clocks
     - fail
     - clock slew 271.9 ps at TT on 134 pins (limit 60); port skew 52.7 ps (limit 47.2)
   * - electrical
     - fail
     - slew up to 436.8 ps at SS on 147 pins (limit 320)
   * - gatesim
     - fail
     - ``pcl_action_table.sv:127`` assertion in the gate-level runs, every start
   * - drc, ir
     - pass
     - 15,197 markers in 12 rules that stock blocks break too, not judged; drop 0.68% (4.7 mV)
       fed at the 700 and 750 feed points of the top's via stacks
   * - mutants
     - fail
     - 25 of 30 general mutants caught (83.3%, at least 85)
   * - record
     - error
     - ``runs/signoff.csv`` has no row for the slice

The worst setup paths run from the key registers through the node SRAM into the leaf index and
through the tuple SRAMs into the hit flags::

    fail setup/func/SS: -0.083521 ns (at least 0), s2_key[93]$_DFF_P_/QN to u_node.leaf_index[7]$_DFF_P_/D;
      25 of 3239 endpoints miss, by 0.9017 ns in all
    fail hold/func/FF: -0.10179 ns (at least 0), s2_key[112]$_DFF_P_/QN to s2_mask[44]$_DFF_P_/SI;
      44 of 3239 endpoints miss, by 1.15 ns in all

Cause and next step
-------------------

The flow's own extracted timing of the same database gave +82.2 ps of setup and -35.3 ps of hold at
SS, so the flow's extraction and the sign-off's disagree by about 160 ps on the worst setup path. The
project's clock-tree check on the routed slice gave 183.2 ps of insertion and 83.2 ps of skew at SS
(45.9 ps at FF), against 214 ps to 271 ps of spread-free balance on placement estimates: the tree
was balanced on estimates, and the balance did not survive routing. The clock slew comes from the
clock gate copies, each driving up to 24 registers with no buffer. The next pass balances the tree on
global-route parasitics, gives the gated groups a buffer level, and repairs slew after routing.

Not checked
-----------

The gate-level failure was not diagnosed in this session. The slice's drop analysis uses the feed
points of ``signoff/pcl_slice.feeds.toml``, taken from the top's grid.
