Lane with its clock gates balanced and the top's budgets
=========================================================

Run ``lane_route_3`` built the lane again from synthesis with three changes,
and ``signoff_lane_3`` ran the whole sign-off on it with ``--record`` (17
minutes on 6 jobs)::

   PASS  lvs          9 of 9 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       15 of 15 items passed
   PASS  coverage     4 of 4 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF OPEN lane (not signed off): 27 passed; open: mutants

The changes were the port budgets from the routed top (``cmd_ready`` must
leave the lane within 2.53 ns of its clock, and the link, record and state
outputs hold 0.03 to 0.12 ns at the fast corner), the clock gates' new drive
(``lane_gate_drive.tcl``), and views written without the clock pin's driver.

Clock tree
----------

In ``lane_route_2`` the tree builder had padded the sixteen clock gates with
two shared delay buffers (``delaybuf_0_clk`` and ``delaybuf_1_clk``, each a
``clkbuf_16`` driving gates across the lane over 416 ps at ss) and left
evaluator 5's gates on a leaf without one. Measured on the routed lane at
ss, the registers behind evaluators 0 to 4 came 50 to 170 ps after the free
registers and evaluator 5's 60 to 200 ps before them. The branch balancing
then slowed the free tree's leaves towards the latest gated register, which
it could not reach.

The new step takes the free registers' mean as the target. Late gates move
off the shared delay buffers to the net in front of them, and every gate that
is then early gets a delay cell of its own, the one of seven
(``clkbuf_1`` to ``clkdlybuf4s50_1``) that brings its registers nearest the
target on the placement estimate. The branch balancing that follows stops a
little past the free mean. On the placement estimate the span went from 403
ps as built to 182 ps with the delay cells and 211 ps after balancing (345 ps
in ``lane_route_2``).

.. list-table:: Clock arrival at ss on the routed lane (sign-off parasitics)
   :header-rows: 1

   * - figure
     - lane_route_2
     - lane_route_3
   * - skew at ss, ``clock_skew.tcl`` (budget 150 ps)
     - 293 ps
     - 265 ps
   * - skew at ff
     - 121 ps
     - 87 ps
   * - free registers (2,125)
     - 2.367 to 2.509 ns
     - 2.406 to 2.636 ns
   * - gated groups, means
     - 2.368 to 2.607 ns
     - 2.560 to 2.666 ns
   * - mean insertion delay, ss / tt / ff
     - 2.447 / - / 0.891 ns
     - 2.423 / 1.337 / 0.883 ns

The gated groups now lie within 110 ps of each other, but 40 to 150 ps after
the free mean, because the routed wires to the gates came out longer than the
estimate. The free tree itself now spans 230 ps: the branch balancing slowed
some of its leaves on the estimate, and the routed leaves did not follow. So
the 150 ps budget is still missed at ss and met at ff. What remains is a
tuning on the routed tree rather than on the estimate: the free tree's leaf
sizes and the gates' delay cells chosen again after global routing.

Timing and size
---------------

.. list-table::
   :header-rows: 1

   * - figure
     - lane_route_2
     - lane_route_3
   * - setup, worst of all modes (ss)
     - +0.757 ns
     - +0.278 ns
   * - hold, worst of all modes (ff)
     - +0.073 ns
     - +0.044 ns
   * - port register skew (limit 0.36 ns)
     - -
     - 0.134 ns
   * - power at tt, workload activity
     - 16.4 mW
     - 17.5 mW
   * - cells placed / cell area
     - 23,158 / 186,762 um2
     - 23,150 / 189,056 um2

Setup fell by 0.48 ns, to the ``cmd_ready`` budget: the lane now has 2.53 ns
for that path where it had 4.8 ns. Mutants stay open at 24 of 30 (bar 26),
with the same survivors as before; the bench's cycle checks that should catch
the three stalls among them were not in this run.
