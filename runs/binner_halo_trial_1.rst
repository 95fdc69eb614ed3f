Lane PDN halo of 7.5 um in y (binner_halo_trial_1, not adopted)
===============================================================

``ir_spot_1`` found the VSS rails of the rows next to the lanes without via
stacks over the lanes, because the lanes' PDN halo of 8 um ends the met4
straps 0.1 um into those rails. This trial sets the lane grid's halo to
7.5 um at the bottom and top (``runs/trials/lane_halo.patch``, ``git diff``
against ``ac1e552``) and builds the top again from its floorplan on six
threads, with the ECO clone of ``binner_route_6``.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - binner_route_6
     - this trial
   * - worst VSS drop at the top, self-test
     - 5.68 mV (0.316%)
     - 0.38 mV (0.021%)
   * - sign-off, top
     - PASS
     - FAIL on slack: hold in ``shift`` at tt and ff, down to -0.054 ns
       (``u_apb_registers/error_bits`` D pins) and output hold on
       ``prdata`` down to -0.036 ns
   * - flat timing, hold at ff
     - +0.064 ns
     - -0.072 ns in ``shift``
   * - top skew at ss (own sinks / with lane views)
     - 641 / 641 ps
     - 625 / 743 ps
   * - global route overflow
     - 0
     - 0

The halo change does what it should: the rail's drop falls to that of the
rest of the grid. But the rebuild from the floorplan gives a new placement
and tree, and that tree misses hold in ``shift`` on the APB registers, which
the ECO did not take up. The ECO's clone rule also fired on two buffers of
the macro tree (``clkbuf_1_0_0_clk`` and ``clkbuf_1_1_0_clk``, whose far
loads are lane clock buffers) after the hold endpoints had been chosen; that
these clones moved the APB registers' hold is suspected and was not traced.
The trial is not adopted. Before it is, the clone rule should be limited to
register trees or run before the hold analysis, and the shift hold of the
rebuilt top closed.

Not run: the lane's sign-off (unchanged lane), the tt corner of the skew
script.
