Design review
=============

The plan was reviewed against the requirements before any design work, by reviewers who had no part
in it and who worked concrete cases through it. Each finding below was checked against the plan and
the kit, and the plan carries its fix. The last column names the bench run (``+test=NAME``) or the
flow run that covers the finding. Every bench run named here passes in the sign-off's bench check,
and each flow run's outcome is given in its record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 26 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - medium
     - Key K1 hits subtable 0 row 10 (rule 100) at edge 4. K2 reads row 20 at edge 5, so the 256x34
       output now shows rule 200 and K1 leaves with rule 200's ID and action. The same loss hits the
       range rules after edge 7 and the node's valid and VNI match after edge 5.
     - Each subtable's priority and rule ID and the node's valid and VNI match are registered at edge
       5, and both range rules' priority and rule ID at edge 7.
     - ``review_ops``: back-to-back keys that hit different rows of one subtable and different leaves,
       compared with the model on every result.
   * - O2
     - high
     - The kit's macro models write ``wd_in OR mem`` and start unknown, so initialisation leaves X, a
       delete leaves valid set, and bucket and action rewrites keep old ones.
     - The project's own overwrite models of all five macros (``tb/macros``).
     - ``review_ops``: delete then lookup, rewrite of a bucket and of an action row; ``core_reset``:
       lookups after initialisation. The four-state check after reset comes with the first routed
       netlist.
   * - O3
     - high
     - A rule with the destination wildcarded is written to leaf 40 of node 5, whose cut on destination
       bits [31:30] spans leaves 40 to 43. A key with destination 192.168.0.1 goes to leaf 43 and
       misses.
     - A tree rule is written into every leaf its fields cover, one bucket write and one slot per leaf.
       The specification states it.
     - ``review_ops``: a wildcard rule replicated over all its leaves, with keys sent to each leaf.
   * - O4, L4
     - medium
     - Software reads hit-bitmap row 5, and a hit on rule 321 sets bit 1 before a separate clear
       arrives about 30 core cycles later. The clear erases an unread hit.
     - Read-and-clear is one command in two adjacent update slots with ``key_ready`` low: the first
       reads the row and the second writes zeros to it, so no hit can land between them (see R3).
     - ``review_ops`` and ``hit_clear``: read-and-clear under sustained hits on the same row; every hit
       is seen exactly once over successive reads.
   * - O5
     - medium
     - A rule for VNI 0 exactly and a rule for every tenant stage alike, since the masked key has zero
       VNI bits either way. A VNI-0 rule in the VNI-off subtable hits a key from VNI 7.
     - Software stages the rule's 16-bit mask, and the engine matches it against the subtable masks
       and applies it before hashing.
     - ``review_ops``: two subtables differing only in VNI enable, rules for VNI 0 and for all tenants,
       keys from VNI 0 and 7.
   * - L1
     - high
     - Software reads a core-domain register during a 2 us core reset. The request waits for an
       acknowledge that the core in reset never gives. After a short reset nothing tells software
       that the tables were cleared.
     - The core reset and the initialising flag are synchronized into the fabric domain. The fabric
       side answers ERROR at once while either is set, drops a pending request with ERROR, and sets
       a sticky status bit.
     - ``ahb_errors`` and ``core_reset``: commands during core reset and initialisation, and the
       sticky bit after a short reset with no access.
   * - L2
     - high
     - Occupancy bits are only ever set. Re-staging rule 7 at a new priority sends it to a leaf while
       the old tuple entry keeps winning, and a mask change leaves stale entries that hit.
     - A tuple-row command rewrites or deletes an entry and sets or clears its occupancy bit. A mask
       write to an occupied subtable completes with an error.
     - ``review_limits``: insert, delete, reinsert at a new priority; a full subtable row; a mask
       write to an occupied subtable.
   * - L3
     - medium
     - The bridge releases HRESETn on an edge and drives a write at the next one, while a two-flop
       synchronized reset still holds the slave, so the write is dropped. On the key side, keys are
       accepted for two edges after ``core_rst_n`` falls and get no result.
     - ``ahb_hresetn`` is synchronous to ``fabric_clk`` with no synchronizer. The specification states
       that keys accepted before the synchronized core reset acts are lost.
     - ``fabric_reset``: an AHB write in the first cycle after ``ahb_hresetn`` rises; ``core_reset``:
       keys in the cycles around ``core_rst_n`` falling.
   * - L5
     - medium
     - The occupancy map's clock gate is closed when ``core_rst_n`` falls, so its flops keep their bits
       through reset while initialisation zeroes the tables. Rules then go to leaves although their
       rows are free.
     - ``pcl_clock_gate`` ORs its domain's reset into the enable.
     - ``review_limits``: fill rows, core reset with the engine idle, then inserts that must land in
       the subtables. Gate-level runs from all ones come with the sign-off's gate-level simulation.
   * - B1
     - high
     - All ten slice macros in one 84 um band take 126 um of a 140 um slice; every macro's signal pins
       sit on its left edge on M4, and the 14 um left cannot take about 2,000 wires on M3 and M5.
     - Macros stand in columns paired pin edge to pin edge around 15 um escape channels that hold the
       compare banks and range comparators; the outline is derived from that band.
     - ``runs/slice-floorplan.rst``: seven floorplan runs with their global routes; the seventh
       (15 um channels and a passage at mid height in each tall column) routes globally with no
       overflow. ``runs/pcl_slice_route.rst``: the slice routes in detail with no marker, and the
       sign-off's routing check passes (``runs/pcl_slice_signoff.rst``).
   * - B2
     - medium
     - With utilization measured as standard cells over the area outside macros, 20,000 cells reach
       only 12% to 39% in any outline that holds the macros.
     - Utilization is standard cells, taps and macros over the core, as the sign-off reports it for
       one level. The slice core is about twice its macro and cell area.
     - ``scripts/check_floorplan.tcl`` on the placed slice: 50.0% at the start and 50.6% placed; the
       derivation is in the specification.
   * - B3
     - medium
     - Unit by unit the top needs 17,000 to 19,000 cells, 9,000 to 11,000 of them in the occupancy
       map, and a slice 11,000 to 15,000 before hold buffers, so the planned split does not hold.
     - Cells are counted at the first synthesis at two, three and four subtables, ``TUPLE_TABLES`` is
       set nearest the required size, and the split is corrected from the count.
     - ``runs/cell_count.rst`` (58,135 cells at three subtables) and the choice in the
       specification.
   * - B4
     - medium
     - With 5% derates a slice at 80 ps leaves about 58 ps of nominal spread, and two such slices give
       96 ps of the block's 100, with trunks of 104 and 234 um to the slice pins from a south entry.
     - Skew is the spread of propagated arrival at each corner. A slice is built to 60 ps, the four
       slice clock pins are matched within 10 ps, and the trunk branches four ways at the die center.
     - ``make clock-tree`` on the routed slice of the second pass with the sign-off's parasitics:
       310.1 ps of insertion and 69.0 ps of skew at SS (53.8 ps at FF), within 80 but above the
       60 ps it is built to (listed). Slice pins matched within 4.7 ps at the top's clock tree
       (``runs/sortie_pcl_cts.rst``). On the routed top of the third pass: slice pins within 12.5 ps
       at SS (limit 10) and skew across the block 128.3 ps at SS on the flow's extraction, 110.1 ps
       in flat timing with the sign-off's parasitics (limit 100, listed; 195.5 ps in the first pass)
       (``runs/sortie_pcl_signoff.rst``). On the routed top of the fourth pass: slice pins within
       5.9 ps at SS and 7.6 ps at FF, skew across the block 128.0 ps at SS and 96.7 ps at FF,
       insertion 601.8 ps at SS (listed), on the third pass's slice. The fourth pass's slice, routed
       without the routed balance, with its sign-off's parasitics: 287.1 ps of insertion and 78.7 ps
       of skew at SS (74.3 ps at FF), within 80 but above 60 (listed). Fifth pass
       (``runs/pcl_slice_route.rst``, ``runs/sortie_pcl_route.rst``): the slice, with its sign-off's
       parasitics, 289.3 ps of insertion and 81.4 ps of skew at SS (76.0 at FF), over 80 (listed);
       the routed top on the flow's extraction, slice pins within 2.1 ps, insertion 557.1 ps (pass),
       skew across the block 125.5 ps at SS and 110.8 ps at FF (listed): the case this row
       describes, with the slice's own tree spanning 197.7 to 289.3 ps behind its pin. Slice of
       experiment E2 (``runs/make-signoff.rst``), with its sign-off's parasitics: 312.0 ps of
       insertion and 88.9 ps of skew at SS (76.8 ps at FF), over 80 (listed), from an early subtable
       word SRAM to a late leaf register. Slice of clean run 4 (``runs/make-signoff.rst``), with
       its sign-off's parasitics: 304.8 ps of insertion and 92.3 ps of skew at SS (78.3 ps at FF),
       over 80 (listed). The same tree read 62.1 ps on the clock-tree stage's placement estimates
       and 88.9 ps on the global route's: the registers behind some clock gates arrive up to 50 ps
       later once routed than the clock-tree stage estimated, others 2 to 5 ps later. Clean run 5
       rebuilt the same slice byte for byte (``runs/make-signoff.rst``). Three more attempts on the
       slice's tree, E6 to E8, each judged at global route, missed (95.0 to 159.9 ps against 88.9):
       every whole global route lays the clock nets anew and moves a leaf by some 20 ps, so a balance
       judged on one route does not hold on the next (six attempts in all, listed). At the top, E9
       keeps the trunk's center at the die center, where the tree builder had moved it 77 um west:
       the slice pins arrive 136 ps earlier at global route and the block's insertion reads 601.5 ps
       against 739.5 ps there (kept in the flow, not yet in a clean run).
   * - B5
     - low
     - Fed over its whole M5 straps, the slice's drop analysis leaves out the drop along a strap
       between the top's M8 crossings, up to 1.2% with M8 every 40 um.
     - The slice's drop analysis is fed where the top's via stacks land, and M8 has a pitch of 20 um
       or less over the slices.
     - The slice's ``ir`` check with the feed points of ``signoff/pcl_slice.feeds.toml``
       (``runs/pcl_slice_signoff.rst``): 0.661% on VDD and 0.517% on VSS in run 6 of the fifth
       pass (limit 1%), which signs off; the top's own ``ir`` check on the routed top
       (``runs/sortie_pcl_signoff.rst``).

