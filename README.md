# Sortie-PCL

Sortie-PCL is the flow classifier of a 400G virtual-switch SmartNIC. It takes one 128-bit flow key
(VNI and IPv4 5-tuple) per clock at 1.06 GHz and returns the best-priority matching rule with its
64-bit action, eleven cycles later. Four identical slices each search a shallow cutting tree and
three CRC-indexed tuple subtables in parallel; a spine between them broadcasts keys, merges the four
answers, reads the action table and takes table updates over AHB-Lite. The block is built for ASAP7
at the SS corner (0.63 V, 100 C) with 45 SRAM macros.

![Routed top level, M6 and M7: four slices in the quadrants, the spine between them](runs/sortie_pcl_routed.png)

The design is not signed off. Both levels are routed to GDS with no router marker, and each has a
whole sign-off run on record. The slice, routed again with margins, fails one item: setup at SS,
-13.8 ps on 8 endpoints from `core_rst_n`; slew, capacitance and hold now pass at every corner
(run 4, `runs/pcl_slice_signoff.rst`). Its last routed-database run, which reads the constraints again
after extraction as the sign-off does, stands at -10.0 ps on one endpoint in the flow and has no
sign-off run yet. The top, built again from its power grid on the third pass's slice, now passes the
layout rules and data slew; it misses setup by 9.1 ps at SS on three write-data pins of one slice and
hold by 1.2 ps at FF on four scan inputs, on the slice's views, and its flat timing across both
levels misses setup by 44.3 ps at SS (`runs/sortie_pcl_signoff.rst`). Its whole run gives SIGNOFF
FAIL with 25 checks passed: slack fails, and drc and electrical fail only on pending rows that had
nothing left to hold, now removed. What is open stands in
`signoff/pending`.

RTL freeze: the RTL is frozen at commit 11bd9a1. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded in `runs/rtl-freeze.rst`; two such changes, to simulation-only
assertions, followed the failing gate-level runs.

## Targets and results

A figure names the run that gave it; each run record in `runs/` says what was run and what was not.
SRAM timing rests on the kit's typical-only views with a 10% derate, so every figure that crosses an
SRAM is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 943 ps | slice, sign-off: setup -13.8 ps (SS), hold +11.5 ps (FF), miss; top, sign-off on the slice's views: setup -9.1 ps (SS), hold -1.2 ps (FF), miss; flat across both levels: setup -44.3 ps (SS), hold -3.7 ps (FF), miss | `runs/pcl_slice_signoff.rst` (run 4), `runs/sortie_pcl_signoff.rst` (fourth pass) |
| Lookup rate | at least 1,060 M/s | 1,060.4 M/s | `signoff --only bench`, `+test=workload` |
| Key to result | at most 14 cycles | 11 cycles | same |
| Cells as placed | about 94,000 | 89,934 standard cells in the routed block of the fourth pass (37,906 at the top, 13,007 in each third-pass slice), fillers and taps aside; the fourth pass's slice has 15,167; 58,135 at synthesis | `make cell-mix`, `runs/cell_count.rst` |
| SRAM macros | 45 | 45 | `runs/cell_count.rst` |
| Slice starting utilization | 50% | 49.9% at the start, 53.6% routed (fourth pass); top 71.4% routed | `make cell-mix` |
| SLVT share | at most 25% of cells | slice 3.4% routed (520 of 15,167, fourth pass); block 1.8% (1,649 of 89,934) | `make cell-mix` |
| Clock insertion | 350 ps slice, 595 ps block | slice 287.1 ps (SS, fourth pass, clock-tree check with the sign-off's parasitics); block 601.8 ps at SS on the flow's extraction (miss), 581.1 ps in flat timing | `make clock-tree`, `make flat-timing`, `runs/sortie_pcl_signoff.rst` |
| Clock skew | 80 ps slice, 100 ps block | slice 78.7 ps (SS) and 74.3 ps (FF), above the 60 it is built to; block 128.0 ps at SS (96.7 at FF) on the flow's extraction, 116.5 ps in flat timing, miss; slice pins within 5.9 ps (limit 10) | `make clock-tree`, `make flat-timing` |
| Static IR drop | 1% slice, 2% top | slice 0.666% (run 4), fed at the top's via stacks; top 1.472% on VDD with the slices' power (fourth pass's whole run, 249.2 mW, eight cuts a stack level), 2.165% in all with the third pass's slice (`make ir-share`) | `runs/pcl_slice_signoff.rst`, `runs/sortie_pcl_signoff.rst` |
| Manufacturability counts | all zero | slice: 123 clock shapes off M4 and M5 (100.1 um); top: 1,403 clock shapes off M6 and M7 (1,227.3 um); reserved M7 tracks and padding clean at both | `make manufacturability` |
| Line and branch coverage | at least 90% | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% and 90%; top 90% and 75% | `signoff` (mutants) |

Open items, with their figures, are listed in `signoff/pending`.

## Using the repository

| Command | What it does |
| --- | --- |
| `.ci/run` (runs `make ci`) | the CI test command: function checks of the sign-off with coverage and mutants, the four-state simulation, the slice flow through global placement, the early constraint checks of both levels and the floorplan check |
| `make bench` | every testbench run on the RTL, with the project's own macro models |
| `make four-state` | the four-state simulation in Icarus after reset |
| `make cases` | checks the reference model and regenerates `tests/cases/` |
| `make synth` | synthesis of both levels |
| `make slice-route` | the slice through clock tree, routing and the hold ECO |
| `make top-route` | slice views, then the top from floorplan to the routed database |
| `make slice-gds top-gds` | stream both levels |
| `make signoff` | the sign-off command at both levels, the hand-off views and the project's own checks |
| `make handoff` | GDS, LEF, Liberty for each corner, netlists, SPEF and SDC in `build/handoff/` |
| `make checks` | manufacturability, clock tree, cell mix, flat timing, IR share, scan shift and four-state |
| `make cellcount` | synthesis at two, three and four subtables, and the count table |

Tools the project needs, all on the machine image: `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout
with its Python module, Python 3, and the OpenROAD flow scripts' ASAP7 platform files and stream
script in `$FLOW_HOME`, read where they lie.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pcl_pkg.sv` holds the formats and sizes |
| `tb/` | top-level testbench, the four-state bench, the project's models of the five kit macros and of the clock gate cell |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `doc/` | specification, interface guide, design review |
| `runs/` | the run table and a record of each run that decided something |
