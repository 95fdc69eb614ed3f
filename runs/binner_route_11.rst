Lanes on a clock branch of their own (binner_route_9 to binner_route_11)
========================================================================

On binner_route_8 the top's skew at ss rose to 736 ps over its own sinks and
791 ps flat (633 ps for both on binner_route_7). The own skew check
(``scripts/clock_skew.tcl``) gave two causes:

- The tree stage placed its level-1 buffers 1,504 and 1,516 um from the
  outer lanes' clock pins and hung the inner lanes on delay buffers 558 and
  571 um away, so the four pins arrived 2,750 to 3,116 ps. The latest flat
  sink was a register of ``u_lane1``.
- The earliest sink, the lockup latch ``scan_lockup_18_0``, opens on the
  falling edge. The clkbuf_16 tree passes that edge about 0.6 ns sooner than
  the rising one at ss, so the latch came 636 ps ahead of the registers on
  its own leaf (4,348 against 4,984 ps). On binner_route_7 it was 606 ps
  ahead and set that run's 633 ps as well.

The tree stage (``flow/scripts/binner_cts.tcl``) now takes the lanes off the
tree builder's macro tree once it is built and hangs them on an H in the
south strip. A trunk ``clkbuf_16`` stands between the inner lanes' pins,
``lane_clock_west`` and ``lane_clock_east`` stand midway between each pair,
and a ``clkbuf_16`` sits 8 um below each pin, so every pin sees the same
cells and wire lengths. Clock stages would go in front of the trunk until the
lanes' registers sit on the mean of the top's, with the view's insertion
delay derated by 5% as the top's arrivals are. The only other sink of the
old branch, the test clock mux, keeps its place, and each latch on ``clk``
gets clock stages until it opens at the mean register arrival. All arrivals
are the flow's placement estimate. The ECO's far-load clone rule now leaves
alone every net on the way to a block's clock pin, as the trial
``binner_clone_trial_1`` did. The lane was not changed, and the top was
rebuilt from its placed database of binner_route_8.

First form: the trunk on the clock port (binner_route_9)
---------------------------------------------------------

The trunk hung on the ``clk`` port's net, and the mux was held at its ss
arrival. Sign-off passed (``signoff_lane_16``, ``signoff_binner_18``: setup
+0.149 ns, hold +0.055 ns). The skew script on sign-off's netlists and
parasitics gave 531 ps over the top's sinks and 606 ps flat at ss, with the
lane pins at 2,918 to 2,936 ps. Two faults kept it from being adopted:

- The port's net, which the constraints drive from a ``buf_2``, gained the
  trunk and a diode (0.19 against 0.17 pF, slew 1.46 against 1.26 ns). Every
  register moved 0.22 ns later (mean 4,972 ps), while the lanes were tuned
  to the mean taken before the trunk was added. The lanes' registers ended up
  150 ps ahead of the top's mean and set the flat figure.
- The mux's new stages, matched at ss, came 40 ps earlier at ff than the
  branch that they replaced, and ``prdata[14]`` in ``shift`` at ff fell to
  +0.040 ns in the flow's timing (+0.075 ns on binner_route_8).

Second form: the mux held at ff (binner_route_10, stopped)
-----------------------------------------------------------

The mux was held no earlier than its ff arrival before the lanes left. The
build ran in a second build folder, and its ECO stage stopped in flat
timing. ``scripts/flat_timing.tcl`` reads the top's SPEF under ``build/``,
which still pointed at binner_route_9::

   bist ff_n40C_1v95: ERROR spef join: 169 nets lose or gain capacitance where the lane and top SPEF join

The form was not taken further, since the third one includes it. The flow's
scripts under ``scripts/`` read ``build/``, so ``BUILD=`` must name the same
folder as the ``build`` link.

Third form: the trunk behind the tree builder's pin buffer (binner_route_11)
-----------------------------------------------------------------------------

The trunk now hangs on the buffer that the tree builder left at the clock pin
(``delaybuf_3_clk``), so the port carries the same load as before. The
register means are taken with the H in place. The mux keeps its lead on the
registers' mean at ff. From the tree stage's log::

   Lane trunk on delaynet_3_clk, behind delaybuf_3_clk
   Mean clk arrival over 6040 registers: 5.503 ns at ss, 1.931 ns at ff (1.931 ns before the lanes left)
   u_lane0/clk at 3.737 ns, target 3.515 ns (insertion 1.893 ns)
   u_apb_clock_mux/delaybuf_1_clk/A at 1.368 ns at ff, 1.309 ns before the lanes left, registers -0.000 ns later
   scan_lockup_18_0/GATE_N opens at 5.544 ns, mean register arrival 5.503 ns

The lanes came 0.22 ns past their target without any stage, and the routed
result puts them inside the top's span all the same. The ECO cloned only
``clkbuf_6_16__f_clk_regs`` for the reset synchronizers' leaf and added eight
hold delay cells.

