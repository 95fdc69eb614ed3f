Top on the routed lane's views: four classes closed, setup lost on pool0
=========================================================================

Run ``binner_route_2`` built the top again from synthesis on the views of
``lane_route_3`` (written from the routed lane, one corner a session, without
the lane's clock driver), with the march engines reading through port 1,
scan stitching that keeps synchronizer first stages away from lockup
latches, and repair keeping half of the slew and capacitance limits in hand.
Synthesis to GDS took 94 minutes on 8 threads, with no detailed-route
violation left. ``signoff_binner_2`` ran the whole sign-off on it with
``--record``.

.. list-table:: Sign-off by class
   :header-rows: 1

   * - class
     - signoff_binner_1
     - signoff_binner_2
   * - structure
     - 21 constant outputs, 24 unread inputs unlisted
     - pass (listed with the interface's reasons)
   * - crossings
     - 114 unlisted
     - pass (listed by scheme; one first stage before a lockup latch fixed in stitching)
   * - macros
     - 7 LEF differences (clock-tree-stage abstract)
     - pass
   * - lvs
     - 3 wires touching a lane's edge metal
     - pass
   * - electrical
     - 251 slew misses (worst 2.02 ns), 14 capacitance
     - 1 slew miss, pool1 ``addr1[7]`` at 1.529 ns
   * - clocks
     - port register skew 0.558 ns (limit 0.5)
     - port registers within; one clock pin slew of 209 ps at tt (limit 150)
   * - slack
     - setup +0.125 ns, hold +0.058 ns
     - setup -0.649 ns at ss (12 endpoints); removal -0.016 ns in shift
   * - bench, coverage, gatesim, mutants
     - pass (9 runs)
     - pass (11 runs, with the fault runs)
   * - drc
     - pass
     - pass (44 minutes)

The run ended ``SIGNOFF FAIL binner``: slack failed, electrical and clocks
stayed open on their listed rows, and crossings, macros and LVS failed only
because their pending rows had nothing left under them; those rows are now
removed. Top cells after synthesis 26,426, cell area 369,210 um2, power
192.0 mW in the workload with four lanes (an estimate, since the SRAMs count
only their stated 4 mW).

Setup
-----

The new miss is the read of pool0's port 1::

   pool0/macro.u_sram/clk1            10.450   (falling edge, 6.0 + tree)
   pool0/macro.u_sram/dout1[12]       10.891
   wire7602 ... pool0/wire7589        13 repair buffers, 3.8 ns
   pool0/place6890/X (buf_16, 23)    15.038
   pool0/read_data[12]/D              15.606   required 14.957   slack -0.649

The capture registers ``pool0/read_data`` were placed near the pool port's
pins at the east end of the north edge, where the pool data mux is, and not
beside pool0's port 1 at the west end, so the read data crosses the north
row. Their clock comes from a leaf in the east half (``clkbuf_6_53__f``). In
``binner_route_1`` the same path met with +0.125 ns, so placement decides it.
The plan puts the capture register beside the port 1 pins; the fix is to hold
it there, by a placement region for each collar's capture registers or by
placing them before global placement, and to register the pool data again
near the pins if the mux path then misses.

Flat timing
-----------

Flat timing on the flow's netlist and parasitics of both levels
(``build/flat_s7``) no longer shows the lane-into-top hold misses: at ff the
worst hold is +0.038 ns in func and bist, where ``signoff_binner_1`` with the
old views gave -0.105 ns on ``u_lane1`` ``link_data[10]`` into
``u_allocator0``. The cause was the views: the lane's constraints put a
``buf_2`` driver on its clock pin, and the fast view carried its 0.14 ns and
slow edge into every arc, so the top saw the lane's outputs later than they
come. Shift still misses hold by 0.011 ns (``error_bits[0]`` into its
synchronizer, both on ``clk`` in shift), and setup misses by 0.470 ns on the
pool0 path above. The script judged no session, because 1,195 nets of the
flow's netlist had no parasitics; the run on the sign-off netlists was not
made, nor the hold ECO stage (``make binner-eco``), which is written but has
not run.

Not run on this top: the project's own checks (``scripts/own_checks.sh``:
skew, scan, shift, IR drop, floorplan), so the skew figures in
``signoff/pending`` are those of ``binner_route_1``.
