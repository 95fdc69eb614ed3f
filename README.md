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

![Routed top level (run binner_route_2)](runs/binner_route.png)

## Targets and results

Figures come from the runs named: the lane was built from commit `ffe1c8f`,
the top from `4ade895`, the bench figures from `3ee02d4`; all are recorded under `runs/`
(`runs/runs.csv`, `runs/signoff.csv` and one record for each run that decided
something). Timing is at ss_100C_1v60 (setup) and ss and ff_n40C_1v95 (hold)
with 5% OCV and the specification's uncertainty. Every SRAM figure rests on
the macros' typical Liberty view with a 10% derate and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss | 12.0 ns, slack at least 0 | lane +0.278 ns; top -0.649 ns in func and bist (pool0's read into its capture register, 12 endpoints; miss) | signoff_lane_3, signoff_binner_2 |
| hold at ss and ff | slack at least 0 | lane +0.044 ns; top met in every mode and corner but removal in shift, -0.016 ns on `rst_n` (miss) | signoff_lane_3, signoff_binner_2 |
| throughput | at least 3,600 tiles per 1,000 cycles | 3,965 | bench run `test=workload` |
| lane size | 16,000 cells (ceiling 32,000) | 21,405 after synthesis, six edge evaluators | lane_synth_2 |
| top size | 15,000 cells (ceiling 30,000) | 26,426 of its own after synthesis | signoff_binner_2 |
| outline (locked goals) | lane at most 373,600 um2, top at most 6,480,000 um2 | lane 715.3 x 522.24 um (373,558 um2, 53.5% routed); top 3,600 x 1,800 um, channels 39.56 um | signoff_lane_3, binner_route_2 |
| routing | no overflow, no DRC marker | lane and top DRC clean; top: no global-route overflow, 0 router violations | signoff_lane_3, signoff_binner_2 |
| scan | at most 32 chains, shortest at least 90% of longest | 24 chains; top chains 751 to 752 registers; shift through every chain passed on the previous routed levels | `scripts/check_scan.tcl`, `tests/scan_shift/run.sh` on binner_route_1 |
| skew | 150 ps in a lane, 300 ps flat | lane 265 ps at ss (miss), 87 at ff; top 872 ps at ss on binner_route_1 (miss); flat 1,305 ps at ss on binner_route_1 (miss) | `scripts/clock_skew.tcl` on signoff_lane_3 and signoff_binner_1 |
| port register skew | within 0.5 ns of the mean | within on the top (0.558 ns before) | signoff_binner_2 |
| IR drop in BIST (6 mW per SRAM) | 2% top, 1% lane | top 0.92% (VSS), lane 0.025% on the previous routed levels | `scripts/ir_drop.tcl` on binner_route_1 |
| flat timing, both levels, 3 modes, ss and ff | no violation | hold at ff +0.038 ns (was -0.105); hold in shift -0.011 ns, setup -0.470 ns (miss); not judged, 1,195 nets without parasitics in the flow netlist | `scripts/flat_timing.tcl` on binner_route_2 |
| bench and coverage | every run passes, 90% of lines and branches | 12 runs pass, among them two fault-injection runs and a cycle-timing run; 100% of lines and branches at both levels with no exclusion on the march compare | signoff_lane_3, signoff_binner_2 |
| self-test | March C- finds every fault that it can | 18 of 18 faults on port 0 and 15 of 15 on port 1 found, each on its own macro; a read-port address that holds the last word read is a known blind spot of March C- and is run as such | bench runs `test=selftest_fault` |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 17 of 20; lane 25 of 30 (open) and 17 of 20, with the bench's cycle-timing run | bench runs of the cycle-timing checks (build h_mut runs), signoff_binner_2 |
| four-state reset | no control output unknown | pass | `tests/reset_xcheck/run.sh` |
| power in the workload | (no limit) | lane 17.5 mW; top 192.0 mW with four lanes and 4 mW per SRAM (estimate) | signoff_lane_3, signoff_binner_2 |
| sign-off | SIGNOFF PASS at every level | lane OPEN (mutants only); top FAIL on slack, OPEN on electrical and clocks, DRC clean; it also failed on the pending rows of the classes it closed (crossings, macros, LVS), which are now out of the list | signoff_lane_3, signoff_binner_2 |

## What is closed and what is open

Closed since the first routed top: the top's structure and crossing lists,
its macros and LVS (the top is now built on the routed lane's views), slew
repair down to one pin, the port register skew, the lane-into-top hold misses
of flat timing (the lane's views carried its clock driver), the lane's port
budgets from the routed top (doc/plan.rst, Timing budgets), a design fault
that the new fault-injection runs found (the self-test read port 1 only once,
so 9 of 12 read-path faults went unseen; the march now reads through port 1,
runs/rtl_march_port1.rst), and the hand-off documents and generators
(doc/test.rst, doc/integration.rst, standalone constraints, make
handoff-collect).

Open, each with its figure and cause in `signoff/pending`:

- Top setup -0.649 ns at ss on pool0's read data: placement put the capture
  registers near the pool port's pins at the east end instead of beside
  pool0's port 1 (runs/signoff_binner_2.rst).
- Removal -0.016 ns in shift on `rst_n`, one clock pin slew of 209 ps at tt,
  one SRAM address pin at 1.529 ns slew.
- Flat timing: hold -0.011 ns in shift and the pool0 setup miss; not yet run
  on the sign-off netlists, and the written hold ECO stage (`make
  binner-eco`) has not run.
- Skew: 265 ps inside the lane after the clock-gate drive (two attempts), 872
  ps over the top's sinks (three attempts, runs/binner_clock_trials.rst);
  the planned trunk is not built.
- Lane mutants 25 of 30 (bar 26); the one survivor that an output can show is a stall where the interface gives only a bound.
- The project's own checks were not run on the new top.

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
(38 minutes on 15 cores for commit `414f7a3`, beside a sign-off run).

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
