Release 1.3 run (release_5)
===========================

A clean checkout of ``1f827c0`` with ``build/`` linked to an empty folder
ran ``make signoff-build`` on eight threads. Before the top's ECO stage began,
the checkout was brought to ``9ce3c3c`` with ``git pull``, which changed only
``flow/scripts/eco.tcl``; every stage before it has the same inputs in both
commits. Once the sign-off record of ``binner_route_7`` was committed the
checkout was brought to ``9e57f87`` (``runs/signoff.csv`` only), and
``make signoff-lane signoff-binner own-checks SIGNOFF_FLAGS=--release`` ran
on that build.

The lane's routed database and the top's database after its ECO came out
bit-identical to those of ``binner_route_7`` (equal SHA-256).

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff_lane_13``
     - SIGNOFF PASS under the release bars, 29 checks, record compared;
       setup +0.160 ns, hold +0.048 ns; mutants 28 of 30 and 18 of 20 by the
       lane's own testbench
   * - ``signoff_binner_13``
     - SIGNOFF PASS under the release bars, 31 checks, DRC, LVS and
       antennas clean, record compared; setup +0.194 ns, hold +0.031 ns,
       port register skew 0.378 ns; mutants 27 of 30 and 17 of 20
   * - ``own_checks_13``
     - every check passes but the three skew checks (lane 270 ps at ss; top
       and flat 633 ps at ss; flat 215 ps at ff, within), which stand in
       ``signoff/pending``; flat timing +0.194 ns setup and +0.064 ns hold;
       ``view_match`` 0 of 80 rows over 25 ps; IR drop 0.289%; the reset
       crossing test passes

The skew, IR, view_match and flat timing logs are the same to the digit as
those of ``own_checks_12``, run times aside. Time: lane 23 minutes to its
final stage, top 67 minutes to the end of its ECO (a sign-off run and the
second ECO of ``binner_route_7`` shared the machine), then 5 minutes of lane
sign-off, 26 of top sign-off and 13 of own checks. ``make handoff-collect``
on the same build then collected every hand-off file, with the manifest
naming these runs.
