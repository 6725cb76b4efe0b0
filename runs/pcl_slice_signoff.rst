Slice sign-off, second pass
===========================

Whole runs of ``signoff run signoff/pcl_slice.toml -j 6 --record`` on the routed slices of
``runs/pcl_slice_route.rst``, both modes (``func`` and ``shift``) at the slow, typical and fast
corners, each on a database that ``make slice-route slice-gds`` had just written. The first pass's
run (SIGNOFF FAIL, 22 checks passed) is kept in the git history of this file.

Runs 5 and 6 (fifth pass)
-------------------------

``signoff run signoff/pcl_slice.toml -j 3 --record`` on the fifth pass's slice
(``runs/pcl_slice_route.rst``), beside the top's routing. Run 5: SIGNOFF FAIL, 26 checks pass;
``slack`` failed only because its pending row had nothing left to hold (setup +5.4 ps at SS, hold
+11.4 ps at FF). With the row removed, run 6 on the same files: **SIGNOFF PASS pcl_slice, 27 checks
passed**; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record.

Figures of run 6: setup +5.4 ps at SS, hold +11.4 ps at FF (6,662 timed endpoints); slew 236.5 ps at
most at SS (limit 320); clock pin slew 28.5 ps; drop 0.661% on VDD and 0.517% on VSS; 51.3 mW;
wire 240,250 um; drc passes (deck on 52 of 256 windows; 15,012 markers in 12 rules that stock
blocks break too, not judged); mutants: survivors as before (``u_ctrl.s0_valid`` stuck at 1 among
the general ones, ``~scan_mode`` in an SRAM enable among the control ones).

Run 4 (fourth pass)
-------------------

``signoff run signoff/pcl_slice.toml -j 4 --record`` on the slice routed again with margins (the
kept run 3 of the fourth pass in ``runs/pcl_slice_route.rst``), with the feed points of the top's new
grid, in a scratch checkout beside the top's run: SIGNOFF FAIL, 25 checks pass. Every slew,
capacitance and hold figure passes at every corner and mode (slew 245.3 ps at most at SS, hold
+11.5 ps at FF, +34.2 at SS); ``electrical`` failed only because its pending row had nothing left to
hold (the row is removed). Open: setup -13.8 ps at SS in ``func`` on 8 of 3,303 endpoints (TNS
-54.9 ps), ``core_rst_n`` into the leaf stage's ``match`` registers, a tuple bank's hit flag and
five of the first stage's clock gate enables. Drop 0.666% on VDD and 0.509% on VSS, 51.3 mW.

The flow had read +1.7 ps on the same database. The gap is the port budget: the constraints count
the input delay from the register whose clock arrives nearest the mean (``at_mean_arrival``), which
is chosen when the file is read. The flow reads it before the extracted wires, and its pin then
arrives at 232.8 ps with them, where the sign-off's choice arrives at 248.3 ps. Reading the
constraints again after the extraction gave -13.77 ps in OpenROAD, the sign-off's figure, and the
same eight endpoints.

Run 3
-----

