Lane timing views against flat timing (view_match_1)
====================================================

The top is closed on the lane's Liberty views, so those views must time a
path through a lane port as the lane's own gates and wires do.
``scripts/view_match.tcl`` compares the two on the routed top of
``binner_route_4`` after its ECO, with sign-off's netlists and parasitics: the
hierarchical top (lanes as ``lane_CORNER.lib``) against the flat top (each
lane copy as its netlist with its own parasitics). For every lane copy and
every port group it takes the worst slack of the paths through that copy's
pins, in ``func``, setup and hold at ss and hold at ff, one corner a session.
The tolerance is 25 ps on every row. The script fails, as it must, on a view
whose ``cmd_ready`` delays are scaled by 1.5 (``tests/view_match/bad_input.sh``:
every lane's cmd setup row 1.48 to 1.52 ns pessimistic on this build).

Result: FAIL, 46 of 60 rows over the tolerance, the largest +0.350 ns
(hierarchical minus flat; positive means the view is optimistic).

.. list-table::
   :header-rows: 1

   * - check
     - rows over 25 ps
     - range of the difference
   * - setup at ss
     - 20 of 20
     - +0.03 to +0.33 ns (the view optimistic)
   * - hold at ss
     - 20 of 20
     - -0.28 to +0.35 ns
   * - hold at ff
     - 6 of 20
     - -0.02 to +0.09 ns (cmd rows the largest)

Every row's worst path is register to register, so the budget reference
registers do not enter. The same check on ``binner_route_3``, whose lane was
built against the earlier budgets, gave 46 of 60 rows over and +0.351 ns at
most. Two causes were found there, and neither is fixed:

- The views are written with an ideal edge at the lane's clock pin (the
  view script leaves the clock driver out). In the routed top the clock
  transition at that pin is 0.46 and 0.54 ns at ss for ``u_lane0`` and
  ``u_lane3`` and 0.14 and 0.12 ns for ``u_lane1`` and ``u_lane2``, and the
  outer lanes show the largest differences. One view cannot describe both.
- The views come from the flow's extraction of the lane, not sign-off's.
  A trial view built from sign-off's parasitics cut most differences at ss
  by 60 to 110 ps, and adding a 0.37 ns clock transition brought the outer
  lanes within about 50 ps but moved the inner ones to -0.10 ns. Neither
  trial view was adopted.

The top's sign-off on the views and flat timing (``scripts/flat_timing.tcl``)
both meet, so no path fails either way, but the hierarchical figures
through a lane port are not to be trusted to better than about 0.35 ns. Not
run: ``shift`` and ``bist``, tt, and the bad input that swaps the ff view in
for the ss one.
