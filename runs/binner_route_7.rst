Top rebuilt for the reset view synchronizers (binner_route_7)
==============================================================

Commit ``4332c24`` puts a two-flop synchronizer behind each reset
synchronizer that crosses domains and a two-flop gate in front of the APB
transfers, six registers in all. The lane's RTL is unchanged. Both levels
were built from an empty build folder: the lane came out with the same
sign-off figures as ``lane_route_4`` (``signoff_lane_12``, SIGNOFF PASS with
``--record``, no change in ``runs/signoff.csv``), and the top was built again
from synthesis (26,397 cells, 6,019 scan registers). Global routing ended
with no overflow, and the tree stage's repair left setup at +0.006 ns and
hold at +0.061 ns in the flow's own timing.

The ECO stage took three forms before the top passed.

First ECO: the far clone on the parent net (failed)
---------------------------------------------------

The stage as in ``binner_route_6`` cloned ``clkbuf_6_17__f_clk_regs`` for the
reset synchronizers' leaf on the south edge, 1,120 um away, and added ten
delay cells. Sign-off failed on two checks::

   fail port_skew/func/ss_100C_1v60/clk: 0.54068 ns (at most 0.5), u_core_reset/release_stage[1]$_DFF_PN0_/CLK at 5.27, mean 4.729; 1 of 394 port registers over
   fail synchroniser/u_apb_reset_core.release_stage: ... matches no crossing that an earlier entry has not taken

The clone beside ``clkbuf_6_17`` still drove the 1,120 um wire (0.303 pF), and
the leaf buffer at its end took 0.935 ns at ss, against about 0.35 ns for a
leaf beside its driver. The crossing entry named the view synchronizers; the
check sees them as paths inside one clock, so no crossing matched. The
entry was dropped and the reset entries name the synchronizers in their
reasons instead.

Second ECO: the clone one tree level up (failed)
------------------------------------------------

The clone now hangs on the net that feeds the old driver's parent
(``clknet_3_2_0_clk_regs``), which saves one buffer stage for the far leaf.
Port skew fell to 0.378 ns and the crossing and clock checks passed, but the
antenna check failed::

   fail nets: 1 nets break an antenna rule: net8796 on met1 at wire8799/A (ratio 993.30, at most 400.00)

The ECO's router had rerouted ``net8796`` (a repair buffer's net near the
clone's new wire), and the net already carried 21 diodes, so
``repair_antennas`` left it. Destroying the net's wires and routing it again
inside the ECO gave the same shape, because the global router kept its
guides.

Third ECO: a diode per leftover pin
-----------------------------------

Each pin still over a limit after the repair rounds gets a diode beside its
cell, and the new connection makes the global router route the net again.
On a copy of the second ECO's database that left no violation, and in the
stage it did the same. ``make signoff-binner`` (``--record``) and ``make
own-checks``:

.. list-table::
   :header-rows: 1

   * - check
     - binner_route_6
     - first ECO
     - this build
   * - sign-off, top
     - PASS
     - FAIL (crossings, clocks)
     - PASS, 30 checks (record written)
   * - setup at ss / hold, top
     - +0.272 / +0.070 ns
     - +0.227 / +0.030 ns
     - +0.194 / +0.031 ns
   * - port register skew at ss
     - 0.286 ns
     - 0.541 ns
     - 0.378 ns
   * - top skew at ss / ff (own check)
     - 641 / 190 ps
     - 794 / 266 ps
     - 633 / 215 ps
   * - scan registers in the top
     - 6,013
     - 6,019
     - 6,019
   * - flat timing, setup / hold
     - +0.272 / +0.064 ns
     - +0.227 / +0.064 ns
     - +0.194 / +0.064 ns
   * - IR drop in self-test, top VSS
     - 5.68 mV
     - 4.80 mV
     - 4.80 mV
   * - view_match, largest difference
     - -0.007 ns
     - +0.011 ns
     - +0.011 ns (0 of 80 rows over 25 ps)

The latest sink of the top's tree is now ``u_apb_registers/end_toggle``
(5,110 ps against a mean of 4,731 ps at ss), and the earliest is still the
lockup latch ``scan_lockup_18_0``. Setup fell from +0.272 to +0.194 ns, on
``u_merge``'s FIFO read pointer to ``bin_data``, and the top's worst hold is
+0.031 ns in ``shift`` at ff; both are the rebuilt top's own, since the
first ECO form gave +0.227 and +0.030 ns on the same base. The own checks
of the second form were stopped when the third started. The port budgets
derived again from this top are in ``port_budgets_3``.
