Slice timing: depth of the CRC lanes
====================================

The first slice netlist missed the clock by 667 ps at the slow corner before placement. Every
failing endpoint was a row register ``s1_row`` that the CRC lanes feed, and the worst path ran
through a chain of 30 XOR gates::

    Startpoint: g_hash[0].u_crc.key[127]$_DFF_P_
    Endpoint: g_tuple[1].u_bank.row[5]$_DFF_P_
       1560   data arrival time
       -667   slack (VIOLATED)

Cause
-----

``pcl_crc_lane`` computed the CRC as the 128-step serial recurrence of the definition. Synthesis
unrolls it into a chain in which every step depends on the one before, and neither the stock ABC
script nor balancing of the AIG undoes that, because the XOR terms share sub-terms at every
step. A lane alone, synthesized the same way, took 1,528 ps; written as one parity per CRC bit over
the key bits that reach it, it took 613 ps.

Fixes
-----

The RTL owner rewrote the lane as sixteen parities with constant tap masks, which the package
computes from the same recurrence. Synthesis also moved from ABC's default delay mapping to a
script that restructures for depth four times before sizing (``flow/synth.tcl``). That script
alone brought the serial lane to -310 ps at global placement and to -92 ps after repair, with 16.6%
of the cells in SLVT.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack at SS
     - Total negative slack
     - SLVT cells
   * - serial lane, default ABC, before placement
     - -667 ps
     - -15,563 ps
     - 0
   * - serial lane, depth script, placed and repaired
     - -92 ps
     - -1,975 ps
     - 16.6%
   * - parity lane, depth script, placed and repaired
     - +5 ps
     - 0
     - 0.0%

The slack figures come from placement with estimated wires and ideal clocks.
