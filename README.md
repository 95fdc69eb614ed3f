# Bentong-BIN

Bentong-BIN is the tile binner of an industrial vector HMI graphics controller.
It takes clip and fill primitives (convex polygons in edge-function form) from
the command hub on a 64-bit stream, keeps a four-level clip stack for each of
the 608 tiles of a 1024 x 600 panel, links partially covered tiles into clip
lists in two pool SRAMs, and sends a bin record for every tile that a fill
touches, four records per 128-bit beat. Four binning lanes, one hardened
partition `lane` placed four times in the top `binner`, classify four tiles per
cycle at 83.3 MHz. The design holds eight sky130 SRAMs with March C- self-test
over APB, and scan. It is implemented in sky130hd with OpenROAD-flow-scripts.

![Top level after global placement (run binner_place_3)](runs/binner_place.png)

## Targets and results

Figures come from commit `7c4c696` and the runs named, recorded under `runs/`
(`runs/runs.csv` and one record for each run that decided something).
Placement figures are at ss_100C_1v60 with 5% OCV, 0.36 ns uncertainty, scan
flops and clock gates, before the clock tree (ideal clocks). Every SRAM figure
rests on the macros' typical Liberty view with a 10% derate and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 12.0 ns | lane WNS +1.576 ns placed; top WNS +0.662 ns placed | lane_place_4, binner_place_3 |
| hold (ss, ff) | no violation | not judged yet (no clock tree at the top) | |
| throughput | at least 3,600 tiles per 1,000 cycles | 3,965 | bench run `test=workload` |
| lane size | 16,000 cells (ceiling 32,000) | 24,786 cells after synthesis | CI run of `7c4c696` |
| top size | 15,000 cells (ceiling 30,000) | 26,793 cells of its own after synthesis | CI run of `7c4c696` |
| lane utilization | 50% | 49.8% placed | lane_place_4 |
| outline | top 2:1, channels at most 40 um | 3,200 x 1,600 um, lanes 760.38 x 554.88 um, channels 39.56 um | binner_place_3 |
| routing | no overflow | trial global route of the top: 11,527 overflows, most over the macros | binner_place_3 |
| bench | every run passes | 9 runs, all pass | signoff `--only design,bench` |
| mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 18 of 20; lane 23 of 30 (open) and 18 of 20 | signoff `--only mutants` |
| four-state reset | no control output unknown | pass | `tests/reset_xcheck/run.sh` |
| IR drop, skew, scan, DRC, LVS, sign-off | see the specification | not run yet | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`), the review
table (`doc/design_review.rst`), the full RTL of both levels with all eight
SRAMs at their real size, the reference model and self-checking bench with
its nine runs, constraints for the three modes at both levels, and both
levels placed on the designed floorplan within the placed-timing bar.

Open:

- The lane is built with `EDGE_EVALUATORS = 8` only. The second pass for
  6 or 7 evaluators is not built, and the RTL refuses those values.
- The lane's mutants stay at 23 of 30. Each survivor was traced, and none can
  change an output of the top (reasons in `signoff/pending`).
- The top's own logic is 26,793 cells against the 15,000 of the estimate,
  mostly the four 32-entry record FIFOs in flip-flops. The lane is 24,786
  against 16,000.
- The top's trial global route overflows, mostly over the SRAM rows where only
  met5 is free. Clock trees, routing, scan stitching, the full sign-off run,
  flat timing and the project's skew, IR and scan scripts come next.

The design is not signed off.

## Tools

The project needs, as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), Verilator 5, Icarus Verilog 13, KLayout, GNU make, and
the sky130A kit with sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Use

The test command, run by CI:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on both
levels (about 30 minutes in all on 15 cores), the four-state reset check and its bad input, the lane through global
placement with the floorplan check and `signoff run --early`, and the top's
synthesis with `signoff run --early`.

Flow stages run per level, each from the saved database of the stage before:
`make lane-synth`, `lane-floorplan`, `lane-place`, `lane-cts`, `lane-views`,
then `binner-synth`, `binner-floorplan`, `binner-place`. `build/` holds every
result and is never committed.

## Layout

| folder | content |
|---|---|
| `rtl/` | RTL: `binner_pkg.sv`, `lane/`, `top/`, and the wrappers in `lib/` |
| `tb/` | reference model and top-level bench |
| `tests/` | the four-state reset check and CI targets |
| `sdc/` | constraints per level and mode (`func`, `shift`, `bist`) |
| `flow/` | flow settings and hook scripts |
| `scripts/` | the project's own floorplan and scan target check |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | run table, run records and layout pictures |
