Release 1.2 run (release_4)
===========================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``ac1e552``,
with ``build/`` linked to an empty folder. It built both levels to GDS on
eight threads, ran ``signoff run --release`` on the lane and on the top, and
then the project's own checks.

The lane's routed database came out bit-identical to ``lane_route_4``, the
top's routed base database to ``binner_route_5``'s, and the top after its
ECO to ``binner_route_6``'s.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff_lane_11``
     - SIGNOFF PASS under the release bars, 29 checks, record compared;
       setup +0.160 ns, hold +0.048 ns; mutants 28 of 30 and 18 of 20 by the
       lane's own testbench
   * - ``signoff_binner_11``
     - SIGNOFF PASS under the release bars, 31 checks, DRC and LVS clean,
       record compared (17 figures); setup +0.272 ns, hold +0.070 ns, port
       register skew 0.286 ns; mutants 27 of 30 and 17 of 20
   * - ``own_checks_11``
     - every check passes but the three skew checks (lane 270 ps at ss; top
       and flat 641 ps at ss; flat 200 ps at ff, within), which stand in
       ``signoff/pending``; flat timing +0.272 ns setup and +0.064 ns hold;
       ``view_match`` 0 of 80 rows over 25 ps; IR drop 0.338%

Time: 81 minutes of build (lane 21, top 60; a trial build shared the
machine), 4 minutes of lane sign-off, 22 of top sign-off and 11 of own
checks, 118 in all. ``make signoff`` exits with status 1 because of the skew
checks. The own checks' skew, view_match and IR logs are the same to the
digit as those of ``own_checks_10``.

``make handoff-collect`` on the same checkout and build folder then collected
the hand-off files with the manifest naming these runs.
