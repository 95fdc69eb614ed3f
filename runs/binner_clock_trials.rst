Top clock tree: two trials on the port registers that failed
=============================================================

Sign-off of the first routed top (``signoff_binner_1``) found the clock
arrivals at 10 of its 392 port registers more than 0.5 ns after their mean
at ss, the worst ``u_intake/store_write_data[61]`` at +0.558 ns. We traced the
late registers on the routed database with the sign-off parasitics. All of
them hang on leaf buffers under the west half of the north edge (the intake's
high data bits and the merge's low record bits), and every one of those leaves
is driven by ``clkbuf_6_21__f_clk_regs`` at (1294, 661), south of the bank
row, about 1 mm from its leaves at y = 1,227 to 1,719::

   clkbuf_6_21__f_clk_regs   clkbuf_16  in 3.982  out 4.624  fanout 9   at 1294,661
   clkbuf_leaf_175_clk_regs  clkbuf_16  in 4.812  out 5.400  fanout 10  at 1333,1719

So the last two stages of the tree carry 0.64 and 0.59 ns over long wires,
while the leaves of the east half (``clkbuf_6_52__f`` at 2552, 1175) sit near
their parent and come 0.7 ns earlier. The tree has nine levels of
``clkbuf_16`` and an insertion delay of 4.6 ns at ss, which is also why the
top's own skew is 872 ps at ss and 279 ps at ff.

Both trials were judged on global routes of the same placement, with the
arrival spread over the 379 port registers of the hub, record and pool ports.

.. list-table::
   :header-rows: 1

   * - trial
     - port registers at ss (ns)
     - spread (ps)
     - kept
   * - flow's tree (``binner_cts_2``), as built
     - 4.799 to 5.412, mean 5.034
     - 613
     -
   * - late leaves moved one level up the tree, on the global routes
     - 4.867 to 5.740 after one round
     - 873
     - no
   * - tree builder with ``-distance_between_buffers 250``
     - 5.257 to 5.976, mean 5.537
     - 719
     - no

Moving the five late leaves to the net in front of their parent took the
parent's delay out of their path but hung five 1 mm wires on
``clkbuf_5_10_0_clk_regs``, which then came later for every other branch
below it, and the next round found seven more late leaves. Repeaters every
250 um made every branch longer and the spread wider. Neither change was
kept, and the scripts of the first trial are not in the flow.

The cause stands: the tree builder's H-tree serves the north strip from a
branch point south of the bank row. The fix we see is the trunk that the
plan describes, from the south clock pin up the channel between lanes 1 and
2 with taps in the middle band for the north strip, built by our own script
ahead of the tree builder. It was not built in this round, so the port
register skew and the top's skew budget stay open with the figures of the
routed top.
