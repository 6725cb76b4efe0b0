First top placement
===================

The first placement of ``sortie_pcl`` ran the top flow (floorplan, power grid, placement) on an early
top netlist and on slice views written from a slice that was not placed yet, so the slice arcs
carried no wire delay. The netlist was read after the stray parameter on its slice instances had
been removed by hand (see the second placement). Two groups of endpoints failed at SS.

.. code-block:: text

   placed ss: setup WNS -355.7 ps TNS -4233.8 ps, hold WNS 12.5 ps TNS 0.0 ps
   placed ff: setup WNS -333.6 ps TNS -333.6 ps, hold WNS 0.3 ps TNS 0.0 ps
   Startpoint: ahb_hresetn (input port clocked by fabric_clk)
   Endpoint: u_cdc.u_fabric_reset_sync.stage1$_DFF_P_
                       1250.0 1250.0 ^ input external delay
                        943.0  943.0   max_delay
                               -355.7   slack (VIOLATED)
   Startpoint: u_update_engine.lane_mask[12]$_DFF_P_
   Endpoint: u_update_engine.hash[12]$_DFF_P_
                              1149.7   data arrival time
                              -258.0   slack (VIOLATED)

Update engine hash
------------------

The core path ran from the mask register of the update engine through ``u_update_engine.u_crc``
(``pcl_crc_lane``) into ``hash``. The lane takes each CRC bit as the parity of the key bits that
reach it, which is about six XOR levels deep, but that netlist held a chain of 33 XOR and XNOR cells
on the path, 1.15 ns at SS even after repair had moved it to SLVT. Placement cannot recover that.
The synthesis script was reworked in the meantime, and in the netlist of the second placement the
path is gone from the worst list (see the record of that run).

AHB reset into the core
-----------------------

``ahb_hresetn`` enters ``core_clk`` through ``u_cdc.u_fabric_reset_sync``. The constraints bound
every path from ``fabric_clk`` to ``core_clk`` to 943 ps and give ``ahb_hresetn`` the AHB input
delay of 1,250 ps against ``fabric_clk``. The bound counts that input delay, so the path misses by
about 350 ps with no logic on it at all. This is a fault of the constraints, not of the layout, and
it stays until they give that port its own bound.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Global placement
     - Placed
   * - WNS, all groups (ps)
     - -562.0
     - -355.7
   * - WNS, ``core_clk`` (ps)
     - -562.0
     - -258.0
   * - TNS (ps)
     - -9166.0
     - -4233.8

Not checked in this run: the constraint check (``check_setup``) was bypassed, because it lists
the slices' unstitched ``scan_out`` pins and the first stages of the two ``core_rst_n``
synchronizers as unconstrained.
