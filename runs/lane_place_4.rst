Lane placement with every supply pin joined
===========================================

The floorplan check gained a test that every supply pin of every cell sits on
a supply net. On the database of lane_place_3 it failed::

   FAIL  every supply pin on a supply net (2908 not)

The pins belong to the port buffers and the repair buffers that placement adds
after the power grid is built (322 ``buf_2`` and 385 ``buf_4`` among them,
four supply pins each). The grid's connection rules are stored in the
database, so a ``global_connect`` in a hook after detailed placement joins
them. A run of the probe on the old database with that command left no pin
open.

.. list-table::
   :header-rows: 1

   * - run
     - supply pins on no net
     - utilization
     - WNS ss (ns)
     - hold WNS (ns, ideal clocks)
   * - lane_place_3
     - 2,908
     - 50.0%
     - +1.540
     - +0.024
   * - lane_place_4
     - 0
     - 49.8%
     - +1.576
     - -0.013

The lane's RTL had also changed between the two runs (fill tiles now wait for
their node writes), which explains the small move in slack. Hold is judged
only after the clock tree.
