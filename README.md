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

![Routed top level (binner_route_4 with its ECO, rebuilt unchanged in release_1)](runs/binner_route.png)

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from the release
run on commit `1b5e768`, whose RTL, benches, constraints and flow are those of
v1.0; the commits after it change only README, doc/ and runs/. The build was
made by `make signoff` on a clean checkout of `865d0f3` with an empty build
folder (run release_1, 80 minutes). Its sign-off step stopped at once,
because the sign-off command takes no `--record` in a release, and
`1b5e768` corrects that in `flow/signoff.mk` alone. `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of `1b5e768` then found every
flow stage up to date in that folder by the content of its inputs, and ran
`signoff run --release` on the lane and on the top and the project's own
checks (run release_2: signoff_lane_7, signoff_binner_7, own_checks_7).
Both levels pass under the release bars. The routed databases are
bit-identical to those of lane_route_4 and binner_route_4 with its ECO.

1.0 contains the RTL, testbenches and reference model, the constraints of
both levels in all three modes, the flow with its hook and ECO scripts, the
routed top with four lane instances and eight SRAMs, and the hand-off
targets (`make handoff`: GDS, netlists, SPEF per corner, lane LEF and Liberty,
port budgets, stand-alone SDC per mode, scan and self-test description). It
does not meet the skew budgets, its lane timing views do not match flat
timing within 25 ps, and the lane's port budgets have not settled (all
below, under open items).

## Targets and results

Figures come from the runs named, all recorded under `runs/` (`runs/runs.csv`,
`runs/signoff.csv` and one record for each run that decided something).
Timing is at ss_100C_1v60 (setup) and ss and ff_n40C_1v95 (hold) with 5% OCV
and the specification's uncertainty. Every SRAM figure rests on the macros'
typical Liberty view with a 10% derate and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels under the release bars: lane 29 checks, top 31 checks, DRC and LVS clean | signoff_lane_7, signoff_binner_7 |
| core clock, setup at ss | 12.0 ns, slack at least 0 | lane +0.160 ns; top +0.244 ns in every mode | signoff_lane_7, signoff_binner_7 |
| hold and removal at ss and ff | slack at least 0 | lane +0.048 ns; top +0.070 ns | signoff_lane_7, signoff_binner_7 |
| flat timing, both levels, 3 modes, ss and ff | no violation | met in every mode and corner: setup +0.244 ns at ss, hold +0.052 ns at ff | `scripts/flat_timing.tcl` in own_checks_7 |
| throughput | at least 3,600 tiles per 1,000 cycles | 3,965 | bench run `test=workload` |
| lane size | 16,000 cells (ceiling 32,000) | 21,405 after synthesis, six edge evaluators | signoff_lane_7 |
| top size | 15,000 cells (ceiling 30,000) | 26,426 of its own after synthesis | signoff_binner_7 |
| outline (locked goals) | lane at most 373,600 um2, top at most 6,480,000 um2 | lane 715.3 x 522.24 um (373,558 um2, 53.5% routed); top 3,600 x 1,800 um | signoff_lane_7, signoff_binner_7 |
| routing | no overflow, no DRC marker | both levels DRC and LVS clean; 0 router violations after the top's ECO | signoff_lane_7, signoff_binner_7 |
| slew, capacitance, clock pin slew | Liberty and SDC limits | none over; top clock pin slew 120 ps at tt (limit 150) | signoff_binner_7 |
| scan | at most 32 chains, shortest at least 90% of longest | 24 chains of 751 to 754 registers; shift passes through every chain on the final netlists | `scripts/check_scan.tcl`, `tests/scan_shift/run.sh` in own_checks_7 |
| skew | 150 ps in a lane, 300 ps flat | lane 270 ps at ss (miss), 101 at ff; top 689 ps at ss (miss), 209 at ff; flat 1,040 ps at ss and 307 at ff (miss) | `scripts/clock_skew.tcl` in own_checks_7 |
| port register skew | within 0.5 ns of the mean | 0.271 ns at most | signoff_binner_7 |
| IR drop in BIST (6 mW per SRAM) | 2% top, 1% lane | top 0.52% (VSS), lane 0.022%, 0.54% both | `scripts/ir_drop.tcl` in own_checks_7 |
| bench and coverage | every run passes, 90% of lines and branches | every run passes at both levels: the lane's own testbench (eight runs) and the top's testbench (twelve runs, among them two fault-injection runs and a cycle-timing run); 100% of lines and branches at each level by its own bench alone | signoff_lane_7, signoff_binner_7 |
| self-test | March C- finds every fault that it can | 18 of 18 faults on port 0 and 15 of 15 on port 1 found, each on its own macro; a read-port address that holds the last word read is a known blind spot of March C- and is run as such | bench runs `test=selftest_fault` |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 17 of 20; lane 28 of 30 and 18 of 20 by its own testbench alone, which is what a release counts | signoff_binner_7, signoff_lane_7 |
| four-state reset | no control output unknown | pass | `tests/reset_xcheck/run.sh` in own_checks_7 |
| lane views against flat timing | (own target) 25 ps through every lane port group | 46 of 60 rows over, up to 0.35 ns at ss (miss); 3 of 60 in a trial not adopted | `scripts/view_match.tcl`, view_match_1, view_match_2 |
| power in the workload | (no limit) | lane 16.7 mW with the activity of its own testbench; top 189.0 mW in the workload with four lanes and 4 mW per SRAM (estimate) | signoff_lane_7, signoff_binner_7 |

## What is closed and what is open

Closed: both levels pass the sign-off command under the release bars
(runs/release_1.rst), with setup, hold, slew, capacitance, clock pin slew, antennas, DRC and LVS clean,
and flat timing across both levels meets in all three modes at ss and ff.
The lane's sign-off bench is now its own testbench
(`tests/lane_bench/lane_tb.sv`), which alone catches 28 of 30 lane mutants,
with the top's testbench as an extra bench (runs/lane_bench_2.rst). The lane
is built against port budgets derived from the final top
(runs/binner_route_4.rst). Earlier: the pool0 read path and the scripted ECO
stage (runs/binner_route_3.rst), the structure and crossing lists, macros and
LVS on the routed lane's views, the lane-into-top hold misses, the
self-test's port 1 read and the hand-off documents and generators.

Open, each with its figure and cause in `signoff/pending` or its run record:

- Skew: 270 ps inside the lane (three attempts; the best trial, 176 ps, cost
  107 ps of setup and was not adopted, runs/lane_clock_trial_3.rst), 689 ps
  over the top's sinks (three attempts, runs/binner_clock_trials.rst; the
  planned trunk is not built) and 1,040 ps flat at ss and 307 ps at ff. Flat
  timing meets in spite of it.
- The lane's timing views differ from flat timing through the lane ports by
  up to 0.35 ns (runs/view_match_1.rst). Three causes were found. The top
  drives the outer lanes' clock pins over 780 um wires (0.33 and 0.49 ns
  transition at ss, against 0.12 to 0.14 ns at the inner lanes);
  `write_timing_model` leaves the 5% OCV derates out of the views' setup
  and hold values; and the views carry the lane SDC's `buf_2` input driver
  where the top delivers up to 0.49 ns edges. A trial with the outer pins
  buffered and views whose input checks are tabled on the input transition
  with the derates left 3 of 60 rows over, all within 42 ps, and brought the
  flat skew at ff to 281 ps (runs/lane_clock_pin_trial_1.rst,
  runs/view_match_2.rst). Built into the flow and the top rebuilt on it
  (runs/binner_dev_1.rst), it left 3 of 60 rows over (within 40 ps), the flat
  skew at 795 and 257 ps and sign-off slack unchanged, but the top's own skew
  and its port skew grew; it is kept as a patch under runs/trials and is not
  in 1.0.
- Flat timing (`scripts/flat_timing.tcl`) joins each lane's SPEF to the top's
  at the lane output pins about 8 fF short, so it is a few picoseconds
  optimistic on paths out of a lane (runs/view_match_2.rst).
- The port budget loop has not settled: derived again from binner_route_4,
  the earliest lane inputs move up to 0.18 ns earlier. Flat hold meets with
  the lane as built.

Pictures and excerpts in `runs/`: the routed top (above) and lane, the
placement coloured by unit and the clock tree of each level
(`*_place.png`, `*_clock.png`, from earlier runs of the same floorplan), the
ten worst setup and hold paths of each level and flat in every mode and
corner (`worst_paths_*.txt`) and the skew tables (`skew_tables.txt`),
generated by `scripts/run_excerpts.sh` from signoff_lane_7,
signoff_binner_7 and own_checks_7.

## Tools

The project needs, as installed on the build machine: `signoff` (the
project's sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys
(with `read_slang`), OpenSTA, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), GNU make, and the sky130A kit with
sky130_fd_sc_hd and sky130_sram_macros under `$PDK_ROOT`.

## Use

The test command, run by CI:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on both levels (the lane's with its own testbench and the top's), the
four-state reset check and its bad input, the lane through global placement with the floorplan and scan checks, the scan shift
through every lane chain, `signoff run --early` on the placed lane and on the
synthesized top, and the bad inputs of the shift test and the skew script
(25 minutes on 15 cores for commit `1b0eaf8`, and 40 minutes for `865d0f3` with four sign-off cores beside a full build).

`make signoff` builds both levels to GDS from a clean checkout (the top on
the routed lane's views), runs `signoff run` on each level and then
`scripts/own_checks.sh`, the project's own checks: floorplan and scan targets,
scan shift through every chain, the four-state reset check, clock skew per
level and flat, flat timing across both levels in all three modes, IR drop
with every SRAM marching, and the lane's utilization. From an empty build
folder it takes about two hours: 80 minutes of build and 35 of sign-off and
own checks in release_1 and release_2. It exits with status 1 while the skew
checks fail. `make signoff SIGNOFF_FLAGS=--release` applies the release bars
at both levels.
`make handoff` collects the GDS, netlists, SPEF, lane LEF and Liberty and the
constraints under `build/handoff`. `scripts/view_match.tcl` compares the
lane's timing views with flat timing through every lane port group after a
sign-off run; it is run by hand and is not part of `make signoff`.

Flow stages run per level, each from the saved database of the stage before,
and rerun only when the content of their inputs changes: `make lane-synth`,
`lane-floorplan`, `lane-place`, `lane-cts`, `lane-route`, `lane-final`,
`lane-views`, then the same for `binner`. `build/` holds every result and is
never committed.

## Layout

| folder | content |
|---|---|
| `rtl/` | RTL: `binner_pkg.sv`, `lane/`, `top/`, and the wrappers in `lib/` |
| `tb/` | reference model and top-level bench |
| `tests/` | the lane's testbench, the project's own checks with their bad inputs, and the CI targets |
| `sdc/` | constraints per level and mode (`func`, `shift`, `bist`) |
| `flow/` | flow settings, hook scripts and the sign-off and hand-off targets |
| `scripts/` | floorplan, scan, skew, flat timing, IR drop and utilization checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | run tables, run records and layout pictures |
