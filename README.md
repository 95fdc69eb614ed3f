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

![Routed top level (binner_route_13 with its ECO)](runs/binner_route.png)

## State of this commit

The figures below come from runs lane_route_6 and binner_route_13 and their
sign-off, built by the flow of commit `b4121fd` from an RTL that is
unchanged since `1a38665`. The commits after `b4121fd` change only README,
doc/, runs/ and `signoff/pending`. `make signoff-lane signoff-binner` gave
SIGNOFF PASS at both levels with the figures recorded (signoff_lane_20,
signoff_binner_22), and every own check passes but skew (own_checks_16).
The release bars were not applied to this build, and no build from a clean
checkout was made for it: the last release is 1.3 (tag `v1.3`), whose
figures are in runs/release_5.rst.

Antennas are closed across the lane's edge in both directions
(runs/binner_route_13.rst). At the top every lane input is driven by a
`buf_8`, or a tie cell, fixed next to its pin, so that the long wires end
on a gate that the top's antenna repair sees. Inside the lane every output
port's driver is fixed against its pin, which joins the pin to diffusion on
met1 or met2. The GDS antenna check, which counts the wires and gates inside
the lanes and the SRAMs, finds no gate over a limit at either level. The top
no longer needs the antenna ECO stage (`flow/scripts/eco_antenna.tcl`),
which stays in the tree and runs in the `binner-eco` target of `2abc5b8`.

Against release 1.3, the APB registers act on the core's answer (a refused
start, or `done` and `fail` at the end of a self-test) three `pclk` edges
after the acknowledge or end toggle arrives, so that a core reset that
cleared the answer first reaches the `pclk` domain before it is used.
Writes to `ERROR` and `BIST_START` now take up to 7
`pclk` and 4 `clk` cycles, and `busy` reads 0 from the seventh `pclk` edge
after `hub_ready` rises. The bench run `test=resets` and the reset crossing
test (runs/reset_crossing_2.rst) sweep `rst_n` over the end of a self-test
and over a refused start, and both fail on the RTL of release 1.3. The top
was rebuilt. Its ECO stage puts a hold delay cell with a `buf_8` beside a
driver that is over 500 um from the register (runs/binner_route_8.rst). Its
tree stage hangs the four lanes on a clock branch of their own, an H in the
south strip that gives each lane clock pin the same cells and wire lengths,
and gives the lockup latch on `clk` clock stages so that it opens at the
mean register arrival (runs/binner_route_11.rst).

The repository contains the RTL, testbenches and reference model, the
constraints of both levels in all three modes, the flow with its hook and
ECO scripts, the routed top with four lane instances and eight SRAMs, and
the hand-off targets (`make handoff`: GDS, netlists, SPEF per corner, lane
LEF and Liberty, port budgets, stand-alone SDC per mode, scan and self-test
description). It does not meet the skew budgets at ss (below, under open
items).

## Targets and results

