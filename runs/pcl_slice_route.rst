Slice routing
=============

The slice went from its placed database through ``make slice-route``: clock tree
(``flow/cts.tcl``), global route (``flow/global_route.tcl``), detailed route
(``flow/detail_route.tcl``) and the hold repair on the routed database (``flow/eco.tcl``), all at
eight threads. This record gives the decisions that the first attempts forced.

Global route
------------

With the kit's 25% reserve on every layer, the router ran 50 extra passes on the clock-tree database
and still overflowed, at 25% average use, so the overflow was local, at the SRAM pin edges. A map
taken with a 10% reserve (and the clock on M4 and M5) came out clean after 10 extra passes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              433282        104506           24.12%             0 /  0 /  0
    M3              520479        179564           34.50%             0 /  0 /  0
    M4              391896         65868           16.81%             0 /  0 /  0
    M5              360573         57708           16.00%             0 /  0 /  0

The routing stage takes the 10% reserve. Two more changes came from the first full run of the
stage. Hold repair with global-route parasitics ran 20 minutes on 249 endpoints, because the repair
reroutes after every buffer, and an incremental route of the nets that legalization moved ran for over
15 minutes without finishing. The stage now repairs design rules and setup only, legalizes, and routes
every net again, which takes about 6 minutes.

At the end of global route the slice showed -74.5 ps of setup at SS, on the tuple banks' hit flags
and the node's leaf index, and -86.1 and -105.9 ps of hold at SS and FF. The global route's estimate
is pessimistic here: the extracted routed slice had +82.2 ps of setup at SS.

Detailed route and hold
-----------------------

The detailed route finished with no marker after seven passes (4,852, 1,136, 900, 57, 8, 0
markers). Timed with extracted parasitics, the routed slice had::

    ss setup worst slack     82.2 ps, total negative slack        0.0 ps
    ss hold  worst slack    -35.3 ps, total negative slack     -149.7 ps
    ff setup worst slack    304.1 ps, total negative slack        0.0 ps
    ff hold  worst slack    -25.7 ps, total negative slack     -374.3 ps

with 124 hold endpoints, most of them scan inputs between neighbouring flops. The first hold ECO
locked every cell, added 25 buffer pairs, rerouted the touched nets incrementally and handed the
result to the detailed router, which started from 267,000 markers and rose to 421,000 before it was
stopped: after a fresh ``global_route -start_incremental`` on a routed database the guides of every
net change. The ECO now adds the hold buffers (50 cells) with every other cell locked, takes the
wires off every net and routes the slice again from the start, which costs one more detailed route
of about 20 minutes. A level whose hold misses are all within 10 ps is left as routed.
