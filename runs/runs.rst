Runs
====

One row per run that decided something. WNS and TNS are setup at SS and hold is at FF, in ps, with
ideal clocks before the clock tree. Area is standard-cell area. Each run has its own record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - ``sortie_pcl_place_first``
     - top
     - detailed placement
     - -355.7
     - -4233.8
     - 0.3
     -
     -
     - 5,067 (global placement)
   * - ``sortie_pcl_pdn``
     - top
     - power grid
     -
     -
     -
     -
     -
     -
   * - ``sortie_pcl_place``
     - top
     - detailed placement, global route
     - -354.3
     - -354.3
     - -9.3
     - 0
     -
     - 4,137
   * - ``pcl_slice_place``
     - slice
     - detailed placement
     - +4.6
     - 0
     - -12.8
     - 835 to 2,308 edges
     -
     - 11,627 with macros
