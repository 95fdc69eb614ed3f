Antennas closed across the lane's edge (lane_route_6, binner_route_13)
=======================================================================

On binner_route_12 the top's GDS broke the kit's antenna ratios in both
directions across the lane's edge (gds_antenna_2: 12 gates of 6 nets over on
met3). Nets into a lane ended on a pin that the lane's abstract gives
0.06 um2 of gate, and wires of 300 to 870 um along the top edge of
``u_lane0`` stayed over the limit with up to 67 diodes. Nets out of a lane
were joined to the lane's driver only through met3 or met4 inside the lane,
so the collar gates on ``state_write_data[2]`` saw the lane's own met3 with
no diffusion to drain it. Neither level's check saw that, and OpenROAD's
check cannot be told: on the routed top, a partial met2 and met3 side area
of 3,000 um2 set on the lane's ``state_write_data[2]`` left the ratio at
``bank0/_238_/B`` unchanged, and a diffusion area given on met4 raised its
met2 limit from 400 to 3,000.

What changed
------------

- Lane (``flow/scripts/lane_place.tcl``): after global placement every
  output port's driver (128 ``buf_4`` port buffers, 8 tie cells) is fixed
  in the free sites nearest its pin (``flow/scripts/pin_cells.tcl``), the
  farthest 12 um away.
- Top (``flow/scripts/binner_place.tcl``): after global placement every lane
  input but the clock gets a ``buf_8`` fixed in the rows next to its pin,
  and a tied input a tie cell of its own there: 468 buffers and 12 tie
  cells, the farthest 29 um from its pin.
- ``flow/scripts/eco_antenna.tcl`` left the ``binner-eco`` target.
- ``scripts/pin_join.py`` checks on a block's GDS that every output pin holds
  source or drain diffusion with the layers up to its own.

Every input pin now has a gate area in the LEF that the top reads: the
lane's 121 from its abstract writer, the SRAMs' 57 and 59 from their
run-time copies, and all 1,311 input pins of sky130_fd_sc_hd in the kit's
own LEF (counted by a script on the LEFs).

Lane (lane_route_6)
-------------------

The lane was rebuilt from its floorplan on the synthesized netlist of
lane_route_5.

.. list-table::
   :header-rows: 1

   * - figure
     - lane_route_5
     - lane_route_6
   * - output pins without diffusion up to met2 (``pin_join.py``)
     - 60 of 136 (48 up to met3)
     - 0 of 136
   * - GDS antenna check, highest ratio
     - 390.7 against 400 (met2)
     - 2,710 against 2,774 (met3); 0 gates over
   * - sign-off setup and hold at ss and ff
     - +0.160 and +0.048 ns
     - +0.186 and +0.056 ns (signoff_lane_20)
   * - clock skew at ss (``clock_skew.tcl``)
     - 270 ps
     - 247 ps
   * - detailed routing
     - 0 violations
     - 0 violations, 0 antenna nets, 16 minutes

signoff_lane_20 gave SIGNOFF PASS with 28 checks. The floorplan, scan,
shift and utilization checks pass; skew is still over its 150 ps.

Top: placement to global route
------------------------------

A trial on the views of lane_route_5 (binner_buffer_trial_1, placement to
global route, not kept) put a ``buf_4`` at each lane input. Inserted ahead
of global placement, the buffers were removed by the flow's buffer removal,
and marked dont-touch they stopped the placer's timing repair (RSZ-3006 on
``core_rst_n``), so they go in after global placement. The flow's repair at
global routing then left 21 nets over, 15 of them into the new buffers,
since it adds no second diode to a net; with the gate of a ``buf_8``
(0.7425 um2 against 0.2475) the build left none.

.. list-table::
   :header-rows: 1

   * - flow's antenna repair
     - binner_route_12
     - binner_route_13
   * - found at global routing
     - 883
     - 709
   * - left after global routing
     - 49 nets
     - 0
   * - found by the detailed router
     - 141
     - 105
   * - left after detailed routing
     - 13 nets
     - 0
   * - jumpers and diodes
     - 1,391 and 10,464
     - 894 and 4,060
   * - detailed routing time (8 threads)
     - 66 minutes
     - 31 minutes

Every lane input buffer was still there and a ``buf_8`` in the routed
database, although the timing repair at global routing removed 45 other
buffers. The flow's setup at the end was -0.09 ns (TNS -0.22 ns) on the
pool0 read data, the path of binner_route_12.

