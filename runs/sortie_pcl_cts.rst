Top clock tree
==============

``make top-cts`` builds the top's tree on the placed top (``flow/top_cts.tcl``), at four threads,
with the slice's views taken from its clock-tree database (``build/views_cts``). The slice's mean
insertion delay there is 231.6 ps at SS and 156.2 ps at FF.

The spine has 74 clock gates; 282 copies were added for groups of at most 24 registers. The trunk
runs from the south pin to a buffer at the die center, whose net takes all 439 sinks of the spine's
core clock, and the spine's tree is built from there. Its leaves spread from 311 ps to 436 ps at SS
before balancing, and 1,590 delay buffers brought them to 430 ps to 475 ps. The fabric clock's tree
took 74.

Runs
----

1. Trial on the views of the slice, with the spine tree built from the south pin and moved to the
   center afterwards. It stopped in its reports on a Tcl error that left no database.
2. Trunk first and the tree from the center buffer, then the arms matched by whole delay buffers.
   A BUFx2 added about 22 ps to an arm whose pins were 12 ps early, so the early arm changed sides
   in every round, and both arms took two buffers. The slices' registers ended 46 ps after the
   spine's at SS, and setup failed by 41 ps on the hit bitmap's mask registers, which the slices'
   responses feed.
3. The early arm's buffer made weaker a step at a time instead (BUFx12f to BUFx10 here), and the
   arms matched before the spine is balanced against the slices::

       slice arms at 254.7 and 266.4 ps
       slice arms at 265.2 and 266.0 ps
       ss: spine registers 453.6 ps, slice registers 497.2 ps, slice pins 266.2 265.4 265.8 264.9
       ss: spine registers 508.2 ps, slice registers 496.0 ps, slice pins 264.9 264.4 264.5 263.9
       ff: spine registers 318.5 ps, slice registers 343.0 ps, slice pins 185.0 189.0 184.6 188.5

   Two BUFx4 in front of the spine's tree put it 12 ps after the slices at SS, within the 15 ps
   the script accepts, and it is then 25 ps before them at FF, since the slice's own insertion
   shrinks more from SS to FF than the spine's trunk and tree do. Setup and hold repair (2,428 hold
   buffers) left +2.1 ps of setup at SS and +8.9 ps and +7.8 ps of hold at SS and FF, with placement
   parasitics. Run 3 is the database that the top was routed from.

Not checked
-----------

These figures rest on the slice's clock-tree views, not the routed slice's. The block-wide insertion
and skew over every sink, slices included, come from the project's clock-tree and flat timing checks
on the routed top.
