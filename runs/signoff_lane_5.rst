Lane sign-off passes with the lane's own testbench
==================================================

``signoff_lane_5`` is the lane's run in ``make signoff`` on a clean checkout of
commit ``fe8c622``. Its verdict is ``SIGNOFF PASS lane``: 28 checks pass, and
frozen, macros, rebuilt, levels, faults and record have nothing to judge.

Build
-----

The build folder was empty, so ``make signoff`` built both levels from the
sources (lane, lane views one corner a session, top, top ECO), 1 hour 17
minutes on 8 threads. The lane came out exactly as ``lane_route_3``: the same
cell area (189,056.32 um2), setup +0.278 ns at ss and hold +0.044 ns at ff.
A sign-off run of this rebuilt lane with the configuration of commit
``79ac058``, before the change below, repeated ``signoff_lane_4``: open on
mutants alone, with every main figure within 2% of the table.

Mutants
-------

The top's testbench caught 25 of the 30 mutants drawn in the lane (bar 26).
Four of the five survivors change a lane output but no output of the top, so
no check at the top's ports can catch them. We wrote a testbench of the lane
at its own ports (``tests/lane_bench/lane_tb.sv``), from the plan's sections
on the lane ports, the tile-state word, bank addressing and the allocator. It
stands in for the top: a 152-word bank read through a capture register, an
allocator that counts the lane's free link slots, ``link_done`` for every node
write, and a record FIFO that never fills. It checks every state write
against a model of the tile-state word, one bank read for every tile a sweep
visits, node writes at the granted addresses, the tile records of each fill,
and every output at 0 while ``rst_n`` is low. It runs from three seeds as an
``[[extra_bench]]`` of the lane's configuration, about 5,000 cycles each.

The plan now states two rules that the bench checks and that were implied
before: the lane's output registers are cleared by ``rst_n``, and a ``FRAME``
or a ``FILL`` with no tile of its box in the lane's columns reads no bank
word.

.. list-table::
   :header-rows: 1

   * - survivor of the top's bench
     - caught by the lane bench
   * - ``u_merge.state_write_data`` never reset
     - yes: ``outputs not 0 while rst_n is low``
   * - ``!tile_end_only`` stuck at 1 (a fill with no tile in the lane reads word 0)
     - yes: ``bank read of word 0 that no tile visit asks for``
   * - ``u_merge.depth[0]`` stuck at 1 in ``levels_popped``
     - yes: a state word with a popped level left set
   * - ``3'(i) < queue_count`` constant inverted (a stale queue entry counted as a hazard)
     - no: a stall of a few cycles in rare cases, within the interface's bounds
   * - ``4'(k) < spare_count`` constant inverted (evaluator 1 enabled again in a second pass)
     - no: it holds the first pass's edge 1, already in the stored class

Each caught mutant was first run alone against the lane bench outside the
sign-off command, and the sign-off run then counted it. With the lane bench,
28 of 30 are caught and 18 of 20 in control logic (bars 26 and 14).

Open
----

At a release the sign-off command counts only the design's own bench, the
top's, and there the lane stays at 25 of 30. A release run of the lane on the
same checkout (``signoff_lane_release_1``) failed on mutants alone: 83.3%
against at least 85%, every other check passing. The lane bench holds in the
later build too (``signoff_lane_6``, 28 of 30). The two control
survivors (``next_second_pass`` stuck at 0 in ``push_id_even``, ``edge_beat``
stuck at 1 in a spare evaluator's gate enable) are within the control bar.
