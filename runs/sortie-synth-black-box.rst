Top synthesis: a parameter on the slice black box
=================================================

The first top netlist, with ``pcl_slice`` read as a black box, could not be read by OpenSTA::

    pcl_slice #(
      .t(32'b00000000000000000000000000000010)
    ) u_slice0 (
    Error: 171 build/sortie_pcl/synth.v line 125962, syntax error

Cause
-----

The slice takes no parameter. The slang reader gives a black-boxed module's instances the last
value of a genvar inside the module (``t``, of the slice's generate loops over subtables) as a
parameter, and Yosys writes it out. The back end's netlist reader has no parameterized instances.

Fix
---

``flow/synth.tcl`` reads the parameters of every ``pcl_slice`` cell from a dump after elaboration
and removes each with ``setparam -unset``. The netlist then has four plain ``pcl_slice`` instances,
and the top's constraints read on it in OpenSTA with the slices as black boxes. The top has 22,391
standard cells and five macros at three subtables.

What was checked
----------------

With the slices as black boxes, ``check_setup`` lists as unconstrained only the endpoints fed by
slice outputs (the merge and action registers and the slice chains' ``scan_out``), which the
slice's timing view will constrain, and the first stages of the two ``core_rst_n`` synchronizers,
which ``set_max_delay`` bounds and which the flow's own check counts as constrained.