Figures come from the runs named, all recorded under `runs/` (`runs/runs.csv`,
`runs/signoff.csv` and one record for each run that decided something).
Timing is at ss_100C_1v60 (setup) and ss and ff_n40C_1v95 (hold) with 5% OCV
and the specification's uncertainty. Every SRAM figure rests on the macros'
typical Liberty view with a 10% derate and is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, DRC and LVS clean (lane 28 checks, top 30); the release bars were last applied to binner_route_11 (signoff_lane_18, signoff_binner_21) | signoff_lane_20, signoff_binner_22 |
| core clock, setup at ss | 12.0 ns, slack at least 0 | lane +0.186 ns; top +0.231 ns in every mode | signoff_lane_20, signoff_binner_22 |
| hold and removal at ss and ff | slack at least 0 | lane +0.056 ns; top +0.080 ns (+0.089 on binner_route_11) | signoff_lane_20, signoff_binner_22 |
| flat timing, both levels, 3 modes, ss and ff | no violation | met in every mode and corner: setup +0.231 ns at ss, hold +0.073 ns at ff (a lane register) | `scripts/flat_timing.tcl` in own_checks_16 |
| throughput | at least 3,600 tiles per 1,000 cycles | 3,965 | bench run `test=workload` |
| lane size | 16,000 cells (ceiling 32,000) | 21,405 after synthesis, six edge evaluators | signoff_lane_20 |
| top size | 15,000 cells (ceiling 30,000) | 26,516 of its own after synthesis | signoff_binner_22 |
| outline (locked goals) | lane at most 373,600 um2, top at most 6,480,000 um2 | lane 715.3 x 522.24 um (373,558 um2, 53.4% routed); top 3,600 x 1,800 um | signoff_lane_20, signoff_binner_22, own_checks_16 |
| routing | no overflow, no DRC marker | both levels DRC and LVS clean; 0 router violations and 0 antenna violations by the flow's check, which sees a gate area on every lane input; 4,060 diodes at the top | signoff_lane_20, signoff_binner_22 |
| antennas on the GDS, with the lanes' and SRAMs' shapes | the technology LEF's side-area ratios | none over at either level: lane highest 2,710 against 2,774 (met3), top 2,955.5 against 2,956.4 (met3); every output pin of the lane and the SRAMs joined to diffusion at or below its own layer | `scripts/gds_antenna.drc` and `scripts/pin_join.py` in own_checks_16 (gds_antenna_3, gds_antenna_4) |
| slew, capacitance, clock pin slew | Liberty and SDC limits | none over; top clock pin slew 120 ps (limit 150) | signoff_binner_22 |
| scan | at most 32 chains, shortest at least 90% of longest | 24 chains of 753 to 755 registers; shift passes through every chain on the final netlists | `scripts/check_scan.tcl`, `tests/scan_shift/run.sh` in own_checks_16 |
| skew | 150 ps in a lane, 300 ps flat | lane 247 ps at ss (miss), 105 at ff; top and flat 548.5 ps at ss (miss; 537 on binner_route_11), 204 at ff; tt not measured on this build | `scripts/clock_skew.tcl` in own_checks_16 |
| port register skew | within 0.5 ns of the mean | 0.378 ns at most (0.324 on binner_route_11) | signoff_binner_22 |
| IR drop in BIST (6 mW per SRAM) | 2% top, 1% lane | top 0.086% (VSS), lane 0.025%, 0.110% both | `scripts/ir_drop.tcl` in own_checks_16 |
| bench and coverage | every run passes, 90% of lines and branches | every run passes at both levels: the lane's own testbench (eight runs) and the top's testbench (twelve runs, among them two fault-injection runs and a cycle-timing run); 100% of lines and branches at each level by its own bench alone | signoff_lane_20, signoff_binner_22 |
| self-test | March C- finds every fault that it can | 18 of 18 faults on port 0 and 15 of 15 on port 1 found, each on its own macro; a read-port address that holds the last word read is a known blind spot of March C- and is run as such | bench runs `test=selftest_fault` |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 17 of 20; lane 28 of 30 and 18 of 20 by its own testbench alone, which is what a release counts | signoff_binner_22, signoff_lane_20 |
| four-state reset | no control output unknown | pass | `tests/reset_xcheck/run.sh` in own_checks_16 |
| resets across the clock domains | (own target) no register samples the other domain's reset unsynchronized, and a core reset that meets the core's answer gives a documented outcome | 735 cases pass: both resets at every phase of a bank0 self-test and of APB writes to `ERROR` and `BIST_START`, `rst_n` at every edge over the end of the test and over a refused start, with the sampling registers split and the end and acknowledge synchronizers resolving late at random | `tests/reset_crossing/run.sh` in own_checks_16, reset_crossing_2 |
| lane views against flat timing | (own target) 25 ps through every lane port group | 0 of 80 rows over at ss (setup and hold), ff and tt (hold); largest -0.004 ns | `scripts/view_match.tcl` in own_checks_16 |
| power in the workload | (no limit) | lane 16.6 mW with the activity of its own testbench; top 188.8 mW in the workload with four lanes and 4 mW per SRAM (estimate) | signoff_lane_20, signoff_binner_22 |

## What is closed and what is open

