Lane port budgets derived again from binner_route_5 (port_budgets_2)
====================================================================

``scripts/port_budgets.sh`` was run on the routed lane of ``lane_route_4``
and the routed top of ``binner_route_5`` with its sign-off parasitics, into a
scratch file; ``sdc/lane/budgets.tcl`` (derived from ``binner_route_3``, the
budgets the lane is built against) was not changed. Derived from
``binner_route_4`` the same way, the earliest input arrivals had moved up to
0.18 ns earlier than the lane's budgets, so the loop had not settled.

Every figure below is in ns from the mean register clock arrival at the
lane, ``func`` (``shift`` gives the same figures).

.. list-table::
   :header-rows: 1

   * - port
     - budget the lane is built against
     - derived from binner_route_5
   * - ``cmd_ready``, output, latest
     - 8.67
     - 9.86
   * - ``cmd_data[*]``, input, earliest
     - -0.45
     - -0.13
   * - ``state_read_data[*]``, input, earliest
     - -0.56
     - -0.20
   * - ``link_done``, input, earliest
     - -0.23
     - -0.02
   * - ``link_exhausted``, input, earliest
     - -0.38
     - -0.09
   * - ``link_grant_valid``, input, earliest
     - -0.34
     - -0.11
   * - ``link_grant_addr[*]``, input, earliest
     - -0.19
     - 0.00
   * - ``record_almost_full``, input, earliest
     - -0.21
     - 0.00

Every other port is unchanged (inputs 7.20 latest and 0.00 earliest, outputs
7.20). On every port the budget that the lane is built against is at least
as strict as what the top now delivers: inputs arrive 0.21 to 0.36 ns later
than the earliest the lane allows for, and ``cmd_ready`` may leave 1.19 ns
later. Which change between ``binner_route_4`` and ``binner_route_5``
moved the arrivals (the buffered clock pins of ``u_lane0`` and ``u_lane3``,
the corrected views, or the top's new tree and placement) was not traced. The lane was not built again on the looser budgets; the pair as
built is consistent, and flat timing of both final netlists meets
(``own_checks_8``).
