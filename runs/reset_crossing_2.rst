reset_crossing_2: a core reset as the core's answer crosses to pclk
===================================================================

A core reset clears ``refused``, ``bist_done`` and ``bist_fail`` at once, but
the ``pclk`` domain sees it through ``u_core_reset_pclk_sync``, two or three
``pclk`` edges later. The end and acknowledge toggles take as long through
``u_end_sync`` and ``u_acknowledge_sync``, and the APB registers used to act
on the held data at the edge where the toggle arrived. A ``rst_n`` just after
a self-test ended then loaded ``done_status`` with 0 and cleared ``busy``
before the reset view fell, so ``BIST_STATUS`` read 0. A ``rst_n`` just after
the core refused a ``BIST_START`` let the write complete without ``pslverr``
and then set ``aborted`` for a test that never started. Now the APB side
takes the answer when the toggle arrives and acts on it three ``pclk`` edges
later (commit 1a38665), and a reset that came first wins.

The reset crossing test of reset_crossing_1 sampled the end of the bank0
self-test only at every 13th ``pclk`` edge and never started a refused
write, so it missed both. It now has:

- ``rst_n`` at every ``pclk`` edge from 1,640 to 1,668 after the start
  write, where ``hub_ready`` rises and ``end_toggle`` flips, with three
  random splits at each edge;
- ``refused_write``: ``presetn`` on both copies stops a bank0 self-test,
  and a second start, which the core refuses while it ends that test,
  meets ``rst_n`` at each of its first 15 ``pclk`` edges (four draws). The
  write must get ``pslverr`` and ``BIST_STATUS`` must read 0;
- late resolution: after the split, each new value that the first stage of
  ``u_end_sync`` or ``u_acknowledge_sync`` takes in the first copy is held
  for one more edge at random, so the event arrives one edge before or
  after the reset view.

.. list-table::
   :header-rows: 1

   * - reset, scenario
     - RTL of release 1.3 (``immediate_answers.patch``)
     - with the change (1a38665)
   * - ``rst_n`` in a self-test
     - 3 pieces fail, at edges 1,652 and 1,653 (``BIST_STATUS`` 0)
     - 187 cases pass
   * - ``rst_n`` in a refused start
     - every piece fails at edge 2 (no ``pslverr``, then ``BIST_STATUS`` 0x00020000)
     - 60 cases pass
   * - other groups
     - pass
     - 488 cases pass

::

   CROSSING FAIL rst_n selftest edge 1652: BIST_STATUS reads 00000000 after rst_n in a self-test, expected aborted or done
   CROSSING FAIL rst_n refused_write edge 2: a start refused while STATUS.bist is 1 completed without pslverr
   CROSSING FAIL rst_n refused_write edge 2: BIST_STATUS reads 00020000 after rst_n in a refused start, expected 0

With the change, 735 cases in 104 runs pass in 28 s on five threads, with
1,191 late resolutions of the event synchronizers. ``bad_input.sh`` now
applies both bad inputs and checks that each fails with its own messages.

The top's testbench run ``test=resets`` got the same two sweeps in 4 ns
steps, 66 cases around the end of a bank2 self-test (37 read ``done``, 29
``aborted``) and 60 over a refused start. On the RTL of release 1.3 it fails
at step 25 of the first sweep (``BIST_STATUS`` 0), and the second sweep run
alone fails at step 13 (no ``pslverr``). The testbench keeps its 12 runs,
the most that the sign-off command's bench check allows.

The change costs three ``pclk`` cycles: writes to ``ERROR`` and
``BIST_START`` now hold ``pready`` low for up to 7 wait states in the bench
(4 before), and ``busy`` falls at the sixth ``pclk`` edge after
``hub_ready`` rises (third before), measured with probes in bench runs
``selftest``, ``resets``, ``random`` and ``reset_offsets``. Presetn cases
and the middle of the march were sampled as in reset_crossing_1, not at
every edge.
