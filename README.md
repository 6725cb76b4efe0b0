# Sortie-PCL

Sortie-PCL is the flow classifier of a 400G virtual-switch SmartNIC. It takes one 128-bit flow key
(VNI and IPv4 5-tuple) per clock at 1.06 GHz and returns the best-priority matching rule with its
64-bit action, eleven cycles later. Four identical slices each search a shallow cutting tree and
three CRC-indexed tuple subtables in parallel; a spine between them broadcasts keys, merges the four
answers, reads the action table and takes table updates over AHB-Lite. The block is built for ASAP7
at the SS corner (0.63 V, 100 C) with 45 SRAM macros.

![Routed top level, M6 and M7: four slices in the quadrants, the spine between them](runs/sortie_pcl_routed.png)

The block is not signed off. Clean `make signoff` run 4 (commit 4c030f5, `runs/make-signoff.rst`)
brought the slice to SIGNOFF PASS on the present flow, every applicable check of it passing (28,
with the locked limits and the run's figures recorded in `runs/signoff.csv`), and stopped in the
top's global route stage on a fault of this OpenROAD's incremental router (GRT-0228), with setup
at -48.6 ps there on the slice response paths into the merge. Both causes are fixed in the flow
(a whole route in the stage's second round, and slice views that no longer count the output load
twice), but the top has not been routed or signed off on the present flow. The top's figures in
the table below are still the fifth pass's, whose slice views read the slice's input checks too
small.

Still open, in `signoff/pending`: the clean run through the top, flat timing (cause fixed in the
views, not yet measured on the present flow), clock skew (92.3 ps in run 4's slice, limit 80;
125.5 ps across the fifth pass's block, limit 100), clock wire off its layers at both levels
(151 shapes on run 4's slice), and the hand-off views of a routed top.

RTL freeze: the RTL is frozen at commit 11bd9a1. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded in `runs/rtl-freeze.rst`; two such changes, to simulation-only
assertions, followed the failing gate-level runs.

## Targets and results

A figure names the run that gave it; each run record in `runs/` says what was run and what was not.
SRAM timing rests on the kit's typical-only views with a 10% derate, so every figure that crosses an
SRAM is an estimate.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 943 ps | slice, sign-off: setup +8.2 ps (SS), hold +4.4 ps (FF), pass (run 4); top, sign-off on the fifth pass's slice views: setup +5.2 ps (SS), hold +6.8 ps (FF), pass; flat across both levels (fifth pass): setup -35.2 ps (SS), hold +7.0 ps (FF), miss; run 4's top at global route: -48.6 ps | `runs/make-signoff.rst` (run 4), `runs/sortie_pcl_signoff.rst` (fifth pass) |
| Lookup rate | at least 1,060 M/s | 1,060.4 M/s | `signoff --only bench`, `+test=workload` |
| Key to result | at most 14 cycles | 11 cycles | same |
| Cells as placed | about 94,000 | 98,474 standard cells in the routed block of the fifth pass (37,814 at the top, 15,165 in each slice), fillers and taps aside; 58,135 at synthesis | `make cell-mix`, `runs/cell_count.rst` |
| SRAM macros | 45 | 45 | `runs/cell_count.rst` |
| Slice starting utilization | 50% | 49.9% at the start, 53.6% routed (fifth pass); top 71.4% routed | `make cell-mix` |
| SLVT share | at most 25% of cells | slice 3.3% routed (499 of 15,165, fifth pass); block 3.2% (3,180 of 98,474) | `make cell-mix` |
| Clock insertion | 350 ps slice, 595 ps block | slice 304.8 ps (SS, run 4, clock-tree check with the sign-off's parasitics); block 557.1 ps at SS on the fifth pass's extraction (pass), 528.5 ps in its flat timing | `make clock-tree`, `make flat-timing`, `runs/sortie_pcl_route.rst` |
| Clock skew | 80 ps slice, 100 ps block | slice 92.3 ps (SS) and 78.3 ps (FF), run 4, miss; block 125.5 ps at SS (110.8 at FF) on the fifth pass's extraction, 111.1 ps in its flat timing (98.2 at FF), miss; slice pins within 2.1 ps (limit 10) | `make clock-tree`, `make flat-timing` |
| Static IR drop | 1% slice, 2% top | slice 0.602% (run 4's sign-off), fed at the top's via stacks; top 1.472% on VDD with the slices' power (fifth pass's whole run, 249.2 mW), 2.133% in all (`make ir-share`, fifth pass) | `runs/make-signoff.rst`, `runs/sortie_pcl_signoff.rst` |
| Manufacturability counts | all zero | slice: 151 clock shapes off M4 and M5 (96.3 um, run 4); top: 1,262 clock shapes off M6 and M7 (1,035.6 um, fifth pass); reserved M7 tracks and padding clean at both | `make manufacturability` |
| Line and branch coverage | at least 90% | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | slice 96.7% and 90%; top 96.7% and 75% (fifth pass) | `signoff` (mutants) |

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
| `make top-route` | slice views, then the top from floorplan to the routed database |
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
