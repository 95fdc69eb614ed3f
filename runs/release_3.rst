Release 1.1 run (release_3)
===========================

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``b63ef3f``,
with ``build/`` linked to an empty folder. It built both levels to GDS on
eight threads, ran ``signoff run --release`` on the lane and on the top, and
then the project's own checks, ``view_match`` among them for the first time.

The lane's routed database came out bit-identical to ``lane_route_4`` and its
three views identical to those of ``binner_route_5``'s build. The top's
clock tree, routed and ECO databases are bit-identical to
``binner_route_5``'s.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff_lane_9``
     - SIGNOFF PASS under the release bars, 29 checks, record compared
       (14 figures); setup +0.160 ns, hold +0.048 ns; mutants 28 of 30 and
       18 of 20 by the lane's own testbench
   * - ``signoff_binner_9``
     - SIGNOFF PASS under the release bars, 31 checks, DRC and LVS clean,
       record compared (17 figures); setup +0.248 ns, hold +0.065 ns, port
       register skew 0.442 ns; mutants 27 of 30 and 17 of 20
   * - ``own_checks_9``
     - every check passes but the three skew checks (lane 270 ps, top and
       flat 795 ps at ss; flat 257 ps at ff), which stand in
       ``signoff/pending``; flat timing +0.248 ns setup and +0.056 ns hold;
       ``view_match`` 0 of 80 rows over 25 ps, largest -0.007 ns; IR drop
       0.338%

Time: 78 minutes of build (lane 20, top 58), 4.5 minutes of lane sign-off,
26 of top sign-off and 9 of own checks, 117 in all. ``make signoff`` exits
with status 1 because of the skew checks. The skew tables are the same to
the digit as those of ``own_checks_8``.

``make handoff-collect`` on the same checkout and build folder then collected
the hand-off files with the manifest naming these runs.
