run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells
lane_synth_1,2026-12-22,lane,synth,,,,,,165205,23246
lane_place_1,2026-12-22,lane,place,1.552,0.000,0.080,2.32% gpl tiles,,188125,28546 with taps
lane_place_2,2026-12-22,lane,place,1.792,0.000,0.051,,,205831,29815 with taps
lane_place_3,2026-12-22,lane,place,1.540,0.000,0.024,1.97% gpl tiles,,198679,24886
lane_cts_1,2026-12-22,lane,cts,1.225,0.000,0.050,,,220059 with taps,
lane_place_4,2026-12-22,lane,place,1.576,0.000,0.015,2.00% gpl tiles,,198473,24881
lane_cts_2,2026-12-22,lane,cts,1.447,0.000,0.057,,,219876 with taps,
binner_synth_1,2026-12-22,binner,synth (stopped at 1_synth),,,,,,,26961
binner_synth_2,2026-12-22,binner,synth,,,,,,,26781
binner_floorplan_1,2026-12-22,binner,floorplan,,,,,,,
binner_place_1,2026-12-22,binner,place,-14.890,-5209.830,-22.203,,,,46107 with taps
binner_place_2,2026-12-22,binner,place,0.269,0.000,-1.159,69.6% gpl tiles,,323555,28595
binner_place_3,2026-12-22,binner,place,0.662,0.000,-1.222,11527 (trial grt),,322108,28401
lane_place_4,2026-12-22,lane,place,1.576,0.000,-0.013,,,205364,30389 with taps
ci_7c4c696,2026-12-22,lane,place (clean CI rebuild; equals lane_place_4),1.576,0.000,-0.013,,,205364,30389 with taps
binner_grt_1,2026-12-23,binner,global route trial of binner_place_3 (10 iterations),,,,about 9400 gcells,,,
binner_grt_2,2026-12-23,binner,global route trial of binner_place_3 without repair buffers,,,,3872,,,
binner_feedthrough_1,2026-12-23,binner,global route trial with feedthrough buffers (not kept),-4.75,-1040,0.32,15930 (12284 without),,,
lane_synth_2,2026-12-23,lane,synth (six evaluators),,,,,,154866,21405
binner_synth_3,2026-12-23,binner,synth (march compare per port),,,,,,,27283
binner_place_4,2026-12-23,binner,place (3600 x 1800 die),0.310,0.000,,,,373004,
binner_grt_3,2026-12-23,binner,global route trial of binner_place_4,,,,0,,,
lane_place_5,2026-12-23,lane,place (scan stitched; 760.38 x 554.88 outline),,,,,,182347,
lane_route_1,2026-12-23,lane,final (760.38 x 554.88 outline),0.699,0.000,0.061,0,9 (m2.6 at pins),186740,
binner_cts_1,2026-12-23,binner,cts (3600 x 1800; lanes 760.38 x 554.88),0.162,0.000,0.056,,,,
binner_grt_4,2026-12-23,binner,global route (flow) of binner_cts_1,,,,0,,,
lane_route_1_signoff,2026-12-23,lane,signoff run (FAIL: structure drc electrical record),0.699,0.000,0.061,0,9,186740,23158
lane_place_6,2026-12-23,lane,place (715.3 x 522.24 outline; 49.7% with taps),,,,,,181519,26522 with taps
lane_cts_4,2026-12-23,lane,cts (skew 2.490 to 2.835 ns in the flow),1.565,0.000,0.051,,,,
lane_route_2,2026-12-23,lane,final; signoff run OPEN (mutants),0.757,0.000,0.073,0,0,186762,23158
binner_place_5,2026-12-23,binner,place (lanes 715.3 x 522.24; 8 top chains of 787-788),,,,,,379817,65131 with taps
binner_cts_2,2026-12-23,binner,cts (flow figures after repair),0.266,0.000,0.065,,,,
binner_route_1,2026-12-23,binner,final (GDS with four lanes; placed and routed on the lane's clock-tree-stage views),,,,0,0 router violations,,
signoff_binner_1,2026-12-23,binner,signoff run (FAIL: structure crossings electrical macros clocks lvs; DRC clean),0.125,,0.058,0,0,371560,
lane_route_3,2026-12-23,lane,final (top's port budgets; clock gates on own delay cells; views without the clock driver),0.278,0.000,0.044,0,0,189056,23150
signoff_lane_3,2026-12-23,lane,signoff run OPEN (mutants 24/30); skew 265 ps ss / 87 ps ff,0.278,,0.044,0,0,189056,
binner_route_2,2026-12-23,binner,final (on lane_route_3's final views; march through port 1; slew margin 50%),,,,0,0 router violations,,
signoff_binner_2,2026-12-23,binner,signoff run (FAIL: slack; OPEN: electrical 1 pin and clocks 1 pin; structure crossings macros lvs drc pass),-0.649,-2.056,removal -0.016 in shift,0,0,369210,26426 synthesized
binner_route_3,2026-12-23,binner,final (pool0 capture registers placed mid-strip; branch-net registers onto leaves),-0.280,-0.420,,0,0 router violations,,
binner_eco_3,2026-12-23,binner,ECO on binner_route_3 (18 delay cells; sizing; 129 nets rerouted),0.163,0.000,0.056,,0,370238,
signoff_binner_3,2026-12-23,binner,signoff run via make signoff (FAIL: antenna 4 nets after the ECO; levels open on the lane; all else pass),0.163,0.000,0.056,0,0,370238,26426 synthesized
binner_eco_4,2026-12-23,binner,ECO with antenna repair on global routes (failed: 212 diodes; DRT-0206),,,,,,,
binner_eco_5,2026-12-23,binner,ECO with antenna repair on routed wires (18 delay cells; 17 diodes in two rounds; 0 router violations),0.163,0.000,0.058,,0,370280,
signoff_lane_4,2026-12-23,lane,signoff run OPEN (mutants 25/30) in the steps of make signoff at 57c571f,0.278,,0.044,0,0,189056,
signoff_binner_4,2026-12-23,binner,signoff run OPEN (levels only: the lane is open); 29 checks pass incl. DRC LVS antenna,0.163,0.000,0.058,0,0,370280,26426 synthesized
own_checks_4,2026-12-23,both,own checks: flat timing met in 3 modes at ss and ff (+0.163/+0.066); scan and shift pass; IR 0.68% top; skew over (lane 265 top 714 flat 931 ps at ss),0.163,0.000,0.066,,,,
rebuild_1,2026-12-23,both,make signoff from an empty build folder at fe8c622: lane top and ECO built from the sources in 77 min on 8 threads; same areas and slacks as lane_route_3 and binner_eco_5,0.163,0.000,0.058,0,0,370280,
lane_clock_trial_3,2026-12-23,lane,trial: leaf sizing in place of branch balancing (runs/trials); skew 176 ps ss / 65 ps ff (was 265/87); setup +0.171 (was +0.278); not adopted,0.171,,0.039,0,0,,
signoff_lane_5,2026-12-23,lane,SIGNOFF PASS in make signoff at fe8c622; mutants 28/30 with the lane testbench (25/30 by the top's bench alone),0.278,,0.044,0,0,189056,
signoff_binner_5,2026-12-24,binner,SIGNOFF PASS in make signoff at fe8c622; 30 checks pass incl. levels DRC LVS antenna,0.163,0.000,0.058,0,0,370280,26426 synthesized
own_checks_5,2026-12-24,both,own checks in make signoff at fe8c622: all pass but skew (lane 265 top 714 flat 931 ps at ss); flat timing +0.163/+0.066; IR 0.71% both,0.163,0.000,0.066,,,,
lane_route_4,2026-12-24,lane,final against the budgets derived from binner_route_3 (commit d29a596),0.160,0.000,0.048,0,0,189194,23206
binner_route_4,2026-12-24,binner,final on lane_route_4's views (global route setup +0.015; before ECO -0.052),-0.052,,0.038,0,0,,
binner_eco_6,2026-12-24,binner,ECO on binner_route_4 (11 delay cells; 58 resized; 89 nets rerouted; 2 diodes),0.244,0.000,0.070,,0,371675,
signoff_lane_6,2026-12-24,lane,SIGNOFF PASS in make signoff at d29a596; mutants 28/30 with the lane testbench (25/30 by the top's bench alone),0.160,,0.048,0,0,189194,
signoff_binner_6,2026-12-24,binner,SIGNOFF PASS in make signoff at d29a596; 30 checks pass incl. levels DRC LVS antenna,0.244,0.000,0.070,0,0,371675,26426 synthesized
own_checks_6,2026-12-24,both,own checks in make signoff at d29a596: all pass but skew (lane 270 top 689 flat 1040 ps at ss; flat 307 at ff); flat timing +0.244/+0.052; IR 0.54% both,0.244,0.000,0.052,,,,
view_match_1,2026-12-24,both,lane views against flat timing through lane ports on binner_route_4: FAIL 46 of 60 rows over 25 ps (up to +0.350 ns at ss),,,,,,,
signoff_lane_release_1,2026-12-24,lane,signoff --release at fe8c622: FAIL mutants only (25/30 by the top's bench; extra bench not counted at a release),0.278,,0.044,0,0,189056,
mutants_lane_alone_1,2026-12-24,lane,signoff --only mutants with the first lane testbench as the only bench: 18/30 and 11/20 (bars 26/30 and 14/20),,,,,,,
mutants_lane_alone_2,2026-12-24,lane,signoff --only mutants with the new lane testbench alone: 28/30 and 18/20; lines and branches 100%,,,,,,,
mutants_lane_3,2026-12-24,lane,signoff --only design bench coverage mutants gatesim with the new lane testbench and the top's as extra bench: 28/30 and 18/20; gatesim 16/16,,,,,,,
signoff_lane_release_2,2026-12-24,lane,signoff --release on lane_route_4 with the new lane testbench: every check passes but record (two bench figures of the top's workload left in signoff.csv; removed); mutants 28/30 and 17/20,0.160,,0.048,0,0,189194,
signoff_binner_release_1,2026-12-24,binner,signoff --release on binner_route_4 with its ECO: SIGNOFF PASS (31 checks),0.244,,0.070,0,0,371675,
lane_clock_pin_trial_1,2026-12-24,binner,trial: clkbuf_16 at the clk pins of u_lane0 and u_lane3 on a copy of the routed top and lane views on per-corner extraction with a clock transition: view_match 15/60 rows over (46 before); flat skew 977/281 ps (1040/307); not adopted,0.239,,0.064,,0,,
view_match_2,2026-12-24,both,analysis of the rows left after lane_clock_pin_trial_1: write_timing_model drops the 5% OCV derates from input checks and the views carry the buf_2 input driver; trial views C (input checks tabled on transition with derates) 3 of 60 rows over on the buffered trial top (15 with views B); flat reference 8 fF short at lane output pins,,,,,,,
release_1,2026-12-24,both,make signoff SIGNOFF_FLAGS=--release on a clean checkout of 865d0f3 with an empty build folder: both levels built in 80 min (databases bit-identical to lane_route_4 and binner_route_4 with its ECO); sign-off stopped at once (--record refused in a release),,,,,,,
signoff_lane_7,2026-12-24,lane,signoff --release in release_2 at 1b5e768: SIGNOFF PASS (29 checks); mutants 28/30 and 18/20 by the lane testbench alone,0.160,,0.048,0,0,189194,21405 synthesized
signoff_binner_7,2026-12-24,binner,signoff --release in release_2 at 1b5e768: SIGNOFF PASS (31 checks incl. levels DRC LVS antenna); mutants 27/30 and 17/20,0.244,0.000,0.070,0,0,371675,26426 synthesized
own_checks_7,2026-12-24,both,own checks in release_2 at 1b5e768: all pass but skew (lane 270 top 689 flat 1040 ps at ss; flat 307 at ff); flat timing +0.244/+0.052; IR 0.54% both,0.244,0.000,0.052,,,,
release_2,2026-12-24,both,make signoff SIGNOFF_FLAGS=--release on a clean checkout of 1b5e768 in the build folder of release_1 (every stage up to date): SIGNOFF PASS at both levels under the release bars; own checks fail on skew only,,,,,,,
binner_dev_1,2026-12-24,binner,development top built on lane views with derated input checks tabled on transition and a clkbuf_16 at lane clk pins over 50 um from their driver (patch under runs/trials; not adopted): signoff all pass but record; view_match 3/60 over; flat skew 795/257 ps; top skew 795/243 ps; port skew 0.44 ns,0.248,,0.065,0,0,370035,
view_match_3,2026-12-24,both,flat reference with the lane SPEF joined without losing port-node coupling (scripts/spef_join.tcl) on binner_dev_1's sign-off data: view_match 0 of 80 rows over 25 ps (3 before); flat timing unchanged +0.248/+0.056,0.248,,0.056,,,,
binner_route_5,2026-12-24,binner,top from synthesis at fa449c2 on the corrected lane views with clkbuf_16 at the outer lane clk pins; ECO 4 delay cells and 79 resized; make signoff --record: SIGNOFF PASS at both levels; port skew 0.442 ns; top skew 795/243 ps,0.248,0.000,0.065,0,0,370035,26426 synthesized
own_checks_8,2026-12-24,both,own checks on binner_route_5: all pass but skew (lane 270 top 795 flat 795 ps at ss; flat 257 at ff); flat timing +0.248/+0.056; IR 0.338% both,0.248,0.000,0.056,,,,
view_match_4,2026-12-24,both,scripts/view_match.tcl by hand on binner_route_5 (ss and ff): 0 of 60 rows over 25 ps; largest -0.007 ns,,,,,,,
port_budgets_2,2026-12-24,both,scripts/port_budgets.sh on lane_route_4 and binner_route_5 into a scratch file: every lane port budget as built is at least as strict as the top delivers (earliest inputs 0.21 to 0.36 ns later; cmd_ready 9.86 against 8.67 ns); sdc/lane/budgets.tcl unchanged,,,,,,,
ir_spot_1,2026-12-24,binner,analysis of the worst VSS drop spot (9.40 mV release 1.0; 5.68 mV binner_route_5): row 218 VGND rail above the lanes has no via stacks over the lanes (PDN halo stops the met4 straps 0.10 um into the rail); four 760 um spans fed at the channels; grid identical in both builds; fewer lane-pin buffers on the span in binner_route_5; fix not tried,,,,,,,
binner_leaf_trial_1,2026-12-24,binner,trial on a copy of binner_route_5's routed top: the load of clkbuf_6_16__f_clk_regs 1115 um away (clkbuf_leaf_565) moved to a clone of the driver; top skew 795/243 to 633/187 ps at ss/ff; setup +0.248 to +0.246; no hold fail; sign-off not run,0.246,,0.065,,0,,
release_3,2026-12-24,both,make signoff SIGNOFF_FLAGS=--release on a clean checkout of b63ef3f with an empty build folder (117 min): databases bit-identical to lane_route_4 and binner_route_5; SIGNOFF PASS at both levels under the release bars; own checks fail on skew only; view_match passes,,,,,,,
signoff_lane_9,2026-12-24,lane,signoff --release in release_3 at b63ef3f: SIGNOFF PASS (29 checks incl. record); mutants 28/30 and 18/20,0.160,,0.048,0,0,189194,21405 synthesized
signoff_binner_9,2026-12-24,binner,signoff --release in release_3 at b63ef3f: SIGNOFF PASS (31 checks incl. record levels DRC LVS antenna); port skew 0.442 ns; mutants 27/30 and 17/20,0.248,0.000,0.065,0,0,370035,26426 synthesized
own_checks_9,2026-12-24,both,own checks in release_3 at b63ef3f: all pass but skew (lane 270 top 795 flat 795 ps at ss; flat 257 at ff); flat timing +0.248/+0.056; view_match 0/80 over 25 ps; IR 0.338% both,0.248,0.000,0.056,,,,
binner_route_6,2026-12-24,binner,ECO stage clones a clock tree buffer for loads over 1000 um away (clkbuf_6_16__f_clk_regs for the reset synchronizers' leaf) on binner_route_5's routed top; a first try at the tree stage stopped in the ECO router (DRT-1231); SIGNOFF PASS (--record); top skew 641/190 ps; flat 641/200 ps; port skew 0.286 ns,0.272,0.000,0.070,0,0,370070,26426 synthesized
own_checks_10,2026-12-24,both,own checks on binner_route_6: all pass but skew (lane 270 top 641 flat 641 ps at ss; flat 200 at ff within); flat timing +0.272/+0.064; view_match 0/80 over 25 ps; IR 0.338% both,0.272,0.000,0.064,,,,
binner_halo_trial_1,2026-12-24,binner,trial: lane PDN halo 7.5 um in y and the top rebuilt from floorplan: top VSS drop 5.68 to 0.38 mV; sign-off FAIL on shift hold (-0.054 ns at ff on APB error_bits; prdata output hold -0.036); flat shift hold -0.072; not adopted,0.241,,-0.054,0,,,
release_4,2026-12-24,both,make signoff SIGNOFF_FLAGS=--release on a clean checkout of ac1e552 with an empty build folder (118 min): databases bit-identical to lane_route_4 and binner_route_6; SIGNOFF PASS at both levels under the release bars; own checks fail on skew only,,,,,,,
signoff_lane_11,2026-12-24,lane,signoff --release in release_4 at ac1e552: SIGNOFF PASS (29 checks incl. record); mutants 28/30 and 18/20,0.160,,0.048,0,0,189194,21405 synthesized
signoff_binner_11,2026-12-24,binner,signoff --release in release_4 at ac1e552: SIGNOFF PASS (31 checks incl. record levels DRC LVS antenna); port skew 0.286 ns; mutants 27/30 and 17/20,0.272,0.000,0.070,0,0,370070,26426 synthesized
own_checks_11,2026-12-24,both,own checks in release_4 at ac1e552: all pass but skew (lane 270 top 641 flat 641 ps at ss; flat 200 at ff within); flat timing +0.272/+0.064; view_match 0/80 over 25 ps; IR 0.338% both,0.272,0.000,0.064,,,,
reset_crossing_1,2026-12-25,binner,tests/reset_crossing/run.sh: both resets at every phase of a bank0 self-test and of APB writes with the registers that sample the other domain's reset split at random; 590 cases pass at 4332c24; on the RTL before (1c67075) 114 and 12 sampling registers and failures (hub_ready held low; BIST_STATUS 0; pready outside an access),,,,,,,
signoff_lane_12,2026-12-25,lane,signoff --record on the lane rebuilt in an empty build folder at 4332c24: SIGNOFF PASS (28 checks); figures equal to signoff_lane_11,0.160,,0.048,0,0,189194,21405 synthesized
binner_route_7,2026-12-25,binner,top from synthesis at 4332c24 (reset view synchronizers); first ECO (clone on the parent net) failed sign-off on port skew 0.541 ns and an unmatched crossing entry; second (clone one tree level up) on an antenna ratio 993/400 of net8796; third (a diode per leftover antenna pin; flow of 9ce3c3c) SIGNOFF PASS; port skew 0.378 ns; top skew 633/215 ps,0.194,0.000,0.031,0,0,372744,26397 synthesized
signoff_binner_12,2026-12-25,binner,signoff --record on binner_route_7: SIGNOFF PASS (30 checks); port skew 0.378 ns; mutants 27/30 and 17/20,0.194,0.000,0.031,0,0,372744,26397 synthesized
own_checks_12,2026-12-25,both,own checks on binner_route_7: all pass but skew (lane 270 top 633 flat 633 ps at ss; flat 215 at ff within); flat timing +0.194/+0.064; view_match 0/80 over 25 ps (largest +0.011); IR 0.289% both; reset crossing 590 cases,0.194,0.000,0.064,,,,
port_budgets_3,2026-12-25,both,scripts/port_budgets.sh on lane_route_4's rebuild and binner_route_7 into a scratch file: link_grant_valid arrives 0.03 ns earlier than the lane's budget (-0.37 against -0.34 ns); every other port within; flat hold met (+0.064 ns); sdc/lane/budgets.tcl unchanged,,,,,,,
release_5,2026-12-25,both,clean checkout with an empty build folder (1f827c0 to the top's final stage; 9ce3c3c for the ECO; 9e57f87 for sign-off): databases bit-identical to binner_route_7; signoff --release PASS at both levels; own checks fail on skew only; handoff-collect complete,,,,,,,
signoff_lane_13,2026-12-25,lane,signoff --release in release_5: SIGNOFF PASS (29 checks incl. record); mutants 28/30 and 18/20,0.160,,0.048,0,0,189194,21405 synthesized
signoff_binner_13,2026-12-25,binner,signoff --release in release_5: SIGNOFF PASS (31 checks incl. record levels DRC LVS antenna); port skew 0.378 ns; mutants 27/30 and 17/20,0.194,0.000,0.031,0,0,372744,26397 synthesized
own_checks_13,2026-12-25,both,own checks in release_5: all pass but skew (lane 270 top 633 flat 633 ps at ss; flat 215 at ff within); flat timing +0.194/+0.064; view_match 0/80 over 25 ps; IR 0.289% both; reset crossing pass,0.194,0.000,0.064,,,,
reset_crossing_2,2026-12-25,binner,reset crossing test with late-resolving end and acknowledge synchronizers and a refused-start scenario at 1a38665: 735 cases pass; fails on the RTL of release 1.3 (immediate_answers.patch) at self-test edge 1652 and refused-write edge 2,,,,,,,
signoff_lane_14,2026-12-25,lane,signoff --record on the unchanged lane with the top's new testbench: SIGNOFF PASS (28 checks); mutants 28/30 and 18/20; record unchanged,0.160,,0.048,0,0,189194,21405 synthesized
binner_route_8,2026-12-25,binner,top from synthesis at 1a38665 (APB registers act on the core's answer three pclk edges later); first ECO failed sign-off on an antenna ratio 17065/9399 at a delay cell 1401 um from its driver; second (cell beside the driver; b1a233c) on slew 3.37 ns and 229 fF; third (buf_8 behind it; 79b4bc7) SIGNOFF PASS; port skew 0.342 ns; top skew 736/229 ps; lane clock pins 2.750 to 3.116 ns at ss,0.212,0.000,0.033,0,0,374437,26516 synthesized
signoff_binner_14,2026-12-25,binner,signoff --record on binner_route_8's first ECO: FAIL on antenna only (scan_in_buffered_17 met3 17065 against 9399),0.225,0.000,0.034,0,0,374494,26516 synthesized
signoff_binner_15,2026-12-25,binner,signoff --record on binner_route_8's second ECO: FAIL on electrical only (eco_hold_09533/X 229 fF and 3.34 ns at ss),0.227,0.000,0.033,0,0,374410,26516 synthesized
signoff_binner_16,2026-12-25,binner,signoff --record on binner_route_8: SIGNOFF PASS (30 checks); port skew 0.342 ns; mutants 27/30 and 17/20,0.212,0.000,0.033,0,0,374437,26516 synthesized
own_checks_14,2026-12-25,both,own checks on binner_route_8: all pass but skew (lane 270 top 736 flat 791 ps at ss; flat 258 at ff within); flat timing +0.212/+0.017; view_match 0/80 over 25 ps (largest -0.008); IR 0.400% both (top VSS 6.80 mV); reset crossing 735 cases,0.212,0.000,0.017,,,,
port_budgets_4,2026-12-25,both,scripts/port_budgets.sh on lane_route_4 and binner_route_8 into a scratch file: every port within the lane's budgets (link_done at its budget -0.23 ns; link_grant_valid -0.25 against -0.34); sdc/lane/budgets.tcl unchanged,,,,,,,
binner_clone_trial_1,2026-12-25,binner,ECO trial on binner_route_8 with no clone on the branches to block clock pins (runs/trials/eco_block_branches.patch): lane clock pins 2.925 to 3.315 ns at ss; top skew 735 ps; sign-off stopped; not adopted,,,,,,,
signoff_lane_15,2026-12-25,lane,signoff --release on the build of binner_route_8 (not a clean checkout): SIGNOFF PASS (29 checks incl. record),0.160,,0.048,0,0,189194,21405 synthesized
signoff_binner_17,2026-12-25,binner,signoff --release on the build of binner_route_8 (not a clean checkout): SIGNOFF PASS (31 checks incl. record levels DRC LVS antenna),0.212,0.000,0.033,0,0,374437,26516 synthesized
signoff_lane_16,2026-12-25,lane,signoff --record on the unchanged lane (build of binner_route_9): SIGNOFF PASS (28 checks); record unchanged,0.160,,0.048,0,0,189194,21405 synthesized
binner_route_9,2026-12-25,binner,top from the placed database of binner_route_8 with the lanes on an H of their own hung on the clk port and the mux held at ss: lane clock pins 2.918 to 2.936 ns at ss; top skew 531/200 ps and flat 606/265 ps at ss/ff (by hand); every register 0.22 ns later from the port's load; not adopted,0.149,0.000,0.055,0,0,373457,26516 synthesized
signoff_binner_18,2026-12-25,binner,signoff --record on binner_route_9: SIGNOFF PASS (30 checks); port skew 0.301 ns at ss,0.149,0.000,0.055,0,0,373457,26516 synthesized
binner_route_10,2026-12-25,binner,as binner_route_9 with the mux held at ff; ECO stage stopped in flat timing (top SPEF read from another build folder: 169 nets lose or gain capacitance); not completed,,,,0,,,
binner_route_11,2026-12-25,binner,top from the placed database of binner_route_8 with the lanes' H behind the tree builder's pin buffer; register means taken with the H in place; mux lead on the ff mean kept; lockup latch on the mean; ECO leaves block branches alone: lane clock pins 2.822 to 2.859 ns at ss; top skew 537/304/240 ps and flat 537/240 ps at ss/tt/ff,0.141,0.000,0.089,0,0,374468,26516 synthesized
signoff_lane_17,2026-12-25,lane,signoff --record on the unchanged lane (build of binner_route_11): SIGNOFF PASS (28 checks); record unchanged,0.160,,0.048,0,0,189194,21405 synthesized
signoff_binner_19,2026-12-25,binner,signoff --record on binner_route_11: FAIL on macros (lane LEF rewritten from the lane's clock tree stage during the run) and lvs (lane sign-off folder emptied by a run beside it),0.141,0.000,0.089,0,0,374468,26516 synthesized
signoff_binner_20,2026-12-25,binner,signoff --record on binner_route_11 run alone: SIGNOFF PASS (30 checks); port skew 0.324 ns at ss; mutants 27/30 and 17/20,0.141,0.000,0.089,0,0,374468,26516 synthesized
own_checks_15,2026-12-25,both,own checks on binner_route_11: all pass but skew (lane 270 top 537 flat 537 ps at ss; top and flat 240 at ff within); flat timing +0.141/+0.065; view_match 0/80 over 25 ps (largest -0.008); IR 0.387% both (top VSS 6.57 mV); reset crossing pass,0.141,0.000,0.065,,,,
port_budgets_5,2026-12-25,both,scripts/port_budgets.sh on lane_route_4 and binner_route_11 into a scratch file: every port within the lane's budgets (link_done -0.06 against -0.23); sdc/lane/budgets.tcl unchanged,,,,,,,
signoff_lane_18,2026-12-25,lane,signoff --release on the build of binner_route_11 (not a clean checkout): SIGNOFF PASS (29 checks incl. record),0.160,,0.048,0,0,189194,21405 synthesized
signoff_binner_21,2026-12-25,binner,signoff --release on the build of binner_route_11 (not a clean checkout): SIGNOFF PASS (31 checks incl. record levels DRC LVS antenna),0.141,0.000,0.089,0,0,374468,26516 synthesized
lane_route_5,2026-12-26,lane,final from an empty build folder with the flow of 7d36eab (the lane's inputs unchanged); figures equal to lane_route_4,0.160,0.000,0.048,0,0,189194,23206
signoff_lane_19,2026-12-26,lane,signoff --record on lane_route_5: SIGNOFF PASS (28 checks); record unchanged,0.160,,0.048,0,0,189194,21405 synthesized
gds_antenna_1,2026-12-26,lane,scripts/gds_antenna.drc on the GDS of lane_route_5: no gate over a limit (213174 gates; highest 390.7 against 400 on met2); 98 s,,,,,,,
binner_route_12,2026-12-26,binner,final (base variant) from an empty build folder on the views of lane_route_5 with ANTENNAGATEAREA 0.06 on the lane's 121 input pins: global route 883 antenna violations then 1391 jumpers and 8671 diodes; detailed route 1793 diodes more; 13 nets left over (11 lane inputs); 10464 diodes in all; flow's setup -0.24 ns (pool0 read data) before any ECO,-0.24,-0.66,,0,0,,
gds_antenna_2,2026-12-26,binner,scripts/gds_antenna.drc on the base GDS of binner_route_12: 12 gates of 6 nets over on met3 (a u_lane0 input 5365 against 2956; place6711/A 1098.6 against 400; bank0-3/_238_/B on each lane's state_write_data[2] 1061.5 against 400); 15.5 min on one thread,,,,,,,
binner_eco_antenna_trial_1,2026-12-26,binner,antenna ECO on binner_route_12 with a buf_8 and a diode beside every lane pin over a limit or on a net of 10 diodes or more (194 pins): incremental global route still in maze routing after 30 min; stopped,,,,,,,
binner_eco_antenna_1,2026-12-26,binner,antenna ECO stage (eco_antenna.tcl of 48057db) on binner_route_12: 14 12 5 2 and then 5 pins over a limit in four rounds; stage failed; hold ECO and sign-off not run,,,,,,,
ci_48057db,2026-12-26,both,make ci by .ci/run on a fresh clone with an empty HOME: exit 0 in 36 min beside a layout run,,,,,,,
ci_2abc5b8,2026-12-26,both,make ci by .ci/run on a fresh clone with an empty HOME: exit 0 in 39 min beside a layout run,,,,,,,
binner_eco_antenna_2,2026-12-26,binner,antenna ECO stage (eco_antenna.tcl of 2abc5b8: six rounds) on binner_route_12 base: 14 12 5 2 5 and 3 pins over in its rounds and none after the sixth; 77 cells added; 72 min; hold ECO started and not recorded; no GDS check or sign-off,,,,,,,
lane_bench_3,2026-12-26,lane,lane testbench with the end mark 0xC0000000 and the record kind and op codes typed from the interface and plan: with RECORD_END declared logic [0:0] 8/8 runs FAIL (record 40000000 is neither a tile record nor the end mark) at 6 and 8 evaluators where the old testbench passed 8/8; 8/8 PASS without it at 6 and 8; signoff --only lock design bench coverage on the unchanged tree: 4 checks pass (PARTIAL),,,,,,,
antenna_pin_values_1,2026-12-26,binner,check_antennas on u_lane0/state_write_data[2]'s net of binner_route_12 with values set on the lane's pin by odb: ANTENNAPARTIALMETALSIDEAREA 3000 on met2 and met3 left the ratio at bank0/_238_/B unchanged; ANTENNADIFFAREA 1.0 on met4 raised its met2 limit from 400 to 3000 (the layer is ignored),,,,,,,
lane_route_6,2026-12-26,lane,final from the floorplan on the netlist of lane_route_5 with every output port's driver (128 buf_4 and 8 tie cells) fixed against its pin after global placement (farthest 12 um): 0 of 136 output pins without diffusion up to met2 (60 on lane_route_5); 0 router and 0 antenna violations; detailed route 16 min,0.27,0.00,,0,0,,
signoff_lane_20,2026-12-26,lane,signoff --record on lane_route_6: SIGNOFF PASS (28 checks); mutants 28/30 and 18/20,0.186,,0.056,0,0,188827,21405 synthesized
gds_antenna_3,2026-12-26,lane,scripts/gds_antenna.drc on the GDS of lane_route_6: no gate over a limit (highest 2710.3 against 2773.9 on met3),,,,,,,
binner_buffer_trial_1,2026-12-26,binner,placement to global route on the views of lane_route_5 with a buf_4 fixed beside each lane input after global placement (468 and 0 ties): flow's repair at global route found 802 and left 21 nets over (15 into the new buffers); dont-touch buffers inserted at the floorplan stopped global placement (RSZ-3006); not kept,,,,,,,
binner_route_13,2026-12-26,binner,final from synthesis on the views of lane_route_6 with a buf_8 (468) or a tie cell (12) fixed beside each lane input after global placement: global route 709 antenna violations then 894 jumpers and 3672 diodes and 0 left; detailed route 105 then 388 diodes and 0 left; 4060 diodes; detailed route 31 min; flow's setup -0.09 ns (pool0 read data) before the ECO; ECO 12 delay cells and 143 nets rerouted without the antenna stage,-0.09,-0.22,,0,0,,
signoff_binner_22,2026-12-26,binner,signoff --record on binner_route_13 with its ECO: SIGNOFF PASS (30 checks); port skew 0.378 ns; clock pin slew 120 ps; mutants 27/30 and 17/20,0.231,0.000,0.080,0,0,379613,26516 synthesized
gds_antenna_4,2026-12-26,binner,scripts/gds_antenna.drc on the ECO's GDS of binner_route_13: no gate over a limit (highest met1 395.4 against 400; met3 2955.5 against 2956.4; 3 threads under 10 min),,,,,,,
port_budgets_6,2026-12-26,both,scripts/port_budgets.sh on lane_route_6 and binner_route_13 into a scratch file: every port within the lane's budgets (cmd_data -0.07 against -0.45; link_done -0.03 against -0.23); sdc/lane/budgets.tcl unchanged,,,,,,,
ci_b4121fd,2026-12-26,both,make ci by .ci/run on a fresh clone with an empty HOME: exit 0 in 36 min beside the top's ECO and sign-off,,,,,,,
own_checks_16,2026-12-26,both,own checks on lane_route_6 and binner_route_13 in three calls (lane checks before the top; top checks before and after its sign-off): all pass but skew (lane 247 top 548.5 flat 548.5 ps at ss; 204 at ff within); flat timing +0.231/+0.073; view_match 0/80 over 25 ps (largest -0.004); GDS antenna none over at either level; every output pin of the lane and both SRAMs joined at or below its layer; IR 0.110% both (top VSS 1.54 mV),0.231,0.000,0.073,,,,
ci_960b103,2026-12-26,both,make ci by .ci/run on a fresh clone with an empty HOME: exit 0 in 35 min on an idle machine,,,,,,,
