Top sign-off on the final database: open only on the lane's level
===================================================================

``signoff_binner_4`` is the sign-off of the top built by ``binner_route_3``
and its ECO stage with antenna repair on the routed wires. It ran as the
steps of ``make signoff`` (``signoff-build``, ``signoff-lane``,
``signoff-binner``, ``own-checks``) on a clean checkout of commit
``57c571f`` with ``build/`` pointing at the shared build folder; every flow
stage, the ECO included, was reused by its content key (no stage ran again).
The lane's run in the same checkout, ``signoff_lane_4``, repeated
``signoff_lane_3``: OPEN on mutants alone.

The verdict is ``SIGNOFF OPEN binner``: 29 checks pass, ``levels`` is open
because the lane's own run is open, and frozen, rebuilt, faults and record
have nothing to judge. DRC took 42 minutes of the run.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_binner_2
     - signoff_binner_3 (ECO without antenna repair)
     - signoff_binner_4
   * - setup at ss, all modes
     - -0.649 ns
     - +0.163 ns
     - +0.163 ns
   * - hold and removal, all modes and corners
     - -0.024 ns (removal in shift at tt)
     - +0.056 ns
     - +0.058 ns
   * - slew, capacitance, fanout
     - 1 pin over
     - none over
     - none over
   * - clock pin slew at tt
     - 209 ps (1 pin over 150)
     - 146 ps
     - 146 ps
   * - port register skew
     - within
     - 0.284 ns
     - 0.284 ns
   * - antenna
     - pass
     - 4 nets over
     - pass
   * - structure, crossings, macros, LVS, DRC
     - pass
     - pass
     - pass
   * - cell area
     - 369,209 um2
     - 370,238 um2
     - 370,280 um2
   * - power in the workload
     - 192.0 mW
     - 192.3 mW
     - 192.3 mW
   * - verdict
     - FAIL (slack)
     - FAIL (antenna)
     - OPEN (levels)

The clock arrivals at the top's registers in ``func`` are 4.771, 2.616 and
1.718 ns at ss, tt and ff for ``clk`` and 1.539, 0.854 and 0.567 ns for
``pclk``; skew over the top's sinks is 714 ps at ss.
