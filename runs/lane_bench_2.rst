The lane's own testbench as its sign-off bench
==============================================

At a release the sign-off command counts mutants and coverage from the
design's own bench alone. Until now the lane's own bench was the top's
testbench, with the lane in place as ``dut.u_lane0``, and it caught 25 of the
30 lane mutants (``signoff_lane_release_1`` failed on that alone). The lane
testbench of ``signoff_lane_5`` ran only as an extra bench, and by itself
caught 18 of 30 and 11 of 20 in control logic (``mutants_lane_alone_1``).

Cause
-----

The first lane testbench let the lane go idle after every primitive, tied
``record_almost_full`` low, granted node addresses at once, used lane 0 only
and sent primitives of at most one edge. Reads never met writes in flight,
the interlock queue stayed empty, the second pass never ran, and records were
only counted.

Change
------

``tests/lane_bench/lane_tb.sv`` was written again from the plan's lane
ports, tile-state word, read-modify-write, second pass and allocator
sections, and from the interface's classification, operations and bin
records. It now:

- sends primitives back to back with random gaps between beats, over all
  four lane indices (``+lane``), with convex polygons and single tight edges
  of 0 to 8 edges, so that 7 and 8 edges take the second pass
- models the bank with its read latency, a record FIFO that stalls and
  raises ``record_almost_full``, and an allocator that grants slowly, starves
  or runs dry, with ``link_done`` delayed
- checks every bank read, state word (the first-pass class in bits 23:22
  too), node word and address, every field of every tile record, the end
  mark of every fill, the error pulses, ``status_frame`` and ``status_busy``,
  and every output at 0 while ``rst_n`` is low
- puts a ``PUSH`` tile that waits for its node ahead of one-tile fills, so
  that reads meet writes in the read stages and in the queue.

``designs/lane.json`` names it as the lane's bench with eight runs (seeds 1
to 8), about 1 s together. The top's testbench stays in the lane's
configuration as an extra bench with its ten runs, and the coverage exclusion
for ``reset_synchronizer``, which no longer matched anything, was removed.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - mutants
     - control mutants
     - lines, branches
   * - ``mutants_lane_alone_1``
     - first lane testbench alone
     - 18 of 30
     - 11 of 20
     - 94.9%, 93.1%
   * - ``mutants_lane_alone_2``
     - new lane testbench alone
     - 28 of 30
     - 18 of 20
     - 100%, 100%
   * - ``mutants_lane_3``
     - new lane testbench, the top's as extra bench
     - 28 of 30
     - 18 of 20
     - 100%, 100%
   * - ``signoff_lane_release_2``
     - ``signoff run --release`` on ``lane_route_4``
     - 28 of 30
     - 17 of 20
     - 100%, 100%

In ``signoff_lane_release_2`` every check passed under the release bars but
one: the record check failed because ``runs/signoff.csv`` still held the
lane's ``bench_cycles`` and ``bench_tiles_per_kcycle``, figures of the top's
workload run that the lane's own bench does not print. Those two rows were
removed, and the lane's power, now from the lane bench's activity, is
16.71 mW against 17.04 mW before. The control count there is 17 of 20, on the
release bar of 85%: the lost reset of ``u_sequencer.leftward``, proved to
change no output in the other runs, stayed undecided in this one and counted
as a survivor.

Each new check was seen failing on at least one mutant. Gate-level
simulation of the eight runs on the synthesized and the final netlist, from
three random starts and from all ones, passes.

Four mutants survive. Two change no output: evaluator 1 enabled again in a
second pass holds the first pass's edge 1, already in the stored class, and
the other push-id slot rewritten at the start of a second pass belongs to a
push whose tiles have all retired by then. The spare beat register taking
the idle beat while the beat index is 6 is overwritten by edge 6 before the
replay. A stale interlock queue entry counted as a hazard when exactly three
tiles are queued adds a stall of a few cycles; the plan bounds the issue
latency only while the merge stage does not stall, so no check covers it.
