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
