Top power grid and the reserved M7 tracks
=========================================

The top grid is M1 and M2 rails with M5 straps in the spine and the channels, and M8 and M9 straps
over the whole die. M5 joins M8 by via stacks, in the spine and on every slice's M5 straps. One M7
track in four is kept free for the chip's routing. Several runs set the form of the grid.

Core at the die edge
--------------------

The first floorplan made the core equal to the die. The outer rails then lay half outside the die,
pdngen dropped their vias, and the grid check failed on the bottom row.

.. code-block:: text

   [WARNING PDN-0195] Removing 7 via(s) between M2 and M5 at (302.0760 um, 0.0010 um) for VSS
   [WARNING PSM-0038] Unconnected shape on net VSS at (161.028um, -0.009um) - (302.508um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core is now inset by 0.432 um at the sides and 2.16 um at the top and bottom. Those are the
smallest steps that keep the rows and the slices' M4 pins on their grids (rows start on a multiple
of 0.27 um, and a slice must sit on a multiple of 0.048 um).

Via stacks and the reserved tracks
----------------------------------

Obstructions over the reserved M7 tracks, made before pdngen, stopped it outright, since it drops
every via stack near an obstruction and then left the M5 straps unconnected.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.4320, 2.1510) - (469.4160, 311.0490) on M5 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Without obstructions, stacks of one via column put their M7 pad, 32 nm wide, on the M5 strap's centre,
and 8,894 of 18,012 pads lay on or beside a reserved track. The floorplan now builds the M7 track
grid without the reserved tracks (three patterns of 0.256 um pitch), the stacks are made with
``-ongrid {M6 M7}`` so that their M6 and M7 parts snap to the remaining tracks, and the obstructions
are added after pdngen. A scan of every M7 via shape then found none within spacing of a reserved
track.

.. list-table::
   :header-rows: 1

   * - Via stacks M5 to M8
     - M7 pads
     - On or beside a reserved track
   * - Centred on the strap
     - 18,012
     - 8,894
   * - Snapped to the remaining tracks
     - 19,380
     - 0

Global routing of the placed top (no clock tree) left no overflow, and the M7 capacity that it
derived is three quarters of M6's per micron, as expected.

The stacks' V6 cuts stood 34 nm apart, under the 45 nm that the kit's deck asks, so every M5 to M8
connection now has ``-cut_pitch 0.078``. M8 to M9 uses ``-cut_pitch 0.114``.

Drop estimate
-------------

OpenROAD's drop analysis at SS (0.63 V), with M8 and M9 given the extraction rules' resistance, the
specification's macro power, 25 mW assumed for each slice and the cells at default activity
(127 mW in all), first put 1.43% on the hit bitmap. It draws 0.9 mW through M4 bars 8 um long that
the core straps cross only two or three times. Its own M5 straps at a quarter of the core pitch
brought it down. On a later outline the bitmap's ground still read 1.27%, because no VSS strap of
M9, then at a 21.6 um pitch, crossed it. M9 now has the 10.8 um pitch of M8.

.. list-table::
   :header-rows: 1

   * - Worst node
     - Core straps only
     - Bitmap straps
     - Bitmap straps, M9 at 10.8 um
   * - Hit bitmap, VDD
     - 1.43%
     - 0.57%
     - 0.54%
   * - Hit bitmap, VSS
     -
     - 1.27%
     - 0.75%
   * - Whole die, VDD
     - 1.43%
     - 0.80%
     - 0.76%
   * - Whole die, VSS
     - 1.10%
     - 1.27%
     - 0.92%

The first column comes from the first die outline and the other two from the present one. The worst
node is now a cluster of occupancy-map flops in the spine. These figures are estimates:
the slice power is assumed, each block's current enters at one point, and sign-off analyses the
typical corner with the slice's own power.

Slice margin
------------

The first abstract of the slice obstructed M1 to M5 only over what the slice occupies, which left
its 1.08 um margin open. Two of the top's M5 straps ran there over the east slices. The view script
now stretches every obstruction to the whole outline, and no top wire below M6 lies over a slice.

Via stacks against the deck (fourth pass)
-----------------------------------------

The third pass's whole sign-off run failed ``drc`` on the stacks from M5 to M8: with a cut under
the whole 1.6 um of each M8 strap and both M6 and M7 snapped to their tracks, each stack had an M6
pad 1.514 um tall (``Max. vertical width of M6 : 640nm``, 2,160 markers in the windows read), V5
cuts 32 nm apart on the 0.064 um M6 tracks (``Min. spacing between V5 : 33nm``, 37,896) and V7 end
cuts with no M7 beyond them (``Min. enclosure of V7 by M7 on at least two opposite sides``, 414).

Three forms were built from the same floorplan in scratch sessions, and each was streamed with the
kit's cells and the slice's GDS; the kit's own deck then ran on a 30 x 55 um window of the spine
(170 to 200 um by 140 to 195 um):

.. list-table::
   :header-rows: 1

   * - ``add_pdn_connect`` M5 to M8
     - Stack
     - Markers of the three rules in the window
   * - eight rows, M6 and M7 on their tracks
     - M6 pad 0.578 um, V5 at 0.064 um
     - V5 spacing 700, V7 enclosure 90
   * - eight rows at a 0.128 um pitch, M6 and M7 on their tracks
     - M6 pad 0.950 um
     - not streamed (the pad breaks the 0.64 um limit by construction)
   * - split cuts on M6 at 0.128 um, with and without eight rows
     - -
     - not streamed: the bitmap's VDD lost its connection (``PSM-0069``)
   * - eight rows at 0.078 um, only M7 on its tracks (kept)
     - M6 pad 0.600 um, V5, V6 and V7 at 0.078 um, the V6 stack's M7 pad 11 nm past V7's end cuts
     - none

The window held the spine's stacks only; the slices' and the bitmap's stacks are made by the same
connect and have the same via definitions (``VIA56_8_1_78_78_M7``, ``via6_7_120_1600_8_1_78_78``,
``via7_8_120_1600_8_1_78_78``). Each stack now has 8 cuts a level instead of 20, which raises the
stacks' resistance; the drop is judged by the sign-off's ``ir`` on the rebuilt top. The slice's feed
points (``make feed-points``) moved by up to 32 nm, to the centres of the new stacks.
