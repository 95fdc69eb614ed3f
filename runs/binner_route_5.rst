Top rebuilt on the corrected lane views and the lossless SPEF join (binner_route_5)
===================================================================================

The top was built again from synthesis on commit ``fa449c2``, which carries
the lane views on OpenRCX parasitics with derated input checks tabled on
transition, the ``clkbuf_16`` at lane clock pins more than 50 um from their
driver (both first tried in ``binner_dev_1``), the lossless join of the lane's
SPEF to the top's (``view_match_3``), and ECO flat timing on netlists written
from the routed databases with the antenna diodes kept. The lane is that of
``lane_route_4``, unchanged; its views were written again by the new script.
The top ran on eight threads; its clock tree database is bit-identical to
``binner_dev_1``'s, made on four.

ECO
---

The flat hold analysis of the ECO stage asked for four delay cells
(``dlygate4sd1_1``): ``RESET_B`` of both ``u_core_reset`` release stages
(-0.023 ns each), ``RESET_B`` of ``u_apb_reset_core``'s first stage
(+0.073 ns) and one scan data pin in the merge FIFO (+0.075 ns). Setup repair
then resized 79 cells; 85 nets were routed again. Before the netlist fix the
same stage stopped at the new join check: the flow's ``6_final.v`` has no
antenna diodes, which left up to 98 fF off nets at lane pins.

Results
-------

``make signoff`` (with ``--record``), then ``scripts/view_match.tcl`` by hand:

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 (release_2)
     - this build
   * - sign-off, lane
     - PASS, 29 checks
     - PASS, 28 checks (record written, not compared)
   * - sign-off, top
     - PASS, 31 checks
     - PASS, 30 checks (record written, not compared)
   * - setup at ss, top
     - +0.244 ns
     - +0.248 ns
   * - hold, top
     - +0.070 ns
     - +0.065 ns
   * - port register skew
     - 0.271 ns
     - 0.442 ns (limit 0.5)
   * - flat timing, setup at ss / hold at ff
     - +0.244 / +0.052 ns
     - +0.248 / +0.056 ns
   * - top skew, ss / ff
     - 689 / 209 ps
     - 795 / 243 ps
   * - flat skew, ss / ff
     - 1,040 / 307 ps
     - 795 / 257 ps
   * - view_match rows over 25 ps (ss, ff)
     - 46 of 60
     - 0 of 60, largest -0.007 ns

Every other own check passes: floorplan, scan targets, shift through all 24
chains, four-state reset, IR drop with every SRAM marching (top VSS 0.316%,
both levels 0.338%, against 0.52% and 0.54% in release 1.0; the cause of the
change was not traced), lane utilization 51.9% placed.

The top's ss skew and port skew are set by one late leaf group under
``clkbuf_6_16__f_clk_regs`` (0.384 pF, 0.586 ns transition at ss), which
holds ``u_core_reset``'s second release stage; it is open, as is the skew
inside the lane (270 ps at ss).

``view_match`` is added to ``scripts/own_checks.sh`` at ss, ff and tt, so
``make signoff`` now runs it.
