First full sign-off of the routed lane
======================================

The six-evaluator lane with stitched scan chains and the balanced clock tree
was routed on the 760.38 x 554.88 um outline (run ``lane_route_1``) and the
whole sign-off ran on it (``signoff run signoff/lane.toml``, 17 minutes on 6
jobs). Setup and hold met in every mode at both corners (63 of 63 items,
worst setup +0.699 ns and hold +0.061 ns), and LVS, equivalence, crossings,
routing, antennas, the grid, IR drop, gate-level simulation, coverage and
power passed. It ended in FAIL on four checks::

   FAIL  structure    4 of 6 items passed
           fail constant_output: 8 constant outputs ... state_write_data[24] ...
           fail unread_input: 9 unread inputs ... state_read_data[24] ...
   FAIL  drc          3 of 4 items passed
           fail rule/m2.6: 9 of 'm2.6 : min. m2 area : 0.0676um²' at (668.15, 554.74) in lane ...
   FAIL  electrical   13 of 19 items passed
           fail slew/func/ss_100C_1v60: 9 pins over; worst place1133/A 1.573 ns (at most 1.5)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_loader/u_edge_setup/_4603_/Y 194.1 fF (at most 184)
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lane

Causes and fixes:

- Bits 31:24 of the tile-state word are reserved, written as 0 and never
  read, and the lane's ``test_mode`` has no load (its clock gates take
  ``scan_en``). They are now listed under ``[[allow]]`` with those reasons.
- The nine m2.6 markers are north-edge pins that the router reaches by a via
  alone. The pin shapes were 0.14 x 0.28 um, below the layer's 0.0676 um2
  minimum area. The pin script now makes each pin long enough for its layer's
  minimum area (0.14 x 0.50 um on met2), at both levels.
- The slew and capacitance misses are on nets that gained wire and antenna
  diodes after repair. The flow's repair now keeps 20% of both limits in
  hand (``SLEW_MARGIN``, ``CAP_MARGIN``).
- ``make signoff`` runs the command with ``--record``, which writes the row
  that the record check compares.

The lane's mutants stay open (24 of 30, bar 26), listed in
``signoff/pending``.

The same run's own utilization check gave 44.2% at placement, outside
50 +- 5%, because the outline had been sized for eight evaluators. The lane
was therefore shrunk to 715.3 x 522.24 um, for 50% at placement, and routed
again with the fixes above.
