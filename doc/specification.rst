Sortie-PCL specification
========================

Sortie-PCL classifies one 128-bit flow key per ``core_clk`` cycle and returns the best-priority
matching rule with its 64-bit action. It is the flow classifier of a 400G virtual-switch SmartNIC and
runs at 1.06 G lookups/s (943 ps) at the SS corner (0.63 V, 100 C) of ASAP7.

Four identical slices hold the rules. Each slice searches a shallow cutting tree and its CRC-indexed
tuple subtables in parallel and reports its best hit. A spine in the middle of the block broadcasts
keys to the slices, merges their four answers, reads the action table and drives the result.
Software programs every table over AHB-Lite through an update engine in the spine. The ports,
registers, commands and formats are given in the interface guide (``doc/interface.rst``), and this
document does not repeat them.

Architecture
------------

The block has two levels. The slice ``pcl_slice`` is hardened once and placed four times as
``u_slice0`` (NW), ``u_slice1`` (SW), ``u_slice2`` (NE) and ``u_slice3`` (SE). The top level
``sortie_pcl`` holds the slices and the spine logic.

.. list-table:: Slice contents at three subtables
   :header-rows: 1

   * - Store
     - Macro
     - Count
   * - tuple masked keys
     - ``fakeram_256x128``
     - 3
   * - tuple rule words (valid, priority, rule ID)
     - ``fakeram7_256x34``
     - 3
   * - tree nodes
     - ``fakeram_256x64``
     - 1
   * - leaf buckets, two 192-bit range rules a row
     - ``fakeram_256x128``
     - 3
   * - root cut, subtable masks
     - registers
     -

.. list-table:: Spine contents
   :header-rows: 1

   * - Store
     - Macro
     - Count
   * - actions, four 64-bit actions a row
     - ``fakeram7_256x256``
     - 4
   * - hit bitmap, one bit a rule
     - ``fakeregfile_64x64`` (1R1W with write mask)
     - 1
   * - occupancy map, subtable mask copies, default action
     - registers
     -

The block holds 45 macros: ten in each slice and five in the spine. Both clock pins of the register
file are on ``core_clk``, so 46 macro clock pins hang on the core tree.

Lookup pipeline
~~~~~~~~~~~~~~~

A key accepted at edge 0 gives its result at edge 11. The pipeline never stalls and results have
no backpressure. The requirement allows 14 cycles, and the three spare cycles are kept for wire
stages that layout may call for.

.. list-table::
   :header-rows: 1

   * - Edge
     - Place
     - Registered at that edge
   * - 0
     - spine, intake
     - key, tag and op of the slot
   * - 1
     - spine, broadcast
     - one request register set per slice
   * - 2
     - slice s0
     - slice request
   * - 3
     - slice s1
     - CRC row of each subtable, node index from the root cut
   * - 4
     - slice s2
     - tuple key, tuple word and node SRAMs clocked
   * - 5
     - slice s3
     - hit flag, priority and rule ID of each subtable; node valid and VNI match; leaf index
   * - 6
     - slice s4
     - leaf SRAMs clocked; best tuple hit
   * - 7
     - slice s5
     - match flag, priority and rule ID of both range rules
   * - 8
     - slice s6
     - slice response
   * - 9
     - spine, merge
     - four-way winner
   * - 10
     - spine, action
     - action SRAM read, hit-bitmap bit set
   * - 11
     - spine, result
     - ``res_*`` registers

An SRAM output holds only until the next read, so every field that a later edge needs is registered
at the edge after the read. A tuple bank's read, its 128-bit compare and its hit flag fit between
edges 4 and 5.

Priority and ties
~~~~~~~~~~~~~~~~~

The higher priority wins. Equal priorities go to the lower rule ID, and then to the lower slice
number. The same order picks the best hit inside a slice.

Hash
~~~~

The tuple row index is taken from a CRC-16 over the masked key, following "A CRC-Based Classifier
Micro-Engine for Efficient Flow Processing in SDN-Based Internet of Things", section 3. That paper
names CRC-16 without a polynomial. This design uses polynomial 0x1021 with initial value 0xFFFF,
most significant bit first, no reflection and no final XOR, and takes bits [7:0] as the row. The
interface guide gives the check value.

Updates
-------

Every write to core-domain state goes through an update slot. In a slot the intake holds
``key_ready`` low for one cycle and sends a write token down the pipeline in place of a key. The
token carries the op, the target slice, the table and the row, and writes its store when it reaches
the stage where lookups read that store. So lookups and writes keep their order: a key accepted
before the token sees the old entry and one accepted after it sees the new one. Every write of one
table entry takes exactly one slot.

