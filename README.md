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

![Routed top level (binner_route_11 with its ECO)](runs/binner_route.png)

## State of this commit

The flow on this commit is not the one that made the figures below. The
lane's abstract now gives every input pin an antenna gate area
(`ANTENNAGATEAREA 0.06`), so that the top's antenna check and repair see the
nets into the lanes, and the top's ECO gains an antenna stage ahead of the
hold ECO (`flow/scripts/eco_antenna.tcl`). A top built with it from an empty
build folder (binner_route_12) has not reached sign-off: the flow's repair
left 13 nets over the limit, ten of them into `u_lane0`. The antenna stage
in its first form stopped after four rounds with 5 lane pins over; in its
present form (`2abc5b8`, six rounds) it left no pin over the flow's check
after 14, 12, 5, 2, 5 and 3 pins in its rounds, with 77 cells added
(binner_eco_antenna_2). The hold ECO, the GDS check and sign-off have not
been run on that result (runs/binner_route_12.rst). The lane built with it
(lane_route_5) passed sign-off with the figures of lane_route_4
(signoff_lane_19). `scripts/gds_antenna.drc` now measures antenna ratios on
the GDS with the lanes' and SRAMs' wires and gates; it was not run on
binner_route_11, whose lane abstract had no antenna values, so the antenna
figures of that top count no wire into a lane.

