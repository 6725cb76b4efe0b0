Top placement through make, on the stitched slice
=================================================

This run took ``sortie_pcl`` through detailed placement with ``make top-place THREADS=8`` on a
clean copy of commit 50559b4, after CI had placed the slice there. It is the first top placement
made entirely by make: slice views from the stitched, placed slice (152.064 x 155.520 um), the
floorplan, grid, scan swap, global placement, stitching of chains 32 to 35 and detailed placement,
with every constraint check on.

.. code-block:: text

   slice 152.064 x 155.520 um, 146 key pins, channel 10.80 um
   die 489.456 x 326.160 um (1.5007:1), spine 184.464 um
   ss setup worst slack     71.7 ps, total negative slack        0.0 ps
   ss hold  worst slack     12.4 ps, total negative slack        0.0 ps
   ff setup worst slack    288.8 ps, total negative slack        0.0 ps
   ff hold  worst slack    -13.1 ps, total negative slack     -490.2 ps
   Design area 110493 um^2 70% utilization.
   check_setup clean
   9 macros legal

The fabric reset now crosses from a fabric flop (commit 8ec4b4e), so the ``ahb_hresetn`` endpoint
that failed the earlier top placements by 354 ps is gone, and setup meets at both corners. Hold at
FF fails by up to 13.1 ps on SRAM input pins with ideal clocks, which is for hold repair after the
clock tree. Two nets exceed the 320 ps slew limit by 0.8 and 6.7 ps (``place8773``,
``place9486``); repair after the tree must clear them. The utilization figure counts the four
slices as macros.
