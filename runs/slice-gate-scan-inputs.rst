Slice gate: open scan inputs
============================

The first run of ``make ci-flow`` stopped at the end of global placement, where the flow runs
``check_setup`` on the placed slice. Every scan flop that the scan stage had swapped in was listed
as an unconstrained endpoint, 1,068 in all::

    u_select.s5_tuple_hit$_SDFF_PN0_/SI
    u_select.s5_tuple_rule[0]$_DFF_P_/SI
    u_select.s5_tuple_rule[10]$_DFF_P_/SI
    Error: global_place.tcl, 23 check_setup is not clean

Cause
-----

The scan stage left each ``SI`` pin open, since the chains are stitched later. ``SDFHx1`` has an
unconditional setup arc on ``SI``, so OpenSTA keeps every open ``SI`` as an endpoint even with
``scan_en`` held at 0 by case analysis. The gate did what it is for.

Fix
---

Until the chains are stitched, ``flow/scan.tcl`` connects each scan input to its own flop's
``QN``. A flop then holds its value while ``scan_en`` is high, no pin is open, and the path is an
ordinary timed one. Stitching replaces these connections.

.. list-table::
   :header-rows: 1

   * - Run
     - Unconstrained endpoints
     - Gate
   * - scan inputs open
     - 1,068
     - fails
   * - scan inputs on their own ``QN``
     - 0
     - passes