Write data reaches the slices and the action table on ``upd_data``, a 384-bit bus driven from one
register in the spine. The update engine loads that register only when no token is in flight, so
the bus is static from one cycle before any write that uses it until one cycle after. The slice RTL
asserts that window, and the constraints relax hold from ``upd_data`` to the SRAM write-data pins
by one cycle on the strength of it. This saves the hold buffers that the SRAMs' 50 ps hold
requirement would put on about 1,500 write-data pins per slice. Bits 32 to 383 feed nothing but
SRAM write-data pins, so their paths also get two cycles for setup, in the slice and through the
slice pins at the top. Bits 0 to 31 also load the root cut and the masks, which are plain registers,
and keep one cycle for setup.

The update engine decides where a rule goes. Software stages the rule with its 16-bit mask in two
forms: the key with its rule word, and the whole leaf bucket that the rule would join. The engine
looks for the lowest subtable of the target slice whose mask equals the rule's mask and whose row at
the rule's hash is free in the occupancy map. It writes the tuple form there, or else writes the
staged bucket to the leaf that software chose. RESULT reports the choice, the row and the hash.

The occupancy map holds one flop per subtable row of every slice, 3,072 at three subtables. A
tuple-row command rewrites or deletes one entry and sets or clears its occupancy bit. A subtable's
mask can change only while none of its rows is occupied, so lookups in flight never see a mask
change in a subtable that holds entries.

A tree rule must stand in every leaf that its fields cover under the cuts, so a rule that spans
several leaves takes one bucket write and one slot per leaf. The 256x128, 256x256 and 256x64 macros
have no write mask, so software keeps a shadow copy and writes a whole bucket, a whole action row of
four actions, or a whole node.

A hit-bitmap read-and-clear takes two adjacent slots, and ``key_ready`` is low in both. The first
token reads the row on the register file's read port at its edge 10, and the second writes zeros to
the row on the write port at its own edge 10, one cycle later. The kit does not say what the register
file returns when one row is read and written on the same edge, so the read and the clear never share
an edge. No key is accepted between the two slots, so no hit can be set between the read and the
clear. The update engine captures the row at the clear's edge 10, one edge after the read, and the
command is done from that edge on.

Clock domains, crossings and resets
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Logic
   * - ``core_clk``
     - 943 ps
     - lookup pipeline, update engine, all tables
   * - ``fabric_clk``
     - 2.5 ns, asynchronous to ``core_clk``
     - AHB-Lite slave, register map, staging registers

In functional mode ``core_clk`` may run at 943 ps or slower and ``fabric_clk`` at 2.5 ns or slower, at
any phase, as long as two ``fabric_clk`` periods exceed 943 ps plus three ``core_clk`` periods.

A command crosses from the fabric domain to the core by a four-phase request and acknowledge, each
through a two-flop synchronizer. The staged data is held stable by the fabric side and captured by
the core when it sees the synchronized request. The result returns the same way and is captured by
the fabric on the synchronized acknowledge. The only other crossings are ``core_rst_n`` and the
core's initialising flag, each brought into ``fabric_clk`` through a synchronizer, and
``ahb_hresetn`` brought into ``core_clk`` through a synchronizer. The update engine takes a request
only while the synchronized fabric reset is released.

Every flop has a synchronous reset or none, so every flop can be a scan flop. A clock gate's enable
is ORed with its domain's reset, so every gated flop sees clock edges while its reset is asserted.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` is asynchronous at the pin and passes a two-flop synchronizer. Keys accepted before
the synchronized reset acts, and lookups in flight, are lost and give no result. When the reset ends,
the intake sends 256 initialisation tokens that write zeros to every row of every table and of the
hit bitmap, and the occupancy map, masks, root cuts and default action are cleared by the reset
itself. ``key_ready`` stays low until the last token has been sent. The fabric side sees the core
reset and the initialisation through its synchronizers. While either is set it answers a write to
CMD with ERROR, drops a pending command with error code 3, and sets a sticky status bit that
software clears. The fabric registers and the staged data are untouched.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``ahb_hresetn`` is synchronous to ``fabric_clk``, as the bridge drives it, so it needs no
synchronizer there. The fabric logic leaves reset on the bridge's own edge and takes a transfer in
the first cycle after. The tables and the lookup path keep running. A command in flight is either
carried out in full by the core or not at all, and its result is lost. After the reset the fabric
waits for the synchronized acknowledge to fall before it raises a new request, so no stale
acknowledge is taken for a new command.

