Top sign-off, first whole run
=============================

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
