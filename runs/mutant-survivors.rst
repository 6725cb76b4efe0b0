Mutant survivors of the first draw
==================================

``signoff run signoff/sortie_pcl.toml --only bench,coverage,mutants`` on the bench of commit
3967f54 left two survivors of the general draw and five of the control draw (28 of 30 and 15 of 20
caught). The bench was then extended from the interface guide (commit 0ada278), and the same run
gave 30 of 30 and 15 of 20, with 100% of lines (627) and branches (189).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Outcome
   * - 3
     - destination prefix-length compare in slice 2, subtable 1's lane
     - caught: every prefix length 0 to 32 (and 40, 63) on both addresses of all twelve subtables
       (``match_logic``)
   * - 31
     - carry of the root-cut adder in slice 2
     - caught: root and node bases whose sums carry across every bit, in every slice
       (``match_logic``)
   * - 91, 98, 100
     - an SRAM chip enable with ``scan_mode`` ignored, or stuck on
     - not visible at the ports: the write enable is gated by ``scan_mode`` on its own, so the
       mutant only adds reads, and lookups during scan mode are undefined by the interface guide
   * - 106
     - the update engine's hash register loading every cycle
     - equivalent at every use: its inputs hold from the command's capture until the next command
   * - 110
     - the core-side acknowledge not cleared by a core reset
     - not visible at the ports: the fabric sees the core go down before it could take the stale
       acknowledge, which clears within two core cycles of the request falling; a sweep of 380
       reset timings on a hand-mutated copy showed no port difference

These five have no test, and they are listed here as a weakness of the bench. A second draw
(``--seed 2``) caught 28 of 30 and 20 of 20; its two survivors are of the same read-only kind as
91.

Survivors of the cut-index draw
-------------------------------

A later run of ``signoff run signoff/sortie_pcl.toml --only mutants``, after the cut arithmetic moved
into one module, caught 27 of its 30 general mutants. The numbers below are those of that draw. Two
of the survivors lose bit 7 of cut 0. That bit reaches the index only when cut 0 keeps all eight bits
(width 8 or more) and cut 1 has width 0, and no run had selected a row that way.

The run ``tree_cuts`` was added from the cutting-tree section of the interface guide. In each slice
it sets 29 pairs of root cut and node cut, with cut 0 of width 8 to 15 and cut 1 of width 0 over a
random field and offset. One address is swept over every offset from 0 to 24 at the root while the
other is swept at the node, and four more pairs put cut 0 at the top of the VNI, both ports and the
protocol. Four keys differ only in bit 7 of each cut 0, so they reach two nodes 128 apart and four
leaves. Every leaf reached holds a rule that matches any key and carries the leaf in its rule ID, so
a key that lands in a neighbouring leaf returns the wrong rule. The run sends 464 keys and takes
0.8 s of CPU.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Outcome
   * - 0
     - bit 7 of cut 0 lost at one offset, root cut of slice 1
     - caught by ``tree_cuts``
   * - 31
     - bit 7 of cut 0 lost at every offset up to one, node of slice 0
     - caught by ``tree_cuts``
   * - 14
     - chip enable of the node SRAM in slice 2 stuck on
     - not visible at the ports: every lookup, node write and initialisation row already enables the
       macro, and a read in any other cycle is followed by no lookup, so the node match is forced low
       and the leaf row either holds or takes the row of a write token

The offset of each survivor is not given in the mutant list, so a hand-mutated copy of the cut module
was run for each offset. The results were as follows:

.. list-table::
   :header-rows: 1

   * - Copy
     - ``tree_cuts``
     - Other eleven runs
   * - bit 7 lost at offset ``o`` (root of slice 1), ``o`` from 0 to 24
     - fails for every ``o``
     - not run
   * - bit 7 lost at offset ``o`` (root of slice 1), ``o`` from 25 to 31
     - passes, because no field has a bit there and the mutant is equivalent
     - not run
   * - bit 7 lost at offsets up to ``o`` (node of slice 0), ``o`` from 0 to 31
     - fails for every ``o``
     - not run
   * - bit 7 lost at every offset, each of the eight cut instances
     - fails
     - pass, for the root of slice 1 and the node of slice 0

A typical failure on the copy reads::

   BENCH FAIL [slice 1, root destination at 13, node source at 19] t=20133.993 ns: key 2 at edge 21351:
   tag 0002 hit 1 rule 328 action 0000000000000000, expected tag 0002 hit 1 rule 276 action 0000000000000000

A copy with the chip enable of slice 2's node SRAM stuck on passes all twelve runs, as expected, and
it has no test. The sign-off's mutant check has not yet been repeated with ``tree_cuts``.
