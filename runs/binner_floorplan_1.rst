Top floorplan: SRAM rows
========================

The macro script puts each SRAM row on the first placement row at or above its
target whose macro top edge lands just above a multiple of 6.9 um, because
such rows routed the SRAM pins cleanly where edges 2.5 and 3.6 um above
overflowed. The first floorplan asked for 0.8 um within 0.5 um, and the rows
came out high::

   [INFO FLW-0911] bank0/macro.u_sram R0 at 160.08 680.00
   [INFO FLW-0911] pool0/macro.u_sram R0 at 19.78 1123.36

With the lanes then 516.8 um tall, that left 90 um between the lanes and the
banks and a 49 um north strip. With the band widened to 0.3 to 1.5 um above the multiple,
the rows land within one or two placement rows of their targets.

.. list-table::
   :header-rows: 1

   * - run
     - lane height (um)
     - bank row y (um)
     - gap under the banks (um)
     - north row y (um)
     - middle band (um)
     - north strip (um)
   * - binner_floorplan_1
     - 516.8
     - 680.00
     - 89.8
     - 1123.36
     - 45.9
     - 48.6
   * - binner_place_2
     - 554.88
     - 666.40
     - 38.1
     - 1109.76
     - 45.9
     - 62.2