Top: ECO, GDS and sign-off
--------------------------

The ECO (``make LANE_VIEW_STAGE=final binner-eco``, no antenna stage) put
12 delay cells on the hold endpoints that flat timing named, three of them
with a ``buf_8`` beside a driver 883 to 1,138 um away, rerouted 143 nets
and left no antenna violation by the flow's check after one round of
diodes.

.. list-table::
   :header-rows: 1

   * - figure
     - binner_route_11
     - binner_route_13
   * - sign-off
     - PASS (signoff_binner_20)
     - PASS, 30 checks (signoff_binner_22)
   * - setup at ss, every mode
     - +0.141 ns
     - +0.231 ns
   * - hold at ss and ff
     - +0.089 ns
     - +0.080 ns
   * - flat timing, setup at ss and hold at ff
     - +0.141 and +0.065 ns
     - +0.231 and +0.073 ns (a lane register)
   * - clock skew at ss and ff, top and flat
     - 537 and 240 ps
     - 548.5 and 204 ps
   * - port register skew
     - 0.324 ns
     - 0.378 ns
   * - clock pin slew
     - 122 ps
     - 120 ps
   * - IR drop in self-test, worst rail (VSS)
     - 6.57 mV (0.365%)
     - 1.54 mV (0.086%), 0.110% with the lane
   * - lane views against flat timing
     - largest -0.008 ns
     - largest -0.004 ns, 0 of 80 rows over 25 ps
   * - GDS antenna check, gates over a limit
     - not measured (12 on binner_route_12)
     - 0 (gds_antenna_4)
   * - cell area
     - 374,468 um2
     - 379,613 um2
   * - power in the workload
     - 189.6 mW
     - 188.8 mW

The GDS check (``scripts/gds_antenna.drc`` on the ECO's GDS, three
threads, under ten minutes) found no gate over a limit. Its highest ratios
were 395.4 against 400 on met1 and 2,955.5 against 2,956.4 on met3, a gate
with diodes whose margin is 0.03%. On the base GDS of binner_route_12 the
same script had found 12 gates of 6 nets over (gds_antenna_2).

Hold at sign-off is 9 ps lower than on binner_route_11, port register skew
54 ps higher, and the clock skew at ss 11.5 ps higher (earliest sink
``u_merge/g_lane[3].u_fifo/storage[0][10]``, latest
``u_intake/store_write_data[58]``). Each still meets its own limit except the
skew, which was over its 300 ps before and stays in ``signoff/pending``.
The lower IR drop was not traced; the worst point is still on the first row
above the lanes (x 2,333 um, over ``u_lane2``).

Port budgets (port_budgets_6): ``scripts/port_budgets.sh`` into a scratch
file. The buffers make every lane input arrive later than before, so every
input's earliest arrival lies within the budget that the lane is built
against (``cmd_data`` -0.07 against -0.45, ``link_done`` -0.03 against
-0.23, ``state_read_data`` -0.20 against -0.56), and ``cmd_ready`` may
leave the lane at 9.28 against the 8.67 that the lane meets.
``sdc/lane/budgets.tcl`` was not changed.

Own checks (own_checks_16)
--------------------------

``scripts/own_checks.sh`` ran in three calls on this build: the lane's
checks before the top was built, the top's floorplan, scan, shift, reset
and IR checks ahead of its sign-off, and the rest after it, since the skew,
flat timing and view checks read the sign-off netlists and parasitics.
Every check passes but the three skew checks:

.. code-block:: text

   floorplan_binner pass    flat_timing      pass    gds_antenna_lane               pass
   scan_binner      pass    view_match       pass    gds_antenna_binner             pass
   shift_binner     pass    skew_lane        FAIL    pin_join_lane                  pass
   reset_xcheck     pass    skew_binner      FAIL    pin_join_2kbyte_1rw1r_32x512_8 pass
   reset_crossing   pass    skew_flat        FAIL    pin_join_1kbyte_1rw1r_32x256_8 pass
   ir_drop_bist     pass                             utilization_lane               pass

The lane's floorplan, scan and shift checks (the first call) pass as well.

Not run on this build: ``signoff run --release``, a build from a clean
checkout, ``make handoff-collect``, and the skew at tt.
