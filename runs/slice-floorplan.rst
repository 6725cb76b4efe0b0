Slice floorplan: outline and escape routing
===========================================

The slice outline is derived in ``flow/floorplan.tcl`` from the synthesized netlist, and the band
of macros, the margins and the pins were then reshaped until global routing of the placed slice
left no overflow. You rerun the whole sequence with ``make place slice-congestion``.

Outline
-------

The macros stand in six columns, west to east: tuple 0 and tuple 1, tuple 2 and the first leaf
with the node macro over it, then the second and third leaves. Each pair is mirrored pin edge to
pin edge (MY west of the channel, R0 east of it) around a 15 um escape channel, and the pairs stand
back to back. The two short leaf columns sit next to the logic strip, so the free space above them
and the strip are where the wires from the pins turn west.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - Standard cells
     - 1,106.7 um2
     - LEF area of the synthesized netlist
   * - Macros
     - 10,254.3 um2
     - six 256x128, three 256x34, one 256x64
   * - Taps
     - about 130 um2
     - a tap every 25 um and two endcaps a row
   * - Core area
     - 22,990 um2
     - the sum over a starting utilization of 50%
   * - Band
     - 145.32 x 130.32 um
     - three pairs of 16.72 um columns around 15 um channels; 126 um of macros and a 4.32 um gap
   * - Core height
     - 153.36 um
     - band, 10.08 um south margin and 12.96 um north margin, up to a multiple of 2.16 um
   * - Core width
     - 149.90 um
     - core area over core height, to a multiple of 0.432 um
   * - Logic strip
     - 4.58 um
     - core width less the band
   * - Die
     - 152.064 x 155.520 um
     - core and 1.08 um all round

The die is kept on multiples of 0.432 um across and 2.16 um up, the common grid of sites, rows and
the M4 and M5 tracks, so that the four copies at the top land on track. The utilization that
``scripts/check_floorplan.tcl`` measures after the taps is 50.0%. The plan's first estimate was
185 by 145 um for a slice of 20,000 cells. The slice has about 9,000, so the strip is narrow and the
outline is set by the band. Much of the logic lies in the channels and above the short leaf
columns, as the picture ``pcl_slice_placed.png`` shows.

Escape routing
--------------

M1 to M4 are blocked over every macro and the slice has no layer above M5, which runs north and
south. A wire can therefore cross a column only where no macro stands. Global routing
(``scripts/congestion.tcl``, the kit's 25% reserve on M2 to M5) showed where that capacity ran out.

.. list-table::
   :header-rows: 1

   * - Run
     - Band
     - Pins
     - Overflowing edges
     - Where
   * - 1
     - centred, 10 um margins
     - along the whole east edge
     - 1,333
     - middle pair, over the first leaf
   * - 2
     - centred, 13.5 um margins
     - along the whole east edge
     - 2,556
     - the 5 um strip beside the third leaf
   * - 3
     - 2.16 um south and 21.6 um north
     - above the third leaf
     - 15,597
     - every column at every height
   * - 4
     - centred, 13.5 um margins
     - above and below the third leaf
     - 456
     - over the node macro and the word macros
   * - 5
     - 10.8 um south, 16.2 um north, word macros at the column's back
     - above and below the third leaf
     - 835
     - over the node macro and the back-to-back word macros
   * - 6
     - 13 um channels, 13 and 19.4 um margins
     - above and below the third leaf
     - 2,308
     - over the leaves
   * - 7
     - 15 um channels, 10.1 and 13 um margins, 4.32 um gap in each tall column
     - above and below the third leaf
     - 0
     -

Run 1 had the serial CRC lanes and many more cells between the channels. In run 2 the pins along
the whole edge needed the 5 um strip to carry their wires north and south past the third leaf,
which it cannot, so from run 4 on the pins sit only where the strip opens west: above the third
leaf and in the south margin, with ``core_clk`` alone at the middle of the edge. Run 3 sent every
channel north, so the channels' south halves detoured over the full band height, and it was
dropped.

In runs 4 to 6 the overflow came from a few dozen nets, not from full margins. The report of run 4
names 19 nets over the node macro and 9 over the word macros, each crossing the whole macro: key
and mask registers that placement put in the middle of the third channel drive compare logic at
the same height in the second, and buffers in the second channel drive gates in the first. The
detour to a margin is 40 to 60 um each way, beyond the router's search, while the margins
themselves showed no overflow. Run 6 traded 2 um of each channel for 6 um of margin and made it
worse. The fix in run 7 is a passage at mid height: the two macros of a tall column stand 4.32 um
apart, between the word macro and the key macro and between the first leaf and the node. Word
macros also sit against the back of their column (run 5 on), so no pocket is left between two
pairs and the channels widen to 31 um beside them.

Run 6 is the placement of the record ``pcl_slice_place``. Run 7 also has the scan chains stitched
before repair, and it routes globally with nothing left over::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              369132        100427           27.21%             0 /  0 /  0
    M3              441910        172491           39.03%             0 /  0 /  0
    M4              345854         69003           19.95%             0 /  0 /  0
    M5              316378         68032           21.50%             0 /  0 /  0
    Total          1473274        409953           27.83%             0 /  0 /  0

Timing stayed within the target through all seven runs (from -0.2 to +5.4 ps at SS after repair,
nearly all LVT). Run 7 gives +1.7 ps at SS with no negative slack, 11,637 um2 of cells and macros
(50.6% utilization), 33 RVT and 3 SLVT cells, and -10.5 ps of hold at FF with ideal clocks.

Not checked
-----------

Only global routing was run. Detailed routing, and the effect of the clock tree and hold buffers on
congestion, are for the next stages.