Second review
-------------

A second reading of the plan against the requirements raised five more cases. They were worked by
hand through the plan, and each now has the directed test or run named here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 26 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A rule with destination ports 1000 to 2000 has its port enable cleared, so its mask equals
       that of a subtable with ports disabled. INSERT then writes it to the subtable, where a key to
       port 80 hits it. A bucket rewrite meant to delete a tree rule can be diverted the same way.
     - INSERT is only for rules that are exact under their mask. Range rules and every bucket
       rewrite use LEAF_WRITE, which never searches the subtables. The interface guide says so.
     - ``port_range``: a range rule by LEAF_WRITE beside a subtable with the same mask; port 80
       misses, 1000, 1500 and 2000 hit, and two rewrites delete it.
   * - R2
     - high
     - A fabric reset drops the request of command A while the core still works on it. The fabric
       raises command B at once, and A's completion could be taken as B's, so B is lost.
     - None needed. The core acknowledges only a request that stayed high from capture to
       completion, and the staging registers are not reset, so A finishes silently and B is then
       captured and acknowledged. The margin needs two fabric cycles to exceed the crossing bound
       plus three core cycles, which the specification states.
     - ``fabric_command``: a one-edge fabric reset 0 to 13 fabric cycles after A's CMD write, at
       three clock phases and two ways of staging B (84 resets). A is done in full or not at all, B
       always.
   * - R3
     - high
     - Read-and-clear read and wrote one register-file row on one edge and relied on the old row
       coming out, which no kit view promises. With new or unknown data the hits are lost for good.
     - Two adjacent slots, a read and then a clear, so the register file never reads and writes on
       one edge (an RTL assertion checks it). The project's model of the macro returns X on a
       same-row read and write.
     - ``hit_clear`` (fails the old RTL, passes the new), ``make four-state`` (the old RTL returns
       unknown HITS words).
   * - R4
     - medium
     - The top's drop analysis has power for its own five macros only, so the slices' 52.8 mW of
       macro power and their cells' power would be missing from the M8 and M9 current.
     - The sign-off's drop analysis of the top adds each slice copy's power from the slice's own run
       at its instance, and ``scripts/ir_share.py`` checks that the analysed total includes them.
     - The top's ``ir`` check and ``make ir-share`` on the sign-off runs of both levels: on the
       third pass's whole top run it failed (44.1 mW analysed, no slice power); with
       ``macro_mw.pcl_slice`` set, a run of ``power`` and ``ir`` alone gives 248.5 mW and passes,
       2.002% on VDD in all (``runs/sortie_pcl_signoff.rst``). The fourth pass's whole top run,
       with the setting: 249.2 mW, ``ir`` passes (1.472% on VDD), ``make ir-share`` passes
       (2.165% on VDD in all).
   * - R5
     - medium
     - The M5-to-M8 via stacks need M7 pads, which could sit on the reserved M7 tracks, while the
       manufacturability count looked at signal wire only.
     - The stacks are placed on M7 tracks of the floorplan's grid, which leaves the reserved tracks
       out, and the manufacturability script counts supply shapes on the reserved tracks as well.
     - ``make manufacturability`` on the routed top of the third pass: 0 signal, clock or supply
       shapes on the reserved M7 tracks (``runs/sortie_pcl_signoff.rst``), and it fails on a strap
       moved onto one. The fourth pass's stacks keep only M7 on its tracks; on its routed top the
       count is 0 again.