Sign-off: ``signoff_lane_17`` SIGNOFF PASS (lane unchanged) and
``signoff_binner_20`` SIGNOFF PASS with ``--record``. Own checks:
``own_checks_15``, all passing but skew. Skew at tt and the lane budgets were
run by hand on the same sign-off netlists and parasitics.

.. list-table::
   :header-rows: 1

   * - figure
     - binner_route_7 (release 1.3)
     - binner_route_8
     - binner_route_11
   * - skew over the top's sinks, ss / tt / ff
     - 633 / - / 215 ps
     - 736 / 409 / 229 ps
     - 537 / 304 / 240 ps
   * - skew flat, ss / ff
     - 633 / 215 ps
     - 791 / 258 ps
     - 537 / 240 ps
   * - ``clk`` at the four lane clock pins, ss
     - 3,018 to 3,036 ps
     - 2,750 to 3,116 ps
     - 2,822 to 2,859 ps
   * - mean register arrival at ss
     - 4,741 ps
     - 4,741 ps
     - 4,650 ps
   * - earliest / latest sink at ss
     - lockup latch / ``u_apb_registers/end_toggle``
     - lockup latch / ``u_intake/store_write_data[57]``
     - ``u_core_reset/release_stage[1]`` / ``u_intake/store_write_data[57]``
   * - sign-off setup / hold, top
     - +0.194 / +0.031 ns
     - +0.212 / +0.033 ns
     - +0.141 / +0.089 ns
   * - port register skew at ss
     - 0.378 ns
     - 0.342 ns
     - 0.324 ns
   * - flat timing, setup / hold
     - +0.194 / +0.064 ns
     - +0.212 / +0.017 ns
     - +0.141 / +0.065 ns
   * - IR drop in self-test, top VSS
     - 4.80 mV
     - 6.80 mV
     - 6.57 mV (0.365%)

At ff the top's skew rose from 229 to 240 ps. The delay that the latch gets
for ss is larger than it needs at ff, so there the latch is the latest sink
(1,836 ps against a mean of 1,681 ps). The worst setup path is
still ``pool0``'s read data at +0.141 ns (+0.212 ns on binner_route_8), and
hold at the top is +0.089 ns on a merge FIFO register. ``prdata[12]`` in
``shift`` now has +0.169 ns. View match stays at 0 of 80 rows over 25 ps
(largest -0.008 ns), the 24 chains shift, and IR drop, flat timing and the
reset checks pass.

Lane port budgets (``scripts/port_budgets.sh`` into a scratch file,
``sdc/lane/budgets.tcl`` unchanged), in ns from the lane's mean register
clock arrival:

.. list-table::
   :header-rows: 1

   * - port
     - budget the lane is built against
     - derived from binner_route_8
     - derived from binner_route_11
   * - ``cmd_ready``, output, latest
     - 8.67
     - 9.16
     - 9.40
   * - ``cmd_data[*]``, input, earliest
     - -0.45
     - -0.38
     - -0.23
   * - ``state_read_data[*]``, input, earliest
     - -0.56
     - -0.44
     - -0.26
   * - ``link_done``, input, earliest
     - -0.23
     - -0.23
     - -0.06
   * - ``link_exhausted``, input, earliest
     - -0.38
     - -0.29
     - -0.21
   * - ``link_grant_valid``, input, earliest
     - -0.34
     - -0.25
     - -0.21
   * - ``link_grant_addr[*]``, input, earliest
     - -0.19
     - -0.03
     - 0.00
   * - ``record_almost_full``, input, earliest
     - -0.21
     - -0.15
     - -0.03

Every port lies within its budget, and ``link_done`` now has 0.17 ns to
spare.

A failed sign-off (signoff_binner_19)
-------------------------------------

The first sign-off of binner_route_11 failed on ``macros`` and ``lvs``::

   fail lef/lane: 7 differences from the LEF that the layout was made with: the obstructions on nwell, ...
   error inside/lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

A ``make binner-clock-picture`` without ``LANE_VIEW_STAGE=final`` had
written the lane's views again from its clock tree stage while sign-off ran,
and through them rebuilt the top's stages up to the clock tree; the lane's
own sign-off ran beside it and emptied its folder. The routed and ECO
databases were not touched. The views were written again from the final
stage (identical to binner_route_8's), the top's synthesis to placement
results were restored from binner_route_8's, which binner_route_11 started
from, and sign-off was run again alone. The floorplan check on the restored
placement gives the same lines as in ``own_checks_15``. The tree stage's
log above is from the build's own output, and the clock picture
``runs/binner_clock.png`` is drawn from the final database by
``flow/scripts/clock_picture.tcl``.

``signoff run --release`` on the same build then passed at both levels with
the record compared (``signoff_lane_18``: 29 checks, ``signoff_binner_21``:
31 checks). Not run for this build: the release run on a clean checkout and
``make handoff-collect``.
