Top rebuilt with pool0's capture registers placed, and the routed ECO
=====================================================================

Run ``binner_route_3`` built the top again from floorplan to GDS on the same
synthesis and the same lane views as ``binner_route_2``, with two changes
made from the paths and the tree of ``signoff_binner_2``. The ECO stage
(``make binner-eco``) then ran on its final database for the first time, and
``so_r3`` timed the result with sign-off's slack, electrical and clock
checks.

Changes and why
---------------

* Setup -0.649 ns at ss on ``pool0`` ``dout1`` into ``pool0/read_data``:
  global placement had put the 32 capture registers beside the pool port's
  pins at the east end of the north strip, 2.3 mm from pool0's read data
  pins, and the half-cycle read path then ran through 13 repair buffers and
  a net with 22 antenna diodes (1.09 ns slew at the register). The register-
  to-pin path kept 1.8 ns. After global placement the registers now move
  into a box of the north strip at x = 1,980 to 2,260 um, which divides the
  2.9 mm between the pins in the ratio of the two paths' wire time
  (``flow/scripts/binner_place.tcl``).
* Clock pin slew 209 ps at tt on ``u_march_store0/address[5]``: the tree
  builder had left the register on a 600 um branch net beside six leaf
  buffers. After the tree is built, each register clock pin on a branch net
  joins the leaf net of the nearest buffer on that branch
  (``flow/scripts/binner_cts.tcl``); two pins moved in this run.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes (8 threads)
     - result
   * - global placement
     - 9.3
     - 33 capture cells moved, 8 scan chains of 751 to 752 registers
   * - resize, detailed placement
     - 3.7
     -
   * - clock tree with timing repair
     - 2.3
     - setup -0.592 ns before repair (pool0/read_data[16]), +0.001 after
   * - global route with repair
     - 8.4
     - no overflow (20.25% of resources); setup -0.801 ns before repair, -0.353 ns after (pool0/read_data[9])
   * - detailed route
     - 44.9
     - 0 violations
   * - final report
     - 3.0
     - flow estimate setup -0.28 ns, TNS -0.42 ns

The pool0 read path is still the worst after the move. Its wire is now
1.7 mm long, but repair had laid it as a chain of 16 small buffers (buf_1 to
buf_6, 0.2 to 0.47 ns each), because repair keeps half of the slew limit in
hand at the top; in flat timing on the flow's netlist the chain took
4.85 ns where the path allows 4.40 ns at ss (-0.443 ns).

ECO
---

``make binner-eco`` ran flat timing on the flow's netlists of both levels
(no hold miss), the top's own hold and removal checks in func, shift and bist
at ss and ff with the sign-off SDCs (``scripts/worst_paths.tcl``), and then
``flow/scripts/eco.tcl``:

* 18 delay cells (dlygate4sd1) in front of the endpoints below 0.08 ns of
  hold: the two stages of ``u_core_reset`` and ``u_core_reset_pclk`` (rst_n
  removal, -0.026 and -0.007 ns in the flow's extraction), five APB read
  data registers' resets, APB command data and scan inputs of the merge
  FIFOs;
* slew and capacitance repair on the routed wires (one net);
* setup repair by sizing only, with 0.3 ns in hand: 95 cells sized up, the
  ECO's own estimate from -0.279 to +0.127 ns on pool0/read_data[9];
* 129 nets routed again, 0 detailed-route violations.

Earlier trials of the stage on ``binner_route_2`` decided its form: with
repair's buffering moves allowed it split the net that carried the 22
antenna diodes and left it at 359 fF and a 6.6 ns slew (26 slew and 3
capacitance misses), and without ``set_dont_use`` it chose probec_p_8,
whose supply pins the grid does not reach (the final report stopped on
PSM-0069). Sizing only, with slew repair after it, left electrical clean
there.

Sign-off timing (so_r3)
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - signoff_binner_2 (binner_route_2)
     - so_r3 (binner_route_3 with ECO)
   * - setup at ss, func and bist
     - -0.649 ns
     - +0.163 ns
   * - hold and removal, all modes and corners
     - removal -0.016 ns in shift at ss
     - +0.056 ns (shift at ff)
   * - slew, capacitance, fanout
     - 1 pin over (1.529 ns)
     - none over
   * - clock pin slew at tt
     - 209 ps at one pin (limit 150)
     - 146 ps
   * - port register skew
     - within 0.5 ns
     - 0.284 ns at most

Each of the three checks failed in ``so_r3`` only because its pending row
had nothing left under it; the rows are removed.

First full sign-off and the antenna fix
---------------------------------------

``signoff_binner_3`` (``make signoff`` on a clean checkout of commit
``870dd97``, every flow stage reused by its content key) passed every check
of the top but two: ``levels``, which stays open while the lane's own run is
open on its mutants, and ``antenna``, which found four nets over the met1
ratio (``net177`` at ``u_core_reset_pclk``, 577; ``net179`` at ``place6908``,
2,386; ``net5636``, 618; one more; limit 400). They were nets that the ECO
had routed again, after the flow's antenna repair. The ECO stage now repairs
antennas on the routed wires and routes again, as the flow does after
detailed routing. A first form of that fix repaired on the global routes
instead: it put 212 diodes across the whole top, left over 5,000 router
violations after three passes and stopped with a connectivity error
(DRT-0206); it is not used.

The own checks of that run were stopped after the skew checks, once the
antenna fault was known. Up to there: the floorplan and scan targets and the
shift through all 24 chains pass on the final netlists, the four-state reset
check passes, and skew is 265 ps in the lane, 715 ps at the top (214 ps at
ff) and 932 ps flat at ss (285 ps at ff). Flat timing, run on its own on that
run's netlists and parasitics (``build/flat_r3``), met in every mode and
corner: setup +0.163 ns at ss, hold +0.066 ns at ff.

Design review case D
--------------------

Hold between the APB registers and the core registers in scan capture, timed
in ``shift`` (``test_mode`` 1, ``scan_en`` free) on the netlist and
parasitics of ``signoff_binner_3`` with OpenSTA, every path from an APB
register clock pin, endpoints in the APB block, scan inputs, lockup latches
and ports left out::

   hold ff_n40C_1v95 0.285  u_apb_registers/bist_mask[5] -> u_bist_controller/mask[5]/D
   hold ff_n40C_1v95 0.298  u_apb_registers/bist_mask[6] -> u_bist_controller/mask[6]/D
   hold ff_n40C_1v95 0.301  u_apb_registers/bist_mask[2] -> u_bist_controller/mask[2]/D

With scan inputs counted, the worst is +0.184 ns at ff (``bist_start`` into
a scan input of ``u_broadcast``). The case is closed.
