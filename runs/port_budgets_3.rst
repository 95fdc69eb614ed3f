Lane port budgets derived again from binner_route_7 (port_budgets_3)
====================================================================

``scripts/port_budgets.sh`` was run on the routed lane and the routed top of
``binner_route_7`` with their sign-off parasitics, into a scratch file;
``sdc/lane/budgets.tcl`` was not changed. Figures in ns from the mean register
clock arrival at the lane, ``func``:

.. list-table::
   :header-rows: 1

   * - port
     - budget the lane is built against
     - derived from binner_route_5
     - derived from binner_route_7
   * - ``cmd_ready``, output, latest
     - 8.67
     - 9.86
     - 9.18
   * - ``cmd_data[*]``, input, earliest
     - -0.45
     - -0.13
     - -0.38
   * - ``state_read_data[*]``, input, earliest
     - -0.56
     - -0.20
     - -0.35
   * - ``link_done``, input, earliest
     - -0.23
     - -0.02
     - -0.21
   * - ``link_exhausted``, input, earliest
     - -0.38
     - -0.09
     - -0.37
   * - ``link_grant_valid``, input, earliest
     - -0.34
     - -0.11
     - -0.37
   * - ``link_grant_addr[*]``, input, earliest
     - -0.19
     - 0.00
     - -0.01
   * - ``record_almost_full``, input, earliest
     - -0.21
     - 0.00
     - -0.13

The rebuilt top delivers ``link_grant_valid`` 0.03 ns earlier than the
earliest that the lane was built to allow for, so the lane's own hold check
on that input is 0.03 ns optimistic. Every other port stays within its
budget, ``link_done`` and ``link_exhausted`` by 0.01 to 0.02 ns. Flat timing,
which joins the routed lane to the routed top, meets hold in every mode and
corner (+0.064 ns at ff, ``own_checks_12``), so no path misses. The lane was
not rebuilt against the new figures; doing so would change the lane and its
views, and the top would have to follow.