The reset drops the fabric's request, which then stays low for at least three ``fabric_clk`` cycles,
because a new CMD write sets busy two edges after the reset at the earliest and the request follows
one edge later. The core sees that low level, and it acknowledges a command only if the request
stayed high from capture to completion. So a command that the core had already captured runs to
the end without an acknowledge, and the new request waits until the engine is idle again, when it
is captured as a command of its own.

The engine captures the staged registers at the edge at which it takes the request. The last capture
of a withdrawn command therefore comes at most three ``core_clk`` edges after the dropped request
reaches the synchronizer, 3.8 ns after the reset edge with the crossing bound of 943 ps. The first
staging write after the reset lands two ``fabric_clk`` edges after it, at 5 ns, and the staging
registers are not reset, so a command in flight never sees a mixture of old and new or cleared bits.
This margin holds only while two ``fabric_clk`` cycles are longer than the crossing bound and three
``core_clk`` cycles together.

Size
----

The requirements estimate 20,000 cells per slice and 14,000 at the top, 94,000 in all, with 45
macros at three subtables. The subtable count ``TUPLE_TABLES`` sets a slice's size, since each
subtable brings two macros, a CRC lane and a 128-bit compare bank. The first synthesis was run at
two, three and four subtables (``make cellcount``, recorded in ``runs/cell_count.rst``):

.. list-table:: Standard cells of the first synthesis, before scan, placement and the clock tree
   :header-rows: 1

   * - Subtables
     - Slice cells
     - Top cells
     - Block cells
     - Block macros
   * - 2
     - 7,598
     - 18,993
     - 49,385
     - 37
   * - 3
     - 8,936
     - 22,391
     - 58,135
     - 45
   * - 4
     - 10,276
     - 25,932
     - 67,036
     - 53

The design uses three subtables. It gives exactly the 45 macros of the requirement and comes
nearest to the pair of 94,000 cells and 45 macros, measured as the sum of the two relative
distances (0.38 against 0.46 at four subtables). Cells and macros pull apart here: the logic of a
slice came out at less than half of the estimate, and the top is heavier than estimated, since the
occupancy map (3,072 flops), the staging registers (556) and the four broadcast copies of the
request (528) hold most of its 5,900 flops. The split is therefore about 9,000 cells a slice and 22,400 at the top, 58,100 in all
before scan, clock tree and hold repair. Four subtables would add eight macros for 15% more cells,
and the design is neither padded nor cut to reach a count.

Floorplan
---------

The die is a rectangle 1.5 times as wide as it is tall. The slices fill the four quadrants, NW and SW
in R0 and NE and SE mirrored about the vertical axis (MY), so every slice's port edge faces the
spine. The spine is the center column and holds the top logic, the four action macros and the hit
bitmap.

Slice outline
~~~~~~~~~~~~~

Utilization is standard cells, taps and macros over the core area, for one level. A slice starts at
50%, so its core is about twice its macro and cell area. ``flow/floorplan.tcl`` derives the outline
from the synthesized netlist each time it runs; the figures below are those of the slice floorplan
run recorded in ``runs/slice-floorplan.rst``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - six ``fakeram_256x128`` (16.72 x 84.0 um), three ``fakeram7_256x34`` (8.93 x 42.0 um), one
       ``fakeram_256x64`` (16.72 x 42.0 um)
     - 10,254 um2
   * - standard cells of the synthesized slice
     - 1,107 um2
   * - taps, one every 25 um of row and an endcap at each end
     - about 130 um2
   * - core at 50%
     - 22,990 um2
   * - macro band, three pairs of 16.72 um columns around 15 um channels
     - 145.32 x 130.32 um
   * - core, band plus 10.08 um south and 12.96 um north, on the 2.16 um row grid
     - 149.90 x 153.36 um
   * - die, core and 1.08 um all round
     - 152.064 x 155.520 um

Every kit macro has all of its signal pins on its left edge on M4, and a slice routes no layer above
M5. So a slice's macros stand in columns paired pin edge to pin edge, an MY macro beside an R0 macro,
around an escape channel of 15 um. A column is a tuple key macro over its 256x34 word macro, or a
leaf macro, with the node macro over the first leaf. The band of three pairs lies along the slice's
outer edge. Each channel holds the logic that reduces its macros' pins (a compare bank, the range
comparators) before the wires turn toward the spine.

