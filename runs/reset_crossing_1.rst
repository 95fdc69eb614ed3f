reset_crossing_1: resets that cross domains, split at one edge
===============================================================

``tests/reset_crossing/run.sh`` lets ``presetn`` fall at a chosen ``clk`` edge
and ``rst_n`` at a chosen ``pclk`` edge, in a bank0 self-test and in APB writes
to ``ERROR`` and ``BIST_START``. Two copies of the binner run on the same
stimulus, with the reset pin of one falling 0.5 ns before the edge and of the
other 0.5 ns after it. Just after the edge, every bit of each register that
Yosys finds in the fan-out of ``u_apb_reset_core`` or ``u_core_reset_pclk``
takes either copy's value at random, which is what a register does when the
fall arrives inside its setup window. The first copy must then bring
``hub_ready`` back, read ``BIST_STATUS`` and ``STATUS`` as the interface says,
never raise ``pready`` outside an access phase, and pass a further self-test.

On the RTL before the view synchronizers (commit 1c67075, applied by
``tests/reset_crossing/bad_input.sh``) the search found 114 registers that
sample ``apb_reset_n_core`` (the self-test controller and all eight march
engines) and 12 that sample ``core_reset_n_pclk`` (the APB handshake,
command and status registers). The run failed in every group where the
fault can arise::

   CROSSING FAIL presetn selftest edge 357: hub_ready still low 1500 cycles after the reset
   CROSSING FAIL presetn selftest edge 357: STATUS reads 00000002 once hub_ready is up, expected 00000001
   CROSSING FAIL rst_n selftest edge 1203: BIST_STATUS reads 00000000 after rst_n in a self-test, expected aborted or done
   CROSSING FAIL rst_n start_write edge 0: pready high outside an access phase
   CROSSING FAIL rst_n start_write edge 0: ID reads 00000000

A run of cases stops at its first failure, so the counts below are of pieces
of eight cases, each failing at least once:

.. list-table::
   :header-rows: 1

   * - reset, scenario
     - RTL before
     - with the synchronizers (4332c24)
   * - ``presetn`` in a self-test
     - 11 pieces fail (``hub_ready`` held low, ``STATUS`` 0x2)
     - 168 cases pass
   * - ``rst_n`` in a self-test
     - 12 pieces fail (``BIST_STATUS`` 0)
     - 102 cases pass
   * - ``rst_n`` in an ``ERROR`` or ``BIST_START`` write
     - 7 pieces fail (``pready`` outside an access, ``ID`` read 0)
     - 120 cases pass
   * - ``presetn`` in an ``ERROR`` or ``BIST_START`` write
     - 4 pieces of ``BIST_START`` writes fail (``hub_ready`` held low); ``ERROR`` writes pass
     - 200 cases pass
   * - registers found sampling the other domain's reset
     - 114 on ``clk``, 12 on ``pclk``
     - ``u_apb_reset_core_sync.sync_stage``, ``u_core_reset_pclk_sync.sync_stage``

With the synchronizers all 590 cases in 84 runs pass in 25 s on four
threads. The write cases draw four random splits at each edge, because a
split that matters there needs two particular bits to differ. The self-test
is sampled at every edge for its first 47 edges and over the end of the
march, the release and the start of the clear, and at every 103rd ``clk``
edge (99th ``pclk`` edge) in between. Edges in the middle of the march were
not all run.
