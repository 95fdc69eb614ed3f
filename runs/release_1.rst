Release 1.0 runs (release_1, release_2)
=======================================

Release 1.0 is judged by ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout, which builds both levels and then runs ``signoff run --release`` at
each level and the project's own checks.

release_1
---------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``865d0f3``,
with ``build/`` linked to an empty folder. The build took 80 minutes on eight
threads (lane to GDS, lane views one corner a session, top, top ECO). The
routed databases came out bit-identical to ``lane_route_4`` and
``binner_route_4`` with its ECO; the GDS files differ only in their headers.
The sign-off step then stopped at once at both levels::

    signoff run signoff/lane.toml -j 8 --record --release
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks that read sign-off's exports failed for want of them (skew
and flat timing); the others passed. ``flow/signoff.mk`` passed ``--record``
in every run, so ``1b5e768`` makes ``SIGNOFF_FLAGS`` replace it.

release_2
---------

``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of ``1b5e768``,
with ``build/`` linked to the folder of release_1. Every flow stage was up to
date by the content of its inputs, since ``1b5e768`` changes only the
sign-off targets, so the run went straight to sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff_lane_7``
     - SIGNOFF PASS under the release bars, 29 checks; mutants 28 of 30 and
       18 of 20 by the lane's own testbench, lines and branches 100%
   * - ``signoff_binner_7``
     - SIGNOFF PASS under the release bars, 31 checks, DRC and LVS clean;
       setup +0.244 ns, hold +0.070 ns, mutants 27 of 30 and 17 of 20
   * - ``own_checks_7``
     - every check passes but the three skew checks (lane 270 ps, top
       689 ps and flat 1,040 ps at ss, flat 307 ps at ff), which stand in
       ``signoff/pending``; flat timing +0.244 ns setup and +0.052 ns hold,
       IR drop 0.54%

Sign-off took 7 minutes for the lane and 20 for the top on eight cores, and
the own checks 8 minutes. ``make signoff`` exits with status 1 because of the
skew checks. Every figure equals that of ``signoff_lane_6``,
``signoff_binner_6`` and ``own_checks_6`` on the same databases, except the
lane's power, now from its own testbench's activity (16.71 mW), and the top's
(189.04 mW against 190.35 mW). The excerpts under ``runs/`` made again by
``scripts/run_excerpts.sh`` from this run came out unchanged.

``make handoff-collect`` on a clean checkout of ``1b5e768`` in the same build
folder then collected every hand-off file, with the manifest naming the
sign-off verdicts of these runs (PASS at both levels) and no changed file in
rtl, sdc, flow or scripts.

Not run in this release: ``scripts/view_match.tcl`` (run by hand, last result
in ``view_match_1``).
