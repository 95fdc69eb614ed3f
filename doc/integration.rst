Bentong-BIN integration notes
=============================

Bentong-BIN is the tile binner of the HMI graphics controller. It sits between
the command hub and the rasterizer, takes clip and fill primitives on a 64-bit
stream, and sends bin records for the 608 tiles of a 1024 x 600 panel on a
128-bit stream. The rasterizer reads the per-tile clip lists back through a
32-bit pool port, and software reads errors and runs the memory self-test
over APB.

It is delivered as one hard block, ``binner``, in sky130 with the sky130hd
cells. The block holds four instances of the hardened lane and eight SRAM
macros, and uses the routing layers met1 to met5. The ports, formats,
registers, self-test and resets are specified in *Bentong-BIN interface*, the
floorplan and budgets in *Bentong-BIN implementation plan*, and the scan and
self-test for the test group in *Bentong-BIN scan and self-test*.

The sign-off command passes both levels (``signoff_lane_17``,
``signoff_binner_20``), and the clock skew misses its budget (see Known
limits and open items). The views and figures below come from the routed
lane of run ``lane_route_4`` and the routed top of run ``binner_route_11``
after its ECO stage.
Every figure that rests on the SRAMs' typical Liberty view is an estimate.

Hand-off views
--------------

``make handoff`` rebuilds both levels and collects the views under
``build/handoff``, and ``make handoff-collect`` collects them from the build
as it stands. The collection fails when a view is missing, when the sign-off
netlists and parasitics are not from the current databases, when the top GDS
does not hold four lane layouts, or when a standalone constraint file does
not read back as the project's own. ``MANIFEST.txt`` lists every file with
its size, checksum, content, the step that made it and the commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - files
     - content
   * - ``binner/binner.gds``
     - the top with its four lane instances and the eight macros merged
   * - ``binner/binner.v``, ``binner.pg.v``
     - the top's netlist, lanes and SRAMs as cells, without and with supply
       connections
   * - ``binner/binner_CORNER.spef``
     - the top's parasitics at ss_100C_1v60 (max RC), ff_n40C_1v95 (min RC)
       and tt_025C_1v80
   * - ``lane/``
     - the lane's GDS, netlists and parasitics as for the top, its abstract
       (``lane.lef``) and its timing model at each corner
       (``lane_CORNER.lib``)
   * - ``sdc/LEVEL/MODE.sdc``
     - standalone constraints of both levels in ``func``, ``shift`` and
       ``bist``, each exception with its reason
   * - ``test/``
     - the scan and self-test files, the pin table and the supply pin shapes

