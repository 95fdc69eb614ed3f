Lane rebuilt against the final top's budgets, top rebuilt on it (binner_route_4)
=================================================================================

The lane had been closed against port budgets derived from the first routed
top (``binner_route_1``). Derived again by ``scripts/port_budgets.sh`` from
the final top (``binner_route_3`` with its ECO, rebuilt from a clean checkout
as run ``rebuild_1``), they changed on two kinds of port:

- ``cmd_ready``: the top needs 8.67 ns of the period, not 9.11 ns, so the
  lane must drive it 0.44 ns sooner.
- Inputs: the top's data reaches the lane's pins up to 0.56 ns before the
  lane's mean register clock (``state_read_data`` -0.56, ``cmd_data`` -0.45,
  ``link_exhausted`` -0.38, ``link_grant_valid`` -0.34 ns), where the old
  budgets allowed none, so the lane must hold those inputs back.

We committed the new budget file (commit ``d29a596``) and ran ``make signoff``
once on a clean checkout of that commit. The lane was rebuilt from synthesis
(``lane_route_4``), its views written one corner a session, and the top
rebuilt from synthesis on them (``binner_route_4``) with its ECO stage. The
ECO put 11 delay cells at hold endpoints (18 before), resized 58 cells for
setup, rerouted 89 nets, and repaired one antenna net with 2 diodes in the
first of its rounds. Build time was about an hour on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - lane_route_3, binner_route_3 (signoff_*_5)
     - lane_route_4, binner_route_4 (signoff_*_6)
   * - lane setup at ss, sign-off
     - +0.278 ns
     - +0.160 ns
   * - lane hold at ff
     - +0.044 ns
     - +0.048 ns
   * - lane cells, cell area
     - 23,150, 189,056 um2
     - 23,206, 189,194 um2
   * - top setup at global route, before the ECO
     - -0.345 ns
     - +0.015 ns
   * - top setup at ss, sign-off
     - +0.163 ns
     - +0.244 ns
   * - top hold, all modes and corners
     - +0.058 ns
     - +0.070 ns
   * - flat timing, setup at ss and hold at ff
     - +0.163 and +0.066 ns
     - +0.244 and +0.052 ns
   * - clock pin slew at tt, port register skew
     - 146 ps, 0.284 ns
     - 120 ps, 0.271 ns
   * - skew lane, top, flat at ss
     - 265, 714, 931 ps
     - 270, 689, 1,040 ps
   * - skew flat at ff
     - 285 ps
     - 307 ps
   * - top power in the workload
     - 192.3 mW
     - 190.3 mW
   * - IR drop in BIST, both levels
     - 0.71%
     - 0.54%
   * - sign-off
     - PASS, PASS
     - PASS, PASS

The lane gained 56 cells, which we did not trace one by one; the budgets
were the only change. Its worst setup slack fell by 0.12 ns and is still
met; which path that is was not compared with the old one. The top's pool0 read path is still its worst
(+0.244 ns, ``pool0`` ``dout1[7]`` to ``read_data[7]``).

Both levels pass sign-off and flat timing meets in every mode at ss and ff.
Skew got worse: the flat figure at ff is now 307 ps, 7 ps over its budget,
where it was within before. It stays listed with the other skew rows.

The budget loop has not settled. Derived once more from ``binner_route_4``,
``cmd_ready`` loosens to 8.85 ns and the earliest inputs move up to 0.18 ns
earlier (``link_done`` -0.41, ``state_read_data`` -0.67,
``record_almost_full`` -0.35 ns). Flat hold meets with them (+0.052 ns at
ff), so we kept the lane as built and did not iterate again.
