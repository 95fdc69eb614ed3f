Lane clock pins and lane views (trial, not adopted)
===================================================

``view_match_1`` found the lane's timing views up to 0.35 ns away from flat
timing through the lane ports, with two suspected causes: an ideal clock edge
at the lane's ``clk`` pin in the views, and the flow's extraction in place of
per-corner extraction. This trial tested both on the final build
(``binner_route_4`` with its ECO, ``lane_route_4``). Nothing here is in the
design.

Cause
-----

In the routed top the clock tree drives ``u_lane1`` and ``u_lane2`` from
buffers within 15 um of their ``clk`` pins, while ``u_lane0`` and ``u_lane3``
hang on 780 um wires from level-1 buffers near the middle of the die
(``clkbuf_1_0_0_clk`` at x = 1,451 um for a pin at x = 672 um). The rise
transition at the pins, with sign-off's parasitics
(``runs/trials/lane_clock_pins.tcl``):

.. list-table::
   :header-rows: 1

   * - corner
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ss
     - 0.332 ns
     - 0.141 ns
     - 0.115 ns
     - 0.485 ns
   * - ff
     - 0.157 ns
     - 0.069 ns
     - 0.057 ns
     - 0.237 ns

The figures of 0.46 and 0.54 ns in ``view_match_1`` were not reproduced. One
view cannot describe both kinds of pin, so the top must drive all four alike.

What was tried
--------------

Views A were written by ``runs/trials/lane_views_rcx.tcl``, one corner a
session, on OpenRCX parasitics of the routed lane with the kit's max, nominal
and min rules for ss, tt and ff and the cut resistances that sign-off uses.
The SPEF came out equal to sign-off's (22,329 nets, 124.9 pF at ss, against
116.5 pF in the flow's single SPEF). Views B are A with a clock transition at
``clk`` equal to what the inner lanes see (0.13 ns at ss, 0.06 ns at ff,
0.08 ns at tt).

On a copy of the routed top, ``runs/trials/lane_clock_buffers.tcl`` placed
one ``clkbuf_16`` about 10 um from the pins of ``u_lane0`` and ``u_lane3``,
legalised only the two new cells and routed only the four changed nets again:
27, 21, 21 and then 0 violations, no antenna violation, 4 min 52 s on four
threads. Sign-off's extraction of that database (``signoff run --only
parasitics``) fed ``scripts/view_match.tcl``, ``scripts/flat_timing.tcl`` and
``scripts/clock_skew.tcl`` unchanged, in ``func``.

Results
-------

Rows of ``view_match`` over 25 ps (ss setup, ss hold and ff hold, 15 rows a
lane):

.. list-table::
   :header-rows: 1

   * - top
     - views
     - rows over
     - range
   * - as built
     - as built
     - 46 of 60
     - -0.284 to +0.350 ns
   * - as built
     - A
     - 50 of 60
     - -0.205 to +0.332 ns
   * - as built
     - B
     - 33 of 60
     - -0.150 to +0.390 ns
   * - outer lanes buffered
     - as built
     - 44 of 60
     - -0.135 to +0.293 ns
   * - outer lanes buffered
     - B
     - 15 of 60
     - -0.042 to +0.389 ns

With the buffers, the transition at the outer pins fell to 0.117 and
0.116 ns at ss (0.058 ns at ff), and the spread of the four lanes' clock
arrivals from 550 to 255 ps at ss. Flat timing and skew:

.. list-table::
   :header-rows: 1

   * - figure
     - as built
     - outer lanes buffered
   * - flat setup at ss
     - +0.244 ns
     - +0.239 ns (same path, pool0 ``dout1[7]``)
   * - flat hold at ff
     - +0.052 ns
     - +0.064 ns
   * - flat skew, ss / ff
     - 1,040 / 307 ps
     - 977 / 281 ps
   * - top skew with the lanes as views, ss / ff
     - 917 / 311 ps
     - 861 / 281 ps
   * - top skew, own sinks, ss / ff
     - 689 / 209 ps
     - 688 / 209 ps

The 15 rows left with views B on the buffered top fall into three groups,
alike in every lane. ``state`` setup at ss is +0.30 to +0.39 ns optimistic:
the paths start at ``state_read_data``, which the top drives with a 0.67 ns
transition while the views were written with a ``buf_2`` driver at the
inputs. ``cmd`` hold is +0.05 to +0.19 ns optimistic, cause not found.
``link`` setup is 0.02 to 0.04 ns pessimistic on three lanes.

Conclusion
----------

Buffering the outer lanes' clock pins is cheap and helps every figure it
touches: the flat skew at ff comes within its 300 ps budget. Together with
views B it is the way to close the view mismatch, but it changes the views
that the top is built on, so it needs a full rebuild of the top. It is not in
this build. The input transition at ``state_read_data`` and the ``cmd`` hold
rows still need their own fixes.

Not run: sign-off timing, DRC and LVS of the buffered top, a GDS, ``shift``
and ``bist``, ``view_match`` at tt, and its bad input on the new views.
