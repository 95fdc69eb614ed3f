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

![Routed top level (run binner_route_3 with its ECO)](runs/binner_route.png)

## Targets and results

Figures come from the runs named, all recorded under `runs/` (`runs/runs.csv`,
`runs/signoff.csv` and one record for each run that decided something). The
lane was built from commit `ffe1c8f` (lane_route_3); the top was built from
commit `4acf65b` (binner_route_3) and its ECO from commit `496a5ca`; the
sign-off and own-check figures come from `make signoff` on a clean checkout
of commit `57c571f`, whose flow stages were all reused by their content keys
(signoff_lane_4, signoff_binner_4, own_checks_4); the steps of `make signoff` ran one by one there. Timing is at ss_100C_1v60
(setup) and ss and ff_n40C_1v95 (hold) with 5% OCV and the specification's
uncertainty. Every SRAM figure rests on the macros' typical Liberty view with
a 10% derate and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss | 12.0 ns, slack at least 0 | lane +0.278 ns; top +0.163 ns in every mode | signoff_lane_4, signoff_binner_4 |
| hold and removal at ss and ff | slack at least 0 | lane +0.044 ns; top +0.058 ns (shift at ff) | signoff_lane_4, signoff_binner_4 |
| flat timing, both levels, 3 modes, ss and ff | no violation | met in every mode and corner: setup +0.163 ns at ss, hold +0.066 ns at ff | `scripts/flat_timing.tcl` in own_checks_4 |
| throughput | at least 3,600 tiles per 1,000 cycles | 3,965 | bench run `test=workload` |
| lane size | 16,000 cells (ceiling 32,000) | 21,405 after synthesis, six edge evaluators | lane_synth_2 |
| top size | 15,000 cells (ceiling 30,000) | 26,426 of its own after synthesis | signoff_binner_4 |
| outline (locked goals) | lane at most 373,600 um2, top at most 6,480,000 um2 | lane 715.3 x 522.24 um (373,558 um2, 53.5% routed); top 3,600 x 1,800 um | signoff_lane_4, signoff_binner_4 |
| routing | no overflow, no DRC marker | both levels DRC and LVS clean; top: no global-route overflow, 0 router violations after the ECO | signoff_lane_4, signoff_binner_4 |
| slew, capacitance, clock pin slew | Liberty and SDC limits | top: none over; clock pin slew 146 ps at tt (limit 150) | signoff_binner_4 |
| scan | at most 32 chains, shortest at least 90% of longest | 24 chains of 751 to 754 registers; shift passes through every chain on the final netlists | `scripts/check_scan.tcl`, `tests/scan_shift/run.sh` in own_checks_4 |
| skew | 150 ps in a lane, 300 ps flat | lane 265 ps at ss (miss), 87 at ff; top 714 ps at ss (miss), 214 at ff; flat 931 ps at ss (miss), 285 at ff | `scripts/clock_skew.tcl` in own_checks_4 |
| port register skew | within 0.5 ns of the mean | 0.284 ns at most | signoff_binner_4 |
| IR drop in BIST (6 mW per SRAM) | 2% top, 1% lane | top 0.68% (VSS), lane 0.028%, 0.71% both | `scripts/ir_drop.tcl` in own_checks_4 |
| bench and coverage | every run passes, 90% of lines and branches | 12 runs pass, among them two fault-injection runs and a cycle-timing run; 100% of lines and branches at both levels | signoff_lane_4, signoff_binner_4 |
| self-test | March C- finds every fault that it can | 18 of 18 faults on port 0 and 15 of 15 on port 1 found, each on its own macro; a read-port address that holds the last word read is a known blind spot of March C- and is run as such | bench runs `test=selftest_fault` |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 17 of 20; lane 25 of 30 (open) and 17 of 20 | signoff_binner_4, signoff_lane_4 |
| four-state reset | no control output unknown | pass | `tests/reset_xcheck/run.sh` in own_checks_4 |
| power in the workload | (no limit) | lane 17.5 mW; top 192.3 mW with four lanes and 4 mW per SRAM (estimate) | signoff_lane_4, signoff_binner_4 |
| sign-off | SIGNOFF PASS at every level | lane OPEN (mutants only); top OPEN on `levels` alone, because the lane's run is open; every other check passes, DRC and LVS clean | signoff_lane_4, signoff_binner_4 |

## What is closed and what is open

Closed: the top's setup and hold in every mode and corner, its slew,
capacitance and clock pin slew, and flat timing across both levels in all
three modes at ss and ff. The pool0 read path, -0.649 ns before, met once its
capture registers were placed between pool0's port 1 and the pool port pins
and the routed top went through a scripted ECO stage (`make binner-eco`:
delay cells at the hold endpoints that flat timing and the top's own checks
name, slew repair, setup repair by sizing, antenna repair on the rerouted
nets); runs/binner_route_3.rst records the causes, the fixes and the figures
before and after. Earlier: the structure and crossing lists, macros and LVS
on the routed lane's views, the lane-into-top hold misses (the lane's views
carried its clock driver), the lane's port budgets, the self-test's port 1
read (runs/rtl_march_port1.rst) and the hand-off documents and generators.

Open, each with its figure and cause in `signoff/pending`:

- Lane mutants 25 of 30 (bar 26); the one survivor that an output can show is
  a stall where the interface gives only a bound. The top's `levels` check
  stays open while the lane's own run is open.
- Skew: 265 ps inside the lane (two attempts), 714 ps over the top's sinks
  (three attempts, runs/binner_clock_trials.rst; the planned trunk is not
  built) and 931 ps flat at ss (285 ps at ff). Flat timing meets in spite of it.
- The lane's port budgets were derived from binner_route_1. Derived again
  from binner_route_3 they tighten `cmd_ready` to 8.67 ns and the earliest
  input arrivals to as low as -0.56 ns (`state_read_data`); the lane has not
  been rebuilt against them. Flat timing on both final netlists meets with
  them as built (hold +0.066 ns at ff).
- Release 1.0 is not tagged: both levels must first pass sign-off.

Pictures and excerpts in `runs/`: the routed top (above) and lane, the
placement coloured by unit and the clock tree of each level
(`*_place.png`, `*_clock.png`), the ten worst setup and hold paths of each
level and flat in every mode and corner (`worst_paths_*.txt`) and the skew
tables (`skew_tables.txt`), generated by `scripts/run_excerpts.sh` from
signoff_lane_4, signoff_binner_4 and own_checks_4.

The design is not signed off.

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
checks on both levels, the four-state reset check and its bad input, the lane
through global placement with the floorplan and scan checks, the scan shift
through every lane chain, `signoff run --early` on the placed lane and on the
synthesized top, and the bad inputs of the shift test and the skew script
(47 minutes on 15 cores for commit `079b74e`, beside a top ECO and a sign-off run).

`make signoff` builds both levels to GDS from a clean checkout (the top on
the routed lane's views), runs `signoff run` on each level and then
`scripts/own_checks.sh`, the project's own checks: floorplan and scan targets,
scan shift through every chain, the four-state reset check, clock skew per
level and flat, flat timing across both levels in all three modes, IR drop
with every SRAM marching, and the lane's utilization. It takes hours.
`make handoff` collects the GDS, netlists, SPEF, lane LEF and Liberty and the
constraints under `build/handoff`.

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
| `tests/` | the project's own checks with their bad inputs, and the CI targets |
| `sdc/` | constraints per level and mode (`func`, `shift`, `bist`) |
| `flow/` | flow settings, hook scripts and the sign-off and hand-off targets |
| `scripts/` | floorplan, scan, skew, flat timing, IR drop and utilization checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | run tables, run records and layout pictures |
