# Sortie-PCL

Sortie-PCL is the flow classifier of a 400G virtual-switch SmartNIC. It takes one 128-bit flow key
(VNI and IPv4 5-tuple) per clock at 1.06 GHz and returns the best-priority matching rule with its
64-bit action, eleven cycles later. Four identical slices each search a shallow cutting tree and
three CRC-indexed tuple subtables in parallel; a spine between them broadcasts keys, merges the four
answers, reads the action table and takes table updates over AHB-Lite. The block is built for ASAP7
at the SS corner (0.63 V, 100 C) with 45 SRAM macros.

![Routed top level, M6 and M7: four slices in the quadrants, the spine between them](runs/sortie_pcl_routed.png)

The block is not signed off. The latest run, run 10 (`make signoff` of commit 848fe0a in a fresh
clone that carried run 9's build folder, whose inputs up to the top's global route it shares;
`runs/make-signoff.rst`), signed the slice off: SIGNOFF PASS, 29 checks (the locked limits and the
recorded figures among them). The top routed with no marker; its sign-off gave SIGNOFF FAIL, 29
passed: slack passes (setup +10.6 ps at SS, hold +14.3 ps at FF), as do electrical's slew and
capacitance items at every corner, record, drc, lvs, ir, power (250.8 mW), clocks and levels; the
only failures were the six slew pending rows that nothing failed under any more, removed since. Run 11,
a sign-off of run 10's top databases with the present pending rows, passed every check but levels
(electrical included), and levels failed there only because its folder held no sign-off run of the
slice; with run 10's slice sign-off beside it, `--only levels` passed. No single run has yet printed
SIGNOFF PASS for the top. The figures below come from clean run 5 unless a row names another run.

Still open, in `signoff/pending`: skew across the block (134.5 ps at SS in run 10's flat timing,
limit 100) and in the slice (92.3 ps, limit 80), clock wire off its layers at both levels, the
hand-off read-back of a clean run's views, a make signoff of the present commit from an empty build
folder, and release 1.0.

RTL freeze: the RTL is frozen at commit 11bd9a1. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded in `runs/rtl-freeze.rst`; two such changes, to simulation-only
assertions, followed the failing gate-level runs.

## Targets and results

A figure names the run that gave it; each run record in `runs/` says what was run and what was not.
SRAM timing rests on the kit's typical-only views with a 10% derate, so every figure that crosses an
SRAM is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 943 ps | slice, sign-off: setup +8.2 ps (SS), hold +4.4 ps (FF), pass; top, sign-off on the slice views: setup +10.6 ps (SS), hold +14.3 ps (FF), pass (run 10); flat across both levels: setup +8.9 ps (SS), hold +4.4 ps (FF), met (run 10) | `runs/make-signoff.rst` |
| Lookup rate | at least 1,060 M/s | 1,060.4 M/s | `signoff --only bench`, `+test=workload` |
| Key to result | at most 14 cycles | 11 cycles | same |
| Cells as placed | about 94,000 | 102,291 standard cells in the routed block (40,543 at the top, 15,437 in each slice), fillers and taps aside; 58,930 at synthesis (23,042 at the top, 8,972 in each slice) | `make cell-mix`, sign-off figures, run 5 |
| SRAM macros | 45 | 45 | `runs/cell_count.rst` |
| Slice starting utilization | 50% | 49.9% at the start, 53.6% routed (run 5) | `make cell-mix`, sign-off figures |
| SLVT share | at most 25% of cells | slice 2.1% routed (320 of 15,437); top 5.1%; block 3.3% (3,365 of 102,291), run 5 | `make cell-mix` |
| Clock insertion | 350 ps slice, 595 ps block | slice 304.8 ps (SS, clock-tree check with the sign-off's parasitics), pass; block 500.2 ps at SS in flat timing (332.1 at FF), pass (run 10) | `make clock-tree`, `make flat-timing`, runs 5 and 10 |
| Clock skew | 80 ps slice, 100 ps block | slice 92.3 ps (SS) and 78.3 ps (FF), miss; block 134.5 ps at SS and 103.7 ps at FF in flat timing, miss (run 10) | `make clock-tree`, `make flat-timing`, runs 5 and 10 |
| Static IR drop | 1% slice, 2% top | slice 0.508% on VDD and 0.602% on VSS, fed at the top's via stacks; top 1.472% and 1.456% with the slices' power (249.0 mW in all); 1.980% and 2.058% summed (limit 3%) | sign-off, `make ir-share`, run 4 |
| Manufacturability counts | all zero | slice: 151 clock shapes off M4 and M5 (96.3 um); top: 1,984 clock shapes off M6 and M7 (1,872.6 um, run 10); reserved M7 tracks and padding clean at both | `make manufacturability`, runs 5 and 10 |
| Line and branch coverage | at least 90% | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% and 90%; top 96.7% and 75% (run 4) | `signoff` (mutants) |

Open items, with their figures, are listed in `signoff/pending`.

## Using the repository

| Command | What it does |
| --- | --- |
| `.ci/run` (runs `make ci`) | the CI test command: function checks of the sign-off with coverage and mutants, the four-state simulation, the slice flow through global placement, the early constraint checks of both levels and the floorplan check |
| `make bench` | every testbench run on the RTL, with the project's own macro models |
| `make four-state` | the four-state simulation in Icarus after reset |
| `make cases` | checks the reference model and regenerates `tests/cases/` |
| `make synth` | synthesis of both levels |
| `make slice-route` | the slice through clock tree, routing, the hold ECO and the flavour-only setup repair |
| `make top-route` | slice views, then the top from floorplan to the routed database, and the flavour-only setup repair |
| `make slice-gds top-gds` | stream both levels |
| `make signoff` | both levels from the RTL to the sign-off command, the hand-off views and the project's own checks, with the slice's routing beside the top's placement and the slice's sign-off beside the top's routing (`scripts/make_signoff.sh`); thread counts `SLICE_THREADS`, `TOP_PLACE_THREADS`, `TOP_THREADS` and sign-off jobs are pinned, phase times go to `build/make_signoff.times` and each stage's time and peak memory to `build/stage_times.txt` |
| `make handoff` | GDS, LEF abstract (reserved M7 tracks open), Liberty for each corner with an early view for hold (read it with `read_liberty -min`), netlists, SPEF and SDC in `build/handoff/`; `make handoff-check` and `make handoff-check-faults` read them back (`runs/handoff.rst`) |
| `make checks` | `make checks-db` (manufacturability, clock tree, cell mix, scan shift and four-state on the databases) and `make checks-signoff` (flat timing with its comparison to the slice views, and IR share, on both sign-off runs) |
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