Closed: both levels pass the sign-off command (signoff_lane_20,
signoff_binner_22) with setup, hold, slew, capacitance, clock pin slew, port
register skew, antennas by the flow's check, DRC and LVS clean, and flat
timing across both levels meets in all three modes at ss and ff
(own_checks_16). Antennas are closed across the lane's edge: the GDS check
with the lanes' and SRAMs' shapes finds no gate over a limit at either level
(gds_antenna_3, gds_antenna_4), and every output pin of the lane and of the
SRAMs is joined to diffusion at or below its own layer
(runs/binner_route_13.rst). Sign-off's antenna check reads a lane or an SRAM
only as its LEF states, so these two own checks stand in for the wires
inside them. Each clock domain takes the other domain's reset
through a synchronizer of its own, the APB registers act on the core's
answer only once a core reset that came before it is visible, and the reset
crossing test and the bench run `test=resets` pass
(runs/reset_crossing_2.rst). The lane's timing views match flat timing
through every port group of the four lane copies within 25 ps, and the top
delivers every lane port within the budgets that the lane was built against
(port_budgets_6). The flat skew at ff meets its 300 ps.
Earlier: the lane's own testbench as its sign-off bench
(runs/lane_bench_2.rst), the pool0 read path and the scripted ECO stage
(runs/binner_route_3.rst), the structure and crossing lists, macros and LVS
on the routed lane's views, the lane-into-top hold misses, the self-test's
port 1 read and the hand-off documents and generators.

Open, each with its figure and cause in `signoff/pending` or its run record:

- Figures lower than on binner_route_11, each still within its own limit:
  hold at sign-off +0.080 ns against +0.089 ns, and port register skew
  0.378 ns against 0.324 ns (signoff_binner_22). The top's worst GDS
  antenna ratio, on met3, stands 0.03% under its limit (2,955.5 against
  2,956.4, a gate with diodes).
- Skew: 247 ps inside the lane at ss (270 ps on lane_route_5; three
  attempts, the best trial, 176 ps, cost 107 ps of setup and was not
  adopted, runs/lane_clock_trial_3.rst), and 548.5 ps over the top's sinks
  and flat at ss against 300 ps, 11.5 ps more than on binner_route_11 (633
  ps on binner_route_7 and 736 and 791 ps on binner_route_8). The registers'
  own tree is the tree builder's without the planned trunk up the lane
  channel (runs/binner_clock_trials.rst), and it sets what remains: the
  earliest sink is `u_merge/g_lane[3].u_fifo/storage[0][10]`, 0.17 ns
  before the mean, and the latest `u_intake/store_write_data[58]`, 0.38 ns
  after it. Flat timing meets in spite of it. The skew at tt was not
  measured on this build.
- The VSS rail of the first row above the lanes has no via stacks over the
  lanes: the lanes' PDN halo stops the met4 straps 0.1 um into the rail, so
  four 760 um spans are fed only at the lane channels. The top's worst VSS
  drop in self-test is still on that rail (over `u_lane2`), at 1.54 mV
  (0.086%) against a 2% budget (own_checks_16), against 6.57 mV on
  binner_route_11. Why it fell was not traced. A lane PDN halo of 7.5 um in
  y brought the drop to 0.38 mV in a trial on binner_route_5, but the top
  rebuilt on it missed hold in `shift` by up to 0.054 ns and was not
  adopted (runs/binner_halo_trial_1.rst, runs/ir_spot_1.rst).
- The ECO's clone rule picks the hold endpoints before it clones. It now
  leaves the branches to the lanes' and SRAMs' clock pins alone, but on the
  rebuilt top of the halo trial it had cloned two macro-tree buffers, and
  the hold misses that followed were not traced to them or ruled out.
- The sign-off command's crossing check sees a synchronizer behind a reset
  synchronizer as a path inside one clock, so it does not judge how a
  domain takes the other domain's reset. The top's reset entries name the
  synchronizers in their reasons, and the reset crossing test stands in.
- The flow's scripts under `scripts/` read `build/` whatever `BUILD=` names,
  so a build in another folder needs the `build` link pointed at it
  (binner_route_10 stopped on it), and any make target run without
  `LANE_VIEW_STAGE=final` writes the lane's views from its clock tree stage
  (signoff_binner_19 failed on it).
- No release run from a clean checkout with an empty build folder was made
  for this state, the release bars were not applied to it, and
  `make handoff-collect` was not run on it.
- Surviving mutants, above the bars but without a test that kills them:
  lane 1, 30, 103 and 109 (runs/lane_bench_2.rst), top 12, 22, 32, 93, 95
  and 105, as the sign-off report lists them.

