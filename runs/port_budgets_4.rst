Lane port budgets derived again from binner_route_8 (port_budgets_4)
====================================================================

``scripts/port_budgets.sh`` was run on the routed lane and the routed top of
``binner_route_8`` with their sign-off parasitics, into a scratch file;
``sdc/lane/budgets.tcl`` was not changed. Figures in ns from the mean register
clock arrival at the lane, ``func`` (``shift`` gives the same):

.. list-table::
   :header-rows: 1

   * - port
     - budget the lane is built against
     - derived from binner_route_7
     - derived from binner_route_8
   * - ``cmd_ready``, output, latest
     - 8.67
     - 9.18
     - 9.16
   * - ``cmd_data[*]``, input, earliest
     - -0.45
     - -0.38
     - -0.38
   * - ``state_read_data[*]``, input, earliest
     - -0.56
     - -0.35
     - -0.44
   * - ``link_done``, input, earliest
     - -0.23
     - -0.21
     - -0.23
   * - ``link_exhausted``, input, earliest
     - -0.38
     - -0.37
     - -0.29
   * - ``link_grant_valid``, input, earliest
     - -0.34
     - -0.37
     - -0.25
   * - ``link_grant_addr[*]``, input, earliest
     - -0.19
     - -0.01
     - -0.03
   * - ``record_almost_full``, input, earliest
     - -0.21
     - -0.13
     - -0.15

Every port of the rebuilt top lies within the budget that the lane was
built against. ``link_done`` arrives at the budget itself, to the 0.01 ns
that the script rounds to, so the lane's own hold check on it is exact
rather than pessimistic. ``link_grant_valid``, which came 0.03 ns earlier
than the budget on binner_route_7, now comes 0.09 ns later than it. Flat
timing, which joins the routed lane to the routed top, meets hold in every
mode and corner (``own_checks_14``). The lane was not rebuilt.
