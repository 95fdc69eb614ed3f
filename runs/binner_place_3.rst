Lane pins away from the banks
=============================

In the second top placement every bank sat 38 um above its lane, and about
half of the lane's 243 north pins lay under the bank. A lane routes on met1 to
met4 and the top crosses it on met5 alone, and the banks block met1 to met4 as
well, so the wires from those pins to the broadcast, the allocators and the
record FIFOs in the bank gaps had to run sideways through the 38 um gap.
The placer's routing estimate already showed it::

   [INFO GPL-0041] Total routing overflow: 1809.3514
   [INFO GPL-0045] Average top 2.0% routing congestion: 1.2481

and an exploratory global route of that placement (before clock tree
synthesis, with the flow's layer adjustments) was still in its overflow
iterations after 42 of 50 when its 25 minute limit ended it.

Two changes followed. The lane now places under the bank only the bank's own
pins (the write port below port 0, the read address below the port 1 address
pins) and puts the broadcast, allocator, read data, record and status pins at
its two ends, below the gaps between the banks. The south strip shrank from
62.6 to 40.8 um, which moved the lanes down and left 59.8 um under the banks.

.. list-table::
   :header-rows: 1

   * - run
     - gap under the banks (um)
     - lane pins under the bank
     - GPL overflow
     - top 2% congestion
     - WNS ss (ns)
   * - binner_place_2
     - 38.1
     - about 120 of 243
     - 1809
     - 1.248
     - +0.269
   * - binner_place_3
     - 59.8
     - 50 of 243
     - 1534
     - 1.118
     - +0.662

The placer's figure of about 69% overflowed tiles did not move, so it counts
mostly tiles over the macros. The same exploratory global route now finished
(19 minutes), but not clean::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            162561         88067           54.17%             2 /  1 / 2622
   met2            216142        138762           64.20%             1 /  2 / 3891
   met3            239181         99982           41.80%             3 /  1 / 1610
   met4            157219         42569           27.08%             1 /  2 / 1707
   met5             30651          7683           25.07%             1 /  1 / 1697
   Total           805754        377063           46.80%             8 /  7 / 11527

Of the 11,328 congested cells in its report, 10,684 have no capacity at all on
the layer in question: they lie over the stores and pools (5,419), the banks
(4,048) and the lanes (1,065), which leave only met5, running east to west, to
the top. Outside the macros 644 cells overflow by one or two tracks, mostly in
the middle band and under the banks. Vertical wires can pass only through the
lane channels, the bank gaps, the north row gaps and the die's side margins,
so the next step is to find which nets cross the north row and the banks
(the pool port's read data from pool0 to the east pins is one candidate) and
to give them a path, before the flow's own global route after the clock tree.
This route ran without a clock tree and without timing, so its figures only
compare floorplans.