The figures below come from run binner_route_11 and its sign-off: commit
`1a38665` for the RTL, benches and constraints, with the flow of `35191c5`
(the tree stage and the ECO stage changed in between). The commits after
`35191c5` change only README, doc/, runs/ and `signoff/pending`. The lane
is that of lane_route_4, unchanged. `make signoff-lane signoff-binner own-checks` gave
SIGNOFF PASS at both levels with the figures recorded (signoff_lane_17,
signoff_binner_20) and every own check passing but skew (own_checks_15).
`signoff run --release` on the same build then passed at both levels with
the record compared (signoff_lane_18, signoff_binner_21). No release run
from a clean checkout was made for this state: the last release is 1.3
(tag `v1.3`), whose figures are in runs/release_5.rst.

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
| sign-off | SIGNOFF PASS at every level | SIGNOFF PASS at both levels, DRC and LVS clean; under the release bars with the record compared: lane 29 checks, top 31 checks | signoff_lane_17, signoff_binner_20; release bars: signoff_lane_18, signoff_binner_21 |
| core clock, setup at ss | 12.0 ns, slack at least 0 | lane +0.160 ns; top +0.141 ns in every mode | signoff_lane_17, signoff_binner_20 |
| hold and removal at ss and ff | slack at least 0 | lane +0.048 ns; top +0.089 ns (a merge FIFO register at ff), +0.169 ns on the output `prdata[12]` in `shift` | signoff_lane_17, signoff_binner_20 |
| flat timing, both levels, 3 modes, ss and ff | no violation | met in every mode and corner: setup +0.141 ns at ss, hold +0.065 ns at ff (a lane register) | `scripts/flat_timing.tcl` in own_checks_15 |
| throughput | at least 3,600 tiles per 1,000 cycles | 3,965 | bench run `test=workload` |
| lane size | 16,000 cells (ceiling 32,000) | 21,405 after synthesis, six edge evaluators | signoff_lane_17 |
| top size | 15,000 cells (ceiling 30,000) | 26,516 of its own after synthesis | signoff_binner_20 |
| outline (locked goals) | lane at most 373,600 um2, top at most 6,480,000 um2 | lane 715.3 x 522.24 um (373,558 um2, 53.5% routed); top 3,600 x 1,800 um | signoff_lane_17, signoff_binner_20 |
| routing | no overflow, no DRC marker | both levels DRC and LVS clean; 0 router violations and 0 antenna violations after the top's ECO by the flow's check, which saw no gate at the lanes' inputs | signoff_lane_17, signoff_binner_20 |
| antennas on the GDS, with the lanes' and SRAMs' shapes | the technology LEF's side-area ratios | lane: none over (highest 390.7 against 400, met2); top with the lane's antenna values, after the flow's repair and before its ECO: 12 gates of 6 nets over on met3 (worst 5,365 against 2,956, a `u_lane0` input), not signed off; binner_route_11 not measured | `scripts/gds_antenna.drc`: gds_antenna_1 (lane_route_5), gds_antenna_2 (binner_route_12) |
| slew, capacitance, clock pin slew | Liberty and SDC limits | none over; top clock pin slew 122 ps (limit 150) | signoff_binner_20 |
| scan | at most 32 chains, shortest at least 90% of longest | 24 chains of 753 to 755 registers; shift passes through every chain on the final netlists | `scripts/check_scan.tcl`, `tests/scan_shift/run.sh` in own_checks_15 |
| skew | 150 ps in a lane, 300 ps flat | lane 270 ps at ss (miss), 143 at tt, 101 at ff; top 537 ps at ss (miss), 304 at tt (miss), 240 at ff; flat 537 ps at ss (miss) and 240 at ff | `scripts/clock_skew.tcl` in own_checks_15 (at tt by hand: lane on lane_route_4, top on binner_route_11) |
| port register skew | within 0.5 ns of the mean | 0.324 ns at most | signoff_binner_20 |
| IR drop in BIST (6 mW per SRAM) | 2% top, 1% lane | top 0.365% (VSS), lane 0.022%, 0.387% both | `scripts/ir_drop.tcl` in own_checks_15 |
| bench and coverage | every run passes, 90% of lines and branches | every run passes at both levels: the lane's own testbench (eight runs) and the top's testbench (twelve runs, among them two fault-injection runs and a cycle-timing run); 100% of lines and branches at each level by its own bench alone | signoff_lane_17, signoff_binner_20 |
| self-test | March C- finds every fault that it can | 18 of 18 faults on port 0 and 15 of 15 on port 1 found, each on its own macro; a read-port address that holds the last word read is a known blind spot of March C- and is run as such | bench runs `test=selftest_fault` |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 17 of 20; lane 28 of 30 and 18 of 20 by its own testbench alone, which is what a release counts | signoff_binner_20, signoff_lane_17 |
| four-state reset | no control output unknown | pass | `tests/reset_xcheck/run.sh` in own_checks_15 |
| resets across the clock domains | (own target) no register samples the other domain's reset unsynchronized, and a core reset that meets the core's answer gives a documented outcome | 735 cases pass: both resets at every phase of a bank0 self-test and of APB writes to `ERROR` and `BIST_START`, `rst_n` at every edge over the end of the test and over a refused start, with the sampling registers split and the end and acknowledge synchronizers resolving late at random | `tests/reset_crossing/run.sh` in own_checks_15, reset_crossing_2 |
| lane views against flat timing | (own target) 25 ps through every lane port group | 0 of 80 rows over at ss (setup and hold), ff and tt (hold); largest -0.008 ns | `scripts/view_match.tcl` in own_checks_15 |
| power in the workload | (no limit) | lane 16.7 mW with the activity of its own testbench; top 189.6 mW in the workload with four lanes and 4 mW per SRAM (estimate) | signoff_lane_17, signoff_binner_20 |

## What is closed and what is open

Closed: both levels pass the sign-off command, also under the release bars
(signoff_lane_17, signoff_binner_20; signoff_lane_18, signoff_binner_21), with setup, hold, slew, capacitance, clock pin slew,
port register skew, antennas by the flow's check, DRC and LVS clean, and flat timing across both
levels meets in all three modes at ss and ff (own_checks_15). Each clock
domain takes the other domain's reset through a synchronizer of its own, the
APB registers act on the core's answer only once a core reset that came
before it is visible, and the reset crossing test and the bench run
`test=resets` pass (runs/reset_crossing_2.rst). The lane's timing views
match flat timing through every port group of the four lane copies within
25 ps, and the top delivers every lane port within the budgets that the
lane was built against (runs/binner_route_11.rst, port_budgets_5). The four
lane clock pins lie within 37 ps of each other at ss, and the flat skew at
ff meets its 300 ps.
Earlier: the lane's own testbench as its sign-off bench
(runs/lane_bench_2.rst), the pool0 read path and the scripted ECO stage
(runs/binner_route_3.rst), the structure and crossing lists, macros and LVS
on the routed lane's views, the lane-into-top hold misses, the self-test's
port 1 read and the hand-off documents and generators.