``signoff run signoff/pcl_slice.toml -j 8 --record`` again on the same database (its checksum equal
to run 2's), whose GDS had been streamed again after run 2, so that the top's ``levels`` check has a
slice run on the GDS in the build: SIGNOFF OPEN, 25 checks pass; open slack (setup -18.1 ps at SS on
16 endpoints, hold -3.7 ps at FF on one) and electrical (97 pins over 320 ps at SS, 36 at TT, 32 at
FF), the figures of run 2.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Verdict
     - Misses
   * - 1
     - routed-database stage with the routed balance, setup by flavour and size, no design-rule
       repair
     - SIGNOFF FAIL, 23 passed
     - setup -26.8 ps at SS on 8 endpoints; slew over 320 ps on 202 pins at SS (447.7 ps); gatesim:
       the spine's RTL assertion at the first edges from seeds 1 and 2; clocks and record failed only
       because their pending rows had nothing left to hold (clock slew 28.3 ps at TT, limit 60)
   * - 2
     - as 1, with design rules repaired on the extracted wires, and the assertions waiting for three
       low reset edges
     - SIGNOFF OPEN, 25 passed; open: slack, electrical
     - setup -18.1 ps at SS on 16 endpoints (from ``core_rst_n`` to a tuple bank's hit flag, TNS
       -179.7 ps); hold -3.7 ps at FF on one endpoint; slew over 320 ps on 97 pins at SS (513.1 ps)

Between the two, ``signoff run signoff/pcl_slice.toml --only gatesim -j 4`` passed every
gate-level run (synthesis and final netlists, three random starts and all ones), and ``--only
mutants`` caught 29 of 30 general and 18 of 20 control mutants.

Figures of run 2
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - clocks
     - clock pin slew 28.1 ps at TT (limit 60); port registers within 26.0 ps of the mean (limit
       47.2); mean clock arrival 265.5 ps at SS, 198.1 ps at TT, 161.2 ps at FF
   * - slack
     - setup -18.1 ps at SS, +81.1 ps at TT, +132.0 ps at FF; hold +24.7 ps at SS, +10.4 ps at TT,
       -3.7 ps at FF; shift mode the same hold
   * - electrical
     - slew over 320 ps on 97 pins at SS, 36 at TT, 32 at FF, worst 513.1 ps at SS on a net that a
       BUFx2 repeater drives over 92 um
   * - ir, power
     - drop 0.69% on VDD (4.85 mV) and 0.59% on VSS, fed at the top's via stacks; 51.1 mW at TT on
       the workload, 43.1 mW of it in the SRAMs as their Liberty states
   * - routing, drc, lvs
     - no router marker; 15,003 markers in rules that stock blocks break too, not judged; LVS by
       the sign-off's own tracing (the kit has no deck)
   * - size, function
     - 8,310 logic cells (8,849 at synthesis), 1,067 registers, 13,007 placed cells; bench 8 of 8,
       100% of lines and branches, mutants 96.7% and 90%

The figures went to ``runs/signoff.csv`` (``--record``).

The database of run 2 was overwritten by the fourth run of the routed-database stage
(``runs/pcl_slice_route.rst``) and written again by its fifth run, with the script of the third: the
flow's final figures (-17.7 ps of setup at SS, -173.4 ps in all, -3.7 ps of hold at FF) and the
detailed router's passes came out the same, so the sign-off was not run again on it.

The project's own checks on that database, with run 2's parasitics: ``make clock-tree`` gave 310.1
ps of insertion and 69.0 ps of skew at SS, 199.4 and 53.8 ps at FF (within 350 and 80; above the
60 ps the slice is built to); ``make manufacturability`` 171 clock wire shapes off M4 and M5
(131.7 um, a miss) and clean padding; ``make cell-mix`` 0.9% SLVT (111 of 13,007) and 52.2%
utilization.

Worst setup path of run 2 (``timing/func/SS/setup.rpt`` of the sign-off, shortened, ns)::

    Startpoint: core_rst_n (input port clocked by core_clk)
    Endpoint: g_tuple[0].u_bank.hit$_SDFF_PN0_
        0.2852 ^ s2_key[90]$_DFF_P_/CLK            reference register of the port budget
        0.6652 ^ input external delay               380 ps after it
        0.6987 ^ _09054_/Y (BUFx12f_ASAP7_75t_SL)
        0.7773 v place1558/Y (BUFx6f_ASAP7_75t_SL)
        ...      nine AO/OR levels of the hit flag's reduction
        1.1505 ^ g_tuple[0].u_bank.hit$_SDFF_PN0_/D data arrival
        1.1869 ^ g_tuple[0].u_bank.hit$_SDFF_PN0_/CLK (through clock_split_10)
        1.1324   data required (28 ps uncertainty, 26.5 ps setup)
       -0.0181   slack (VIOLATED)
