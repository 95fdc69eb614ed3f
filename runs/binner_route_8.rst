Top rebuilt for the APB register change (binner_route_8)
========================================================

Commit ``1a38665`` makes the APB registers act on the core's answer three
``pclk`` edges after it arrives (``reset_crossing_2``), which adds 21
registers on the APB clock. The lane's RTL is unchanged, and its stages and
views are those of ``lane_route_4``; its sign-off ran again
(``signoff_lane_14``, SIGNOFF PASS with ``--record``, no change in
``runs/signoff.csv``). The top was built again from synthesis: 26,516 cells
against 26,397, and 6,040 registers in the top's own chains against 6,019.
The tree stage's repair left setup at +0.020 ns and hold at +0.051 ns in the
flow's own timing, and the final stage reported -0.18 ns of setup with the
flow's parasitics (-0.21 ns on binner_route_7). The ECO stage took three
forms before the top passed.

First ECO: delay cells at the far end of a long net (failed)
-------------------------------------------------------------

The ECO put a ``dlygate4sd1_1`` in front of the scan input of
``u_apb_registers/end_toggle``, the first register of chain 17, whose driver
``scan_in_buffer_17`` stands 1,401 um away at the south edge. Its small input
then ended the long met3 wire, and sign-off failed on one net, with every
other check passing (``signoff_binner_14``)::

   fail nets: 1 nets break an antenna rule: scan_in_buffered_17 on met3 at u_apb_registers/eco_hold_09533/A (ratio 17065.27, at most 9398.60)

The net already carried eleven diodes, nine from the flow and two from the
ECO's diode-per-pin round.

Second ECO: the delay cell beside the driver (failed)
-----------------------------------------------------

Where the driver is over 500 um away, the delay cell now goes beside it
(commit ``b1a233c``). Two of the 13 delay cells moved so (1,401 and 627 um),
and the antenna check passed. The delay cell then drove the long wire
alone, and the electrical check failed in every mode at ss and tt
(``signoff_binner_15``)::

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_apb_registers/end_toggle$_DFFE_PN0P_/SCD 3.374 ns (at most 1.5), u_apb_registers/eco_hold_09533/X 3.338 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_apb_registers/eco_hold_09533/X 229.4 fF (at most 102.5)

The ECO's ``repair_design`` missed it, because the new net has no
parasitics until it is routed.

Third ECO: a buf_8 behind the delay cell
----------------------------------------

A ``buf_8`` beside the delay cell drives the long wire, as
``scan_in_buffer_17`` did before the ECO (commit ``79b4bc7``). ``make
signoff-binner`` (``--record``, ``signoff_binner_16``) and ``make
own-checks`` (``own_checks_14``):

.. list-table::
   :header-rows: 1

   * - check
     - binner_route_7
     - this build
   * - sign-off, top
     - PASS, 30 checks
     - PASS, 30 checks (record written)
   * - setup at ss / hold, top
     - +0.194 / +0.031 ns
     - +0.212 / +0.033 ns (``prdata[14]`` in ``shift`` at ff)
   * - port register skew at ss
     - 0.378 ns
     - 0.342 ns
   * - top skew at ss / ff (own check)
     - 633 / 215 ps
     - 736 / 229 ps
   * - lane clock pins at ss (own check)
     - 3.018 to 3.036 ns
     - 2.750 to 3.116 ns
   * - flat skew at ss / ff
     - 633 / 215 ps
     - 791 / 258 ps
   * - flat timing, setup / hold
     - +0.194 / +0.064 ns
     - +0.212 / +0.017 ns
   * - IR drop in self-test, top VSS
     - 4.80 mV
     - 6.80 mV (0.38%)
   * - view_match, largest difference
     - +0.011 ns
     - -0.008 ns (0 of 80 rows over 25 ps)
   * - mutants, top
     - 27/30, 17/20
     - 27/30, 17/20 (same survivors)

Setup improved and hold is as before. Flat timing reads its worst hold,
+0.017 ns, on the output ``prdata[14]`` in ``shift`` at ff, where sign-off of
the top alone reads +0.033 ns; its worst register hold is +0.065 ns.

The clock got worse. The tree stage placed the level-1 buffers 1,504 and
1,516 um from the outer lanes' clock pins (802 and 790 um on
binner_route_7) and hung the inner lanes on its delay buffers 558 and 571 um
away (30 and 19 um before), so the four lane clock pins are no longer within
18 ps of each other. The ECO's far-load rule also cloned the level-1 buffers
``clkbuf_1_0_0_clk`` and ``clkbuf_1_1_0_clk`` onto the net before the root
(and ``clkbuf_6_16__f_clk_regs`` as intended), which moved the outer lanes
earlier. A fourth form that leaves the branches to the lanes' and SRAMs'
clock pins alone was tried (``binner_clone_trial_1``) and not adopted. The
transitions at the lane clock pins are 0.123 to 0.126 ns at ss, 0.077 to
0.080 ns at tt and 0.057 to 0.059 ns at ff, within the views' 0.13, 0.08 and
0.06 ns.

The top's worst VSS drop in self-test rose from 4.80 to 6.80 mV on the rail
above the lanes (0.38% against 2%); it was not traced further.

``signoff run --release`` on this build passed at both levels with the
record compared (``signoff_lane_15``, ``signoff_binner_17``). Not run for
this build: the release run on a clean checkout and ``make
handoff-collect``. The scan and self-test files were generated by
``scripts/test_description.sh`` on this build into a scratch folder.