The lane's port budgets are its input and output delays in
``sdc/lane/*.sdc`` (7.2 ns outside on every functional port, derived in
*Bentong-BIN implementation plan*, section Timing budgets). The standalone
constraints were written from the project's constraints on the routed
databases, and each was read back alone and gave the same worst setup and
hold slack at ss_100C_1v60 as the original. Their port delays count from a
named register near the mean clock arrival of this layout, so they must be
written again for a new layout. The top's own abstract and timing model are
not produced yet.

Antennas across the lane's edge
-------------------------------

The abstract that OpenROAD writes for the lane has no antenna values, and
the top's antenna check reads only a gate area and a diffusion area from a
block's pin. It ignores ``ANTENNAPARTIALMETALSIDEAREA`` and the layer given
with ``ANTENNADIFFAREA``: on the routed top, a partial met2 and met3 area of
3,000 um2 on a lane output left the ratio at the gate it drives unchanged,
and a diffusion area given on met4 raised that gate's met2 limit. So neither
level may leave the other a wire that these values would have to describe,
and both directions across the edge are closed in the layout.

Each lane input pin has a gate area of 0.06 um2 in the abstract
(``ANTENNAGATEAREA 0.06``), as the SRAM views' run-time copies have. The top
drives every lane input but the clock from a ``buf_8``, or a tied input from
a tie cell of its own, fixed in the rows next to the pin after global
placement (``flow/scripts/binner_place.tcl``). The long wire at the top then
ends on the buffer's gate of 0.7425 um2, which the top's check and repair
see, and the short wire into the lane is joined to the buffer's drain on
met1 or met2. The buffer is a ``buf_8`` rather than a smaller one because
the flow's repair adds no second diode to a net, so the gate itself must
carry the wires of up to 870 um along the lane's edge.

Inside the lane, the driver of every output port (a ``buf_4`` port buffer or
a tie cell) is fixed against its pin after global placement
(``flow/scripts/lane_place.tcl``), so that the router joins the pin to the
driver's drain on met1 or met2. A driver far from its pin may be joined to
it only through met3 or met4. ``scripts/pin_join.py``
checks on the lane's GDS that every output pin holds diffusion with the
layers up to its own; the SRAMs' outputs pass the same check.
``scripts/gds_antenna.drc`` checks the ratios on each level's GDS with the
lane's and the SRAMs' wires and gates included. Both run in ``make signoff``,
and they stand in for the sign-off command's antenna check, which reads a
block only as its LEF states.

Outline
-------

The die is 3,600 x 1,800 um, with its core from (19.78, 10.88) to
(3,579.72, 1,789.12) um. The lanes sit in a row above the south strip and the
macros in two rows above them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - instances
     - orientation
     - lower left corners (um)
   * - ``u_lane0`` to ``u_lane3`` (715.3 x 522.24)
     - R0
     - (310.04, 73.44), (1,064.90, 73.44), (1,819.76, 73.44),
       (2,574.62, 73.44)
   * - ``bank0`` to ``bank3`` (256 words)
     - R0
     - (427.80, 756.16), (1,182.66, 756.16), (1,937.52, 756.16),
       (2,692.38, 756.16)
   * - ``pool0``, ``pool1`` (512 words)
     - R0
     - (102.58, 1,278.40), (2,813.82, 1,278.40)
   * - ``store0``, ``store1`` (512 words)
     - MX
     - (951.28, 1,278.40), (1,965.12, 1,278.40)

Pins
----

Every signal pin is on met2. The 240 pins of the hub stream, the bin records
and the pool port sit on the north edge in that order, least significant bit
first from the west, from ``hub_valid`` at x = 79.8 um to
``pool_data[31]`` at x = 3,529.8 um. The 135 pins of APB, clocks, resets and
test sit on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - edge
     - pins, west to east
     - x (um)
   * - north
     - ``hub_valid``, ``hub_ready``, ``hub_data[0:63]``
     - 79.8 to 1,150.2
   * - north
     - ``bin_valid``, ``bin_ready``, ``bin_data[0:127]``
     - 1,250.1 to 2,600.2
   * - north
     - ``pool_read``, ``pool_ready``, ``pool_addr[0:9]``, ``pool_data[0:31]``
     - 2,750.1 to 3,529.8
   * - south
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``,
       ``pready``, ``pslverr``
     - 250.0 to 1,567.0
   * - south
     - ``pclk``, ``presetn``, ``rst_n``, ``clk``
     - 1,583.6 to 1,800.2
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in[0:23]``, ``scan_out[0:23]``
     - 1,999.9 to 3,350.0

``test/pins.csv`` gives every pin's position, generated from the routed top.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. The standard
cells' ``VPWR`` and ``VGND``, the SRAMs' ``vccd1`` and ``vssd1`` and the
lanes' ``VDD`` and ``VSS`` join them. The supply pins are the top's 130 met5
horizontal straps, 65 of each net, 1.6 um wide, 27.2 um apart for each net
and alternating every 13.6 um (``test/supply_pins.csv``). Each runs across
the core from x = 19.78 to 3,579.72 um and ends 19.78 um inside the die
edge. Under them the top has met4 vertical straps at a pitch of 27.14 um and
met1 rails. The met5 straps
cross the lanes and the macros, which block met1 to met4, and join the lanes'
met4 supply pins and the macros' met4 stripes through vias.

Met5 is the kit's top metal, so the chip cannot route over the block. It
joins every strap on met5 at the block's west or east end, or both. The IR
drop figures assume that every strap is fed. The block's budget for static IR
drop is 3% per rail from its supply pins, shared as 2% for the top and 1% for
the lane, and the chip's own drop up to the pins comes on top.

Clocks and resets
-----------------

``clk`` enters at x = 1,800.2 um on the south edge, at the foot of the
channel between ``u_lane1`` and ``u_lane2``, and ``pclk`` at x = 1,583.6 um.
The insertion delay below is the mean propagated clock arrival at the top's
own registers in ``func``, and a lane register sees the top's arrival at the
lane's clock pin plus the lane's own insertion delay. Figures at ss and ff
are from the own checks ``own_checks_15`` and those at tt from
``scripts/clock_skew.tcl`` run on the same sign-off netlists and parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - clock, run
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
     - skew at ss
   * - ``clk``, top
     - 4.650 ns
     - 2.558 ns
     - 1.681 ns
     - 537 ps
   * - ``pclk``, top
     - 1.692 ns
     - 0.936 ns
     - 0.616 ns
     - 48 ps
   * - ``clk`` at the four lane clock pins
     - 2.822 to 2.859 ns
     - 1.543 to 1.556 ns
     - 1.000 to 1.003 ns
     - 37 ps between pins
   * - ``clk``, inside the lane
     - 2.382 ns
     - 1.317 ns
     - 0.870 ns
     - 270 ps

The lane's timing views assume a clock transition at its ``clk`` pin of
0.13 ns at ss, 0.08 ns at tt and 0.06 ns at ff. The top drives the four
lane clock pins from an H of its own in the south strip. A trunk buffer
between the pins of ``u_lane1`` and ``u_lane2`` feeds one buffer midway
between each pair of pins, and each of those feeds a ``clkbuf_16`` just
below each pin, so every pin sees the same cells and wire lengths. The tree
stage sets the H's delay so that the lanes' registers fall on the mean
arrival of the top's. On ``binner_route_11`` the top delivers 0.123 to
0.124 ns at the lane clock pins at ss, 0.077 to 0.078 ns at tt and 0.057 to
0.058 ns at ff.

In scan the tester holds ``test_mode`` at 1 and shifts 24 chains at 25 MHz
on ``clk`` with ``scan_en`` at 1. In operation and self-test the chip ties
``test_mode`` and ``scan_en`` to 0 and ``scan_in`` to 0, and leaves
``scan_out`` open. The memory self-test needs no test pin. The chains,
lockup latches and protocol are in *Bentong-BIN scan and self-test*.

Both resets assert asynchronously and are released through two-stage
synchronizers, so the chip may drive them from any source that holds them
low long enough.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - reset
     - minimum low
     - after the release
   * - ``rst_n``
     - 24 ns (two ``clk`` periods)
     - the binner clears every tile and both pools, then raises
       ``hub_ready``; ``pool_ready`` is low for at most four cycles
   * - ``presetn``
     - 40 ns (two ``pclk`` periods)
     - ``BIST_STATUS`` reads 0; primitives, records and pool reads go on

In scan ``test_mode`` bypasses both synchronizers, so the reset pins drive
the flip-flops directly. The full rules are in *Bentong-BIN interface*,
section Resets.

Pool port
---------

A pool read is taken at a rising edge of ``clk`` with ``pool_read`` and
``pool_ready`` both high, and ``pool_data`` carries the word three cycles
later (cycle 3, counting the cycle that ends with that edge as cycle 0). It
holds the word until the next read's word replaces it, and one read can be
taken in every cycle. ``pool_ready`` is low during and for at most four
cycles after ``rst_n``, and while the self-test owns either pool.

Modes
-----

Each level is signed off in three modes, and the standalone constraints of
the hand-off carry the same case settings.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - mode
     - ``clk``
     - case settings and use
   * - ``func``
     - 12.0 ns (``pclk`` 20.0 ns)
     - ``test_mode`` and ``scan_en`` at 0; operation
   * - ``bist``
     - 12.0 ns (``pclk`` 20.0 ns)
     - as ``func``, and the self-test controller's select registers at 1,
       so that the march paths into the macros are timed alone
   * - ``shift``
     - 40.0 ns
     - ``test_mode`` at 1, which puts the APB domain on ``clk`` and
       bypasses the reset synchronizers; ``scan_en`` is left free so that
       shift and capture are both timed

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - mode
     - power at tt_025C_1v80
     - basis
   * - ``func``
     - 189.6 mW
     - the top's workload bench run with its own activity, each lane at
       the 16.7 mW of the lane's own bench and the SRAMs at their Liberty
       power (``signoff_binner_20``)
   * - ``bist``
     - 403.5 mW
     - every SRAM marching at 6 mW, every other net at the default activity
       of 0.1 (top cells 79.7 mW, each lane 68.9 mW); the bound that the IR
       drop analysis uses (``own_checks_15``)
   * - ``shift``
     - not measured
     -

The SRAM figures rest on the macros' typical Liberty view and are
estimates.

Known limits and open items
---------------------------

These stand with their figures in the project's list of pending items, and
the block is handed over from its best routed databases while they are open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - clock skew
     - 270 ps inside the lane at ss against 150 ps, and 537 ps over the
       top's own sinks and flat against 300 ps (240 ps at ff, within). The
       lanes' registers and the lockup latch lie inside the span of the
       top's registers, whose tree has no planned trunk yet. Its latest
       sink, ``u_intake/store_write_data[57]``, comes 0.32 ns after the
       mean, and its earliest, the reset synchronizer
       ``u_core_reset/release_stage[1]``, 0.21 ns before it. A trial with
       sized leaf buffers took the lane to 176 ps at the cost of 107 ps of
       setup and was not adopted. Flat timing meets in every mode and corner
       with it.
   * - lane port budgets
     - the lane is built against budgets derived from ``binner_route_3``.
       Derived again from ``binner_route_11`` with its sign-off parasitics,
       they are at least as loose on every port: the earliest inputs arrive
       0.13 to 0.30 ns later than their budgets (``link_done`` at -0.06 ns
       against -0.23 ns), and ``cmd_ready`` may come as late as 9.40 ns
       against the lane's 8.67 ns (run ``port_budgets_5``). Flat timing of
       both netlists meets hold (+0.065 ns at ff). A chip that moves the lanes' clock against
       the top's must derive them again with ``scripts/port_budgets.sh``.
   * - lane timing views
     - the Liberty views agree with flat timing through every port group of
       the four lane copies within 25 ps, in setup at ss and in hold at ss,
       ff and tt (``scripts/view_match.tcl`` in ``own_checks_15``). They hold
       for clock edges at the lane's ``clk`` pin no slower than the
       transitions above.
   * - supply grid above the lanes
     - the VSS rail of the first cell row above the lanes has no via stacks
       over the lanes, so its four 760 um spans are fed only at the lane
       channels and the block's ends. It sets the top's worst VSS drop in
       self-test, 6.57 mV (0.365%) against 2%, and would reach 2% at about
       0.7 mA drawn near the middle of a span (at most 0.39 mA in run
       ``ir_spot_1``, not measured on ``binner_route_11``). A lane PDN halo
       of 7.5 um in y fixes it (0.38 mV in run ``binner_halo_trial_1``),
       but the top rebuilt on it does not yet meet hold in ``shift``.
   * - size
     - the top's own logic is 26,516 cells after synthesis against the estimate of 15,000,
       and the lane 21,405 against 16,000
   * - top views
     - no abstract or timing model of the top is produced yet
   * - constraints
     - check_setup on the top's ``func`` and ``bist`` constraints reports
       ``rst_n`` and ``presetn`` without an input delay (they are bounded by
       a maximum delay instead) and 79 APB clock pins reached by both
       ``clk`` and ``pclk``, and on ``shift`` ``pclk`` without an input delay
   * - SRAM timing
     - the macros have a typical Liberty view only, derated by 10%
