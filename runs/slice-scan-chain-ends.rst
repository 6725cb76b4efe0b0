Slice scan chains: ends near the pins
=====================================

The first stitched slice ordered its 1,067 flops in one serpentine over the global placement, in
lanes 20 rows tall taken east to west and west to east by turns from the south, and cut it into
eight chains of 133 and 134 flops. Detailed placement then missed setup at SS on one scan output::

   scan_out[4] (output)                  355.00  356.07   -1.07 (VIOLATED)

        2   12.0   99.1  135.5  135.5 v s2_mask[15]$_DFF_P_/QN (SDFHx2_ASAP7_75t_R)
        1   14.6   28.5   82.6  218.1 v wire2210/Y (BUFx10_ASAP7_75t_R)
        1   11.7   23.9   73.3  291.4 v wire2209/Y (BUFx10_ASAP7_75t_R)
        1   10.3   50.5   63.8  355.1 v _15473_/Y (BUFx2_ASAP7_75t_L)
                            -560.0  355.0   output external delay

Cause
-----

A piece of the serpentine ends wherever the cut falls. Chain 4 ended on ``s2_mask[15]`` at
(24.1, 93.1) um, about 200 um of Manhattan wire from the scan pins at the south end of the east edge
(146.0, 9.6). The slice's output budget of 560 ps leaves 355 ps after the uncertainty, and the wire
took two BUFx10 and 156 ps of it. The scan inputs carry the same kind of wire, but their 380 ps
input budget leaves them more than 500 ps.

Fix
---

``flow/stitch.tcl`` now ends every chain on one of the flops nearest the chains' pins, one each,
never a synchronizer's first stage, and orders the other flops in the serpentine as before. The
long wire from a chain's far end now runs from one flop's ``QN`` to the next flop's ``SI``, which
has a whole cycle, and every chain ends about 30 um from its pins. The chains' wire, pin
to pin and estimated as Manhattan length, is 5,916 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Not stitched (``pcl_slice_place``)
     - Serpentine cut
     - Ends near the pins
   * - SS setup WNS, TNS (ps)
     - +4.6, 0
     - -1.1, -1.1
     - +4.6, 0
   * - Worst ``scan_out`` slack at SS (ps)
     -
     - -1.1
     - +187.9
   * - FF setup WNS (ps)
     - +245.4
     - +163.8
     - +245.4
   * - FF hold WNS, TNS (ps)
     - -12.8, -56.9
     - -12.4, -43.1
     - -12.4, -43.1
   * - Cells
     - 9,742
     - 9,763
     - 9,757

All figures are from placement with estimated wires and ideal clocks, on the floorplan of
``pcl_slice_place`` and before the scan enable got its buffer tree. The hold misses in every column
are SRAM address and enable pins, left to hold repair after the clock tree.
