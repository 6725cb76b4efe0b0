Top placement on the placed slice
=================================

This run placed ``sortie_pcl`` with the views of the placed slice (154.224 x 153.36 um), on the top
netlist of the reworked synthesis script. The die came out 482.976 x 321.840 um with a spine of
173.664 um, the four slices fixed in the quadrants and the five spine macros in their columns.
After the scan swap (5,905 flops), port buffers, timing-driven global placement, repair and detailed
placement, one endpoint fails setup at either corner, and it is the constraint fault that the first
placement found.

.. code-block:: text

   ss setup worst slack   -354.3 ps, total negative slack     -354.3 ps
   ss hold  worst slack     12.6 ps, total negative slack        0.0 ps
   ff setup worst slack   -332.9 ps, total negative slack     -332.9 ps
   ff hold  worst slack     -9.3 ps, total negative slack     -349.9 ps
   Design area 110370 um^2 72% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Global placement
     - Placed
   * - SS setup WNS, all groups (ps)
     - -360.4
     - -354.3 (``ahb_hresetn`` only)
   * - SS setup WNS, ``core_clk`` (ps)
     -
     - +49.9
   * - FF setup WNS, ``core_clk`` (ps)
     -
     - +303.7
   * - FF hold WNS, ideal clocks (ps)
     - -9.5
     - -9.3 (64 SRAM pins)
   * - Cells, area
     -
     - 25,538, 4,137 um2

Worst paths
-----------

With that port aside, the worst ``core_clk`` path at SS (+50 ps) runs from
``u_update_engine.hash`` through the occupancy read into ``row_occupied``. It is the read of
``rows[hash[7:0]]`` in ``pcl_update_engine``: 3,072 occupancy flops, twelve 256-to-1 selects driven
from one hash register. The hash flop drives the decoder with 120 ps of clock-to-output at x1 size,
and the select then takes five levels of OR. Other interfaces at SS: keys to the intake +162 ps,
``upd_data`` to the slices +184 ps, the result registers to ``res_*`` +147 ps, slice responses to the
merge +311 ps, slice requests +686 ps. Clocks are ideal at both levels, so the slices' insertion
delay is not in these figures yet.

The hold misses at FF are the hit bitmap's ``wmask_in`` pins against the SRAM's 50 ps hold with
ideal clocks. They are left to hold repair after the clock tree.

Global routing of this placement, without a clock tree, used 9.7% of the resources with no
overflow.

Not checked: the constraint check was bypassed, as in the first run. It lists the 32 ``scan_out``
pins that come straight from the slices, whose chains are not stitched yet, so their view has no
arc to them. ``make top-floorplan`` stops there until the slice's chains are in its database.
