Slice placement on the macro-pair floorplan
===========================================

This run took ``pcl_slice`` from the synthesized netlist through detailed placement with
``make check-slice`` on a clean clone of commit 8664024, at 8 threads, as CI runs it. The floorplan
derives the outline from the macro band and the synthesized area:

.. code-block:: text

   band 139.32 x 126.00 um, 6 columns in 3 pairs, channels 13.0 um
   core 143.86 x 159.84 um for 50% utilization, logic strip 4.54 um
   die 146.016 x 162.000 um

The three pairs of macro columns fill the band along the west edge, and the logic that would have
stood in a strip along the spine edge fits into the channels and the margins north and south of the
band, since the slice has 8,936 cells rather than the 20,000 of the estimate. The margins (13 um
south, 19.4 um north) carry the wires that turn from the channels toward the east edge, because M1
to M4 are blocked over the macros.

.. code-block:: text

   ss setup worst slack      4.6 ps, total negative slack        0.0 ps
   ss hold  worst slack     11.9 ps, total negative slack        0.0 ps
   ff setup worst slack    245.4 ps, total negative slack        0.0 ps
   ff hold  worst slack    -12.8 ps, total negative slack      -56.9 ps
   Design area 11627 um^2 51% utilization.
   L    9723 cells,  99.8%
   R      17 cells,   0.2%
   SL      2 cells,   0.0%
   check_setup clean

The floorplan check (``scripts/check_floorplan.tcl``) passed: starting utilization 49.9%, placed
50.6%, every macro R0 or MY facing its partner across a channel, no cell in the 2 um keep-out, 2,425
padded cells with a free site on each side, 566 signal pins on the east edge on M4 with
``core_clk`` at its middle, 1,067 scan flops on ``scan_en``, and routing layers no higher than M5.

The worst setup path at SS starts at the ``core_rst_n`` input (380 ps of input budget) and fans out
to every reset flop; the next are the tuple hit flags and the range-match flags. Hold at FF fails by
up to 12.8 ps on SRAM input pins with ideal clocks; hold repair belongs after the clock tree.

Outcome
-------

Global routing of this placement overflowed (``scripts/congestion.tcl``: 2,308 edges, run 6 of
``slice-floorplan.rst``). The floorplan was reshaped after it: 15 um channels, a 4.32 um passage
at mid height in each tall column and pins only where wires can turn west. That placement (run 7)
routes globally with no overflow and places at +1.7 ps, so review finding B1 is met at global
route. The scan chains were not stitched in this run; each scan input looped to its own flop.
