# Sortie-PCL

Sortie-PCL is the flow classifier of a 400G virtual-switch SmartNIC. It takes one 128-bit flow key
(VNI and IPv4 5-tuple) per clock at 1.06 GHz and returns the best-priority matching rule with its
64-bit action, eleven cycles later. Four identical slices each search a shallow cutting tree and
three CRC-indexed tuple subtables in parallel; a spine between them broadcasts keys, merges the four
answers, reads the action table and takes table updates over AHB-Lite. The block is built for ASAP7
at the SS corner (0.63 V, 100 C) with 45 SRAM macros.

![Placed top level: four slices in the quadrants, the action macros in the spine](runs/sortie_pcl_place.png)

The design is not signed off. Both levels are placed; clock trees, routing, GDS and the sign-off
runs of the layout come next.

## Targets and results

Figures at placement use estimated wires and ideal clocks; nothing is routed yet. A figure names
the run that gave it, and each run record in `runs/` gives the commit.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS, 0.63 V, 100 C | 943 ps | slice placed WNS +1.7 ps, top placed WNS +71.7 ps, TNS 0 at both | `runs/slice-floorplan.rst` (run 7), `runs/sortie_pcl_place_make.rst` |
| Lookup rate | at least 1,060 M/s | 1,060.4 M/s | `signoff --only bench`, `+test=workload` |
| Key to result | at most 14 cycles | 11 cycles | same |
| Cells as placed | about 94,000 | 58,135 at synthesis (8,936 a slice, 22,391 at the top) | `runs/cell_count.rst` |
| SRAM macros | 45 | 45 | same |
| Slice starting utilization | 50% | 50.0% at the start, 50.6% placed | `make check-slice`, `runs/slice-floorplan.rst` |
| SLVT share | at most 25% of cells | slice 3 of 9,800 cells (0.03%); the top is not counted yet | `runs/slice-floorplan.rst` |
| Clock insertion | 595 ps block, 350 ps slice | not built yet | |
| Clock skew | 80 ps slice, 100 ps block | not built yet | |
| Static IR drop | 1% slice, 2% top | not analysed yet | |
| Manufacturability counts | all zero | not routed yet | |
| Line and branch coverage | at least 90% | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control | 100% and 75% | `signoff --only mutants` |

## Using the repository

| Command | What it does |
| --- | --- |
| `.ci/run` (runs `make ci`) | the CI test command: function checks of the sign-off, the slice flow through global placement, the early constraint checks of both levels and the floorplan check |
| `make bench` | every testbench run on the RTL, with the project's own macro models |
| `make cases` | checks the reference model and regenerates `tests/cases/` |
| `make synth` | synthesis of both levels |
| `make place` | the slice through detailed placement |
| `make top-place` | slice views, then the top through detailed placement |
| `make cellcount` | synthesis at two, three and four subtables, and the count table |

Tools the project needs, all on the machine image: `signoff` (the project's sign-off; only SIGNOFF
PASS is signed off), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Python 3, and the
OpenROAD flow scripts' ASAP7 platform files in `$FLOW_HOME/platforms/asap7`, read where they lie.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file; `pcl_pkg.sv` holds the formats and sizes |
| `tb/` | top-level testbench, the project's models of the five kit macros and of the clock gate cell |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and the CI steps |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's locked limits |
| `doc/` | specification, interface guide, design review |
| `runs/` | the run table and a record of each run that decided something |