Open, each with its figure and cause in `signoff/pending` or its run record:

- Antennas across the lanes' edge. With the lane's input pins given a gate
  area of 0.06 um2, the flow's repair on binner_route_12 added 1,391
  jumpers and 10,464 diodes and left 13 nets over the limit, 12 of them
  into lane inputs. Ten of them end at the west end of the top edge of
  `u_lane0` (x 321 to 385 um), where the lane's command pins sit, and run
  there along the edge on met3 or met5 from buffers 316 to 869 um east.
  The antenna ECO stage puts a `buf_8` and a diode beside each such pin;
  each round's reroute moved others over, and the stage reached no pin
  over the flow's check only in its sixth round (binner_eco_antenna_2).
  The hold ECO, the GDS check and sign-off have not run on that top. A
  buffer beside every lane input pin before placement, so that the long
  wire ends on a real gate, was not tried. The GDS check on that top
  before its ECO (gds_antenna_2) found 6 nets over (one `u_lane0` input, one top buffer, and the four SRAM collar gates on each lane's
  `state_write_data[2]`, a lane output whose wire inside the lane the lane's
  driver joins only above met3; the lane's abstract has no antenna values on
  its outputs either). binner_route_11, the top that the figures come from,
  was built before the lane's abstract had antenna values (runs/binner_route_12.rst).
- Skew: 270 ps inside the lane at ss (three attempts; the best trial,
  176 ps, cost 107 ps of setup and was not adopted,
  runs/lane_clock_trial_3.rst), and 537 ps over the top's sinks and flat
  at ss and 304 ps at tt, against 300 ps (633 ps on binner_route_7 and
  736 and 791 ps on binner_route_8). The lanes and the lockup latch now sit
  inside the span of the top's registers (runs/binner_route_11.rst). The
  registers' own tree is the tree builder's without the planned trunk up
  the lane channel (runs/binner_clock_trials.rst), and it sets what
  remains: the earliest sink is the reset synchronizer on the far-load
  clone's leaf, 0.21 ns before the mean, and the latest
  `u_intake/store_write_data[57]`, 0.32 ns after it. Flat timing meets in
  spite of it.
- The VSS rail of the first row above the lanes has no via stacks over the
  lanes: the lanes' PDN halo stops the met4 straps 0.1 um into the rail, so
  four 760 um spans are fed only at the lane channels. It sets the top's
  worst VSS drop in self-test, 6.57 mV (0.365%) against a 2% budget
  (own_checks_15; 4.8 mV on binner_route_7, not traced further). On
  binner_route_5 it was 5.7 mV, and the budget would be reached at about
  0.7 mA in the middle of a span, against 0.39 mA there
  (runs/ir_spot_1.rst). A lane PDN halo of 7.5 um in y brought the drop to
  0.38 mV in a trial, but the top rebuilt on it missed hold in `shift` by
  up to 0.054 ns and was not adopted (runs/binner_halo_trial_1.rst).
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
  for this state, and `make handoff-collect` was not run on it.
- Surviving mutants, above the bars but without a test that kills them:
  lane 1, 30, 103 and 109 (runs/lane_bench_2.rst), top 12, 22, 32, 93, 95
  and 105, as the sign-off report lists them.

Pictures and excerpts in `runs/`: the routed top (above) and lane, the
placement coloured by unit and the clock tree of each level
(`*_place.png` and `lane_clock.png` from earlier runs of the same floorplan,
`binner_clock.png` from the final database of binner_route_11), the
ten worst setup and hold paths of each level and flat in every mode and
corner (`worst_paths_*.txt`) and the skew tables (`skew_tables.txt`),
generated by `scripts/run_excerpts.sh` from signoff_lane_17,
signoff_binner_20 and own_checks_15.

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
the GDS antenna check on five small layouts of known verdict
(39 minutes on 15 cores for commit `2abc5b8`, beside a layout run).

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
the lanes' and SRAMs' shapes, IR drop with every SRAM marching, and the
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
record says how it was run.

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
| `scripts/` | floorplan, scan, skew, flat timing, GDS antenna, IR drop and utilization checks |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification, plan, review table and integration notes |
| `runs/` | run tables, run records and layout pictures |
