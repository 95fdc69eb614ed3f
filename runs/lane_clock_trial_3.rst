Lane clock tree: leaf sizing in place of branch balancing (trial, not adopted)
===============================================================================

The lane's routed skew is 265 ps at ss against the plan's 150 ps (87 ps at
ff). Two earlier changes to the tree left it there (``signoff_lane_2``: branch
balancing by smaller clock buffers, 293 ps; ``signoff_lane_3``: each clock gate
on a delay cell of its own, 265 ps). We suspected that both tuned on the
placement estimate and that the routed wires moved the registers apart. This
third trial tested that and tried a different tuning step.

Cause
-----

We read the final lane database (``lane_route_3``, rebuilt unchanged from a
clean checkout) with sign-off's ss parasitics and with the placement estimate,
and grouped the register arrivals by clock gate. Arrivals are midway between
early and late, as ``scripts/clock_skew.tcl`` takes them.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - estimate, mean (range) ps
     - routed, mean (range) ps
   * - free
     - 2,125
     - 2,519 (2,433 to 2,612)
     - 2,397 (2,291 to 2,510)
   * - step gates, evaluators 0 to 5
     - 67 each
     - 2,540 to 2,624
     - 2,438 to 2,508
   * - start gates, evaluators 0 to 5
     - 60 each
     - 2,595 to 2,639
     - 2,478 to 2,539
   * - spare gates 0 and 1
     - 64 each
     - 2,599 and 2,579
     - 2,489 and 2,476
   * - all registers
     - 3,015
     - span 214
     - span 265

Routing adds only about 50 ps. The rest is in the estimate already, so the
suspicion was mostly wrong. The balancing itself widened the span: every
round moved the earliest register earlier and never the latest (the free
registers spread 157 ps before it and 192 ps after). The 16 buffers one level
above the leaves each drive 8 to 18 ``clkbuf_16`` leaves with 230 to 405 ps of
slew at ss, so a leaf's input capacitance counts for more than its drive, and
a smaller leaf makes its registers earlier (30 to 85 ps from ``clkbuf_16`` to
``clkbuf_8``), not later.

Change
------

The branch balancing was replaced by leaf sizing
(``runs/trials/lane_cts_leaf_sizing.tcl``, a drop-in for
``flow/scripts/lane_cts.tcl``). All leaves on one feed net take one size from
``clkbuf_16``, ``clkbuf_8`` and ``clkbuf_4``. Three estimates, with every leaf
at each size, measure every feed at every size, and the combination with the
narrowest window is kept, with no size that puts a register's clock slew over
0.22 ns. It chose 84 leaves at ``clkbuf_16``, 230 at ``clkbuf_8`` and 8 at
``clkbuf_4``. The gates' delay cells and the tree builder's settings were not
changed. The lane was rebuilt from its placement on 4 threads (1,461 s, 17
minutes of it in detailed routing, 0 violations).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - lane_route_3
     - trial
   * - skew, func and bist at ss
     - 265.5 ps
     - 176.0 ps
   * - skew, func and bist at ff
     - 87.1 ps
     - 64.9 ps
   * - free registers' span, routed
     - 219 ps
     - 86 ps
   * - setup slack at ss
     - +0.278 ns
     - +0.171 ns
   * - hold slack, worst (ff)
     - +0.044 ns
     - +0.039 ns

The free tree is now tight and the estimate agrees with routing (180 ps
against 176 ps). What remains is the clock gates' delay cells: the smallest
adds about 190 ps, so the start gate of evaluator 1 lands 100 ps after the
free mean and its step gate 95 ps, while evaluator 4's step gate is at -4 ps.
Leaf sizing can move a group only earlier, by about 30 ps at most for the
gated groups. Setup lost 107 ps, on the same path in both
(``u_loader/replay_left[0]`` to ``g_evaluator[4].u_evaluator/increment_min[20]``):
its capture clock came 119 ps after its launch clock before and 21 ps after
now, and timing repair (margin 0) found nothing to do.

The trial misses the budget as well and costs setup, and adopting it would
mean rebuilding the lane, its views and the top, so it was not adopted. The
next steps it points to are finer delay steps for the gated groups and a
setup margin in the lane's timing repair.

Not run on the trial: DRC, LVS, antenna, electrical, power and the rest of the
lane's sign-off, the skew in shift and at tt, new lane views, and anything at
the top. The clocks check passed on the trial (clock pin slew 137 ps at tt,
port registers at most 69 ps from their mean at ss).