A wire can cross a column only where no macro stands, because M1 to M4 are blocked over the macros
and M5 runs north and south. The two macros of a tall column therefore stand 4.32 um apart, which
gives nets between neighbouring channels a passage at mid height, and the margins north and south of
the band carry the wires that turn toward the east edge. The slice has about 9,000 cells rather than
the 20,000 of the first estimate, so the logic strip along the spine edge narrows to 4.6 um and most
of the logic sits in the channels and margins. Signal pins stand on the east edge only where wires
can turn west: above the east leaf column and in the south margin, with ``core_clk`` alone at the
middle of the edge. Global routing of this floorplan leaves no overflow on M2 to M5.

Die outline
~~~~~~~~~~~

Two slices stack in each half with a channel of at most 12 um, and the die is 1.5 times as wide as
it is tall. So the height follows from the slice (2 x 155.52 um, a 10.8 um channel that takes the
146 key pins at two tracks apart on M4 and M6, and a 2.16 um inset at top and bottom), and the width
is 1.5 times that. The spine is what the slices leave, about 180 um, against the plan's first
estimate of 85 um, because the slice came out narrower than the estimate. In the spine the four
action macros (33.25 x 84 um) stand in two columns with their pin edges facing a middle channel of
18 um that holds the word select and the result registers. The hit bitmap sits at mid-height in the
west column's gap, by the merge and the intake; the AHB logic is north and the clock entry south.
The placed figures are in the top placement records in ``runs/``.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layer
     - Pins
   * - slice
     - spine edge (east in R0)
     - M4
     - 527 inputs, 38 outputs, ``core_clk`` at the middle of the edge
   * - top
     - west, at mid-height by the west channel
     - M4 or M6
     - ``key_*``, ``key_ready`` (146)
   * - top
     - east, at mid-height by the east channel
     - M4 or M6
     - ``res_*`` (94)
   * - top
     - north, over the spine
     - M5 or M7
     - ``ahb_*``, ``fabric_clk`` (88)
   * - top
     - south, over the spine
     - M5 or M7
     - ``core_clk`` at the center, ``core_rst_n``, ``scan_*`` (76)

The slice's 565 signal pins stand in two groups on its 155.5 um east edge, which holds about 3,200 M4
tracks at a 48 nm pitch. The clocks enter on M7 at the middle of their edges.

Timing budgets
--------------

All budgets are at SS with 5% derates early and late on cells and nets, 10% on the SRAMs (their
Liberty is a typical-only view), 28 ps setup and 8 ps hold uncertainty on ``core_clk`` and 75 ps
setup on ``fabric_clk``. Port budgets count from the mean clock arrival at the registers.

.. list-table:: Block ports
   :header-rows: 1

   * - Interface
     - Outside
     - Left inside a 943 ps cycle
   * - ``key_*`` in
     - 380 ps
     - 535 ps for the wire from the west edge to the intake in the spine
   * - ``key_ready`` out
     - 380 ps
     - 535 ps from the intake register to the west edge
   * - ``res_*`` out
     - 425 ps
     - 490 ps from the result registers to the east edge
   * - ``ahb_*``
     - 1,250 ps each way
     - 1,175 ps of the 2.5 ns cycle

The SRAMs give read data 218 ps after the clock (240 ps derated) and need 50 ps of setup and hold.

.. list-table:: Slice ports, from the spine registers on either side
   :header-rows: 1

   * - Ports
     - Outside the slice
     - Left inside
   * - ``req_*``, ``upd_data``, ``core_rst_n``, ``scan_in`` in
     - 380 ps: the spine's edge-1 register and up to about 150 um of buffered wire
     - 535 ps, enough for ``upd_data`` to reach the furthest SRAM
   * - ``rsp_*``, ``scan_out`` out
     - 560 ps: the spine wire and the four-way merge ahead of the edge-9 register
     - 355 ps for the response register and its wire

Loads on slice outputs are 10 fF and every slice input is driven by a ``BUFx4_ASAP7_75t_R``. At the
top, every slice input must switch within 90 ps at its pin. The slice's timing views carry that
figure as ``max_transition`` on each input pin, so the top's repair and sign-off hold the top to it.
The views time each input from a 90 ps edge for setup and an ideal edge for hold, and the clock pin
from a 40 ps edge. They also apply the slice's own derates, which ``write_timing_model`` leaves out,
so a view never reads a check smaller than flat timing does.

