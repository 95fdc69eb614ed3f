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
