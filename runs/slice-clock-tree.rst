Slice clock tree
================

The slice's clock tree was built four ways on the placed slice (``build/pcl_slice/place.odb``), each
timed with placement parasitics and the tree's wires estimated on M5. The figures are the latest
propagated arrival (``arrival_max_rise``) at every register clock pin and SRAM clock pin, 1,087 sinks,
at the slow corner.

Runs
----

1. The SRAM clock pins taken off the net before the tree and then put on the leaf net of the nearest
   register with no clock gate upstream. Only 33 registers qualify, since nearly every pipeline
   register of the slice sits behind one of its 18 clock gates, so six tuple macros landed on one
   upper net up to 70 um away. ``report_clock_latency`` gave 130 ps to 501 ps, 371 ps of skew.
2. The stock tree with the SRAMs left on the net. The tree builder put the SRAMs on a tree of their
   own and 13 delay buffers in front of the register tree to match their insertion delay. With
   ``-no_insertion_delay`` the delay buffers went, and the sinks spread from 148 ps to 359 ps. The
   early end is the free registers of the control unit, the late end the key pipeline behind the
   intake's clock gates::

       ^ clkbuf_4_4__f_core_clk/Y (BUFx12f_ASAP7_75t_L)      163.57
       ^ u_s2_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)             245.49
       ^ clkbuf_0_s2_clk/Y (BUFx12f_ASAP7_75t_L)              277.34
       ^ clkbuf_1_1__f_s2_clk/Y (BUFx12f_ASAP7_75t_L)         304.06

   A gate with 200 registers got a second H-tree of its own under a weak ICGx1, so a gated register
   sits two trees deep. ``-balance_levels`` and other clustering settings changed nothing.
3. Every clock gate with more than 24 registers copied, one copy for each compact group of its
   registers (53 copies of 18 gates), all gates resized to ICGx4, and the tree built with
   ``-clk_nets core_clk`` so that a gate drives its group directly. Sinks from 164 ps to 277 ps,
   5th to 95th percentile 202 ps to 258 ps.
4. As run 3, then the registers and SRAMs on tree nets that also drive gates moved onto a buffer of
   their own (14 nets), and every leaf delayed by whole BUFx2 cells towards the latest leaf, in three
   rounds (195 buffers). Sinks from 214 ps to 271 ps, 56 ps, with the 5th to 95th percentile within
   20 ps.

Run 4 is what ``flow/cts.tcl`` does. After setup and hold repair in the same stage the slice had
+3.2 ps of setup slack at SS and +17.4 ps and +8.4 ps of hold slack at SS and FF.

The gate copies are the same cells with the same enable and test enable, which the sign-off's
equivalence proves as enables. The SRAMs are sinks of the same tree as the registers, so the
specification's wording, that their clock pins hang on the register tree, holds in that sense.

Not checked
-----------

Only the slow corner's arrival was read in these trials, with placement parasitics. The routed
figures at both corners come from ``make clock-tree`` in the record of the routed slice.