Clock tree
----------

The top trunk runs from ``core_clk`` at the middle of the south edge up the spine on M6 and M7 to a
buffer at the die center. From there two arms run north and south to the height of the slice clock
pins, and each arm branches west and east to a buffer beside one slice's clock pin, so every slice
pin is the same distance from the center. The spine's own tree is built from the same center
buffer. Inside a slice the tree runs on M4 and M5. Only the last net to each sink may use other
layers.

Nearly every pipeline register sits behind one of the hand-instantiated clock gates, and a gate can
serve up to 200 registers spread over a slice. Built as it is, such a gate sits at a leaf of the
main tree and drives a second tree as deep as the first, so its registers arrive about 200 ps after
the free ones. The flow therefore copies every gate into one copy for each compact group of its
registers, at most 16 of them within 20 um of half perimeter, with the same enable and test enable,
makes every gate an ICGx8DC, and builds one tree from the clock pin with the gates, the free
registers and the SRAM clock pins as its sinks. A gate then drives its group directly. Registers and
SRAMs that share a tree net with gates get a buffer of their own, one for each such compact group,
and every leaf is then delayed by whole buffers towards the latest one, on placement estimates. Once
the slice is routed, the hold repair stage times the tree with the extracted wires and delays the
early leaves again, in the same reroute as its hold buffers. At the top, the spine is balanced
against the slices' registers, whose arrival is the slice pin's plus the routed slice's own mean
insertion delay, read from its timing views, by delay cells in front of the spine tree or of both
arms. The arms are then matched to each other.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Built to
   * - insertion, block pin to any sink
     - 595 ps
     - about 290 ps to the slice pins at SS, then the slice
   * - insertion, slice pin to its sinks
     - 350 ps
     - about 300 ps at SS
   * - skew in a slice
     - 80 ps
     - 60 ps
   * - skew across the block
     - 100 ps
     - slice clock pins matched within 10 ps
   * - trunk to a slice pin
     -
     - 161 um up the spine, then 83 um to the arm's end and 92 um to each pin

Skew is the spread of propagated clock arrival over a scope's sinks, registers and macro clock pins
alike, at each corner. With 5% derates, two slices at 60 ps each and pins matched within 10 ps
keep the block under 100 ps. The project's clock-tree check (``make clock-tree``) reports that
spread and the worst pair's skew with the common-path credit, and judges the latter.

Routing
-------

A slice routes on M1 to M5 and the top on M1 to M7, with the clock tree's nets steered to their
layers by the global router. The global router keeps 10% of every layer in reserve, since the kit's
25% left a few edges at the SRAM pin edges overflowing at 25% average use. Hold is repaired with the
clock tree, on placement parasitics, and again on the routed database with extracted parasitics
where a miss exceeds 10 ps. That repair adds delay cells with every other cell locked and routes the
level again from the start, because an incremental route of the touched nets on a routed database
did not converge.

Power
-----

Slices carry M1 and M2 rails and M5 straps, and their supply pins are the M5 straps. The top adds
M8 and M9 straps and joins the slices' M5 through via stacks, with M8 at a pitch of 20 um or less
over the slices. The static IR-drop limit of 3% per rail is shared as 1% in a slice and 2% at the
top, since the drops of the two levels add. The slice's drop is analysed with the supply fed where
the top's via stacks land. Macro power for the drop analysis is 0.9 mW per 256x34, 256x64 and
64x64 macro, 1.6 mW per 256x128 and 3.0 mW per 256x256.

Manufacturability
-----------------

These rules tighten the kit's own:

- Clock nets route on M4 and M5 in a slice and on M6 and M7 at the top, except the last net to
  each sink.
- Every clock gate and every cell with five or more signal pins, scan flops included, has one
  empty site on each side.
- One M7 track in four across the block carries no signal wire, for the chip's routing.

A script on each routed database counts clock wire off its layers, signal wire on the reserved
tracks and padding violations, and all three counts must be zero.

Scan
----

The design has full scan with eight chains per slice and four at the top. Chains 32 to 34 are on
``core_clk`` and chain 35 on ``fabric_clk``, so no chain mixes clocks, and no chain ends on the
first stage of a synchronizer. In shift mode both clocks run at 10 ns. The hand-instantiated clock
gates take ``scan_en`` as their test enable. While ``scan_mode`` is high every SRAM's chip and write
enables are held low, so scan shifting cannot write the tables.