Pictures and excerpts in `runs/`: the routed top (above, binner_route_13)
and lane (lane_route_6), the placement coloured by unit and the clock tree
of each level (`*_place.png` and `lane_clock.png` from earlier runs of the
same floorplan, `binner_clock.png` from the final database of
binner_route_11), the ten worst setup and hold paths of each level and flat
in every mode and corner (`worst_paths_*.txt`) and the skew tables
(`skew_tables.txt`), generated by `scripts/run_excerpts.sh` from
signoff_lane_20, signoff_binner_22 and own_checks_16.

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
four-state reset check and the reset crossing test with their bad inputs,
the lane through global placement with the floorplan and scan checks, the
scan shift through every lane chain, `signoff run --early` on the placed lane and on the
synthesized top, the bad inputs of the shift test and the skew script, and
the GDS antenna check on five small layouts of known verdict and the
output pin check on two small blocks (36 minutes on 15 cores for commit
`b4121fd`, beside a layout run).

`make signoff` builds both levels to GDS from a clean checkout (the top on
the routed lane's views), runs `signoff run` on each level and then
`scripts/own_checks.sh`, the project's own checks: floorplan and scan targets,
scan shift through every chain, the four-state reset check, the reset
crossing test (both resets at every phase of a self-test and of the crossing
writes, with each register that samples the other domain's reset split at
random between the old and the new level, and the end and acknowledge
synchronizers resolving one edge late at random), clock skew per
level and flat, flat timing across both levels in all three modes, the lane's
timing views against flat timing, antenna ratios on each level's GDS with
the lanes' and SRAMs' shapes, the join of every output pin of the lane and
the SRAMs to its driver, IR drop with every SRAM marching, and the
lane's utilization (`scripts/own_checks.sh NAME...` runs only the checks
named). From an empty build folder it took 118 minutes in
release_4: 81 of build, 26 of sign-off at both levels and 11 of own checks.
It exits with status 1 while the skew checks fail. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars
at both levels.
`make handoff` collects the GDS, netlists, SPEF, lane LEF and Liberty and the
constraints under `build/handoff`.

Flow stages run per level, each from the saved database of the stage before,
and rerun only when the content of their inputs changes: `make lane-synth`,
`lane-floorplan`, `lane-place`, `lane-cts`, `lane-route`, `lane-final`,
`lane-views`, then the same for `binner`. `build/` holds every result and is
never committed.

## Trials outside the flow

`runs/trials/` keeps scripts and patches of trials and of earlier ECO forms
that neither the flow nor CI runs. A patch applies to the commit below, and a
script runs on the databases that the flow builds at that commit. Each run
record says how it was run. The antenna ECO stage,
`flow/scripts/eco_antenna.tcl`, stays beside the flow's scripts but outside
the build: the `binner-eco` target of `2abc5b8` runs it (binner_route_12).

| file | commit | record |
|---|---|---|
| `cts_stage_clone.patch` | `b63ef3f` | binner_route_6 |
| `lane_halo.patch` | `ac1e552` | binner_halo_trial_1 |
| `leaf_fix.tcl` | `fa449c2` | binner_leaf_trial_1 |
| `flat_spef_order.tcl`, `lane_view_probe.tcl`, `lane_views_c.tcl`, `view_path_compare.tcl`, `lane_pin_slews.tcl` | `dbbbcc4` | view_match_2 |
| `lane_clock_buffers.tcl`, `lane_clock_pins.tcl`, `lane_views_rcx.tcl`, `view_match_table.sh` | `865d0f3` | lane_clock_pin_trial_1 |
| `lane_cts_leaf_sizing.tcl` | `fe8c622` | lane_clock_trial_3 |
| `dev_views_c_lane_clock_pins.patch` | `1b5e768` | binner_dev_1 |
| `eco_hold_at_sink.patch`, `eco_hold_without_drive.patch` (the first and second ECO forms) | `79b4bc7` | binner_route_8 |
| `eco_block_branches.patch` (its rule is in the ECO stage since binner_route_11) | `79b4bc7` | binner_clone_trial_1 |

## Layout

| folder | content |
|---|---|
| `rtl/` | RTL: `binner_pkg.sv`, `lane/`, `top/`, and the wrappers in `lib/` |
| `tb/` | reference model and top-level bench |
| `tests/` | the lane's testbench, the project's own checks with their bad inputs, and the CI targets |
| `sdc/` | constraints per level and mode (`func`, `shift`, `bist`) |
| `flow/` | flow settings, hook scripts and the sign-off and hand-off targets |
| `scripts/` | floorplan, scan, skew, flat timing, GDS antenna, output pin join, IR drop and utilization checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | run tables, run records and layout pictures |
