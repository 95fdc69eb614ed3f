Top clock skew: the south leaf of clkbuf_6_16__f gets a driver of its own (binner_leaf_trial_1)
===============================================================================================

The routed top of ``binner_route_5`` has a ``clk`` skew of 795 ps at ss and
243 ps at ff against a budget of 300 ps, and a port register skew of 0.442 ns
(limit 0.5). Both are set by the three reset synchronizer registers on
``clkbuf_leaf_565_clk_regs``. We traced them on the ECO database
(``eco/6_final.odb``) with the sign-off SPEF and tried one change on a copy of
that database.

Cause
-----

The leaf net itself is small. ``clkbuf_leaf_565_clk_regs`` sits on the south
edge at (1507, 49) and drives three registers and a dummy load over 71 fF,
with a transition of 0.14 ns. The delay comes from the branch above it.
``clkbuf_6_16__f_clk_regs`` at (1524, 1164) in the middle band feeds four
leaves 480 to 550 um south of it under ``bank1`` (``clkbuf_leaf_558`` to
``561``) and ``clkbuf_leaf_565`` 1,115 um away on the south edge. That one run
is most of the branch net's 0.384 pF (0.330 pF of it wire), so every leaf of
the branch sees about 0.6 ns of transition at its input and the branch stage
takes 0.54 ns where a compact branch such as ``clkbuf_6_52__f`` takes 0.30 ns.
The branch has only six loads, so the sink count is not the problem. The
stretch is. Path to the latest sink at ss (late arrivals, derated)::

   driver                         cell       at          fanout  cap_pF  hpwl_um  slew_in  arr_in
   clkbuf_3_2_0_clk_regs          clkbuf_16  1443,1164        4   0.129      454    0.217   3.747
   clkbuf_5_8_0_clk_regs          clkbuf_16  1470,1164        2   0.069      229    0.132   4.115
   clkbuf_6_16__f_clk_regs        clkbuf_16  1524,1164        6   0.384     1284    0.609   4.830
   clkbuf_leaf_565_clk_regs       clkbuf_16  1507,49          4   0.071      313    0.141   5.371

The ``slew_in`` and ``arr_in`` columns are taken at the input of the driver on
the same line, so the 0.609 ns on the branch line is the transition at the
``clkbuf_leaf_565`` input. The four ``bank1`` leaves are the next latest sinks
(5,076, 5,054, 5,049 and 5,047 ps), so fixing ``clkbuf_leaf_565`` alone would
have left the skew at 756 ps. The next group after the branch is
``clkbuf_leaf_566`` at 4,949 ps. It hangs on ``clkbuf_6_10__f_clk_regs``,
which has the same kind of run (630 um down to three leaves on the south
edge, 0.307 pF).

The earliest sink, ``scan_lockup_18_0/GATE_N`` at 4,320 ps, is on
``clkbuf_leaf_567`` under that same branch, whose rising-edge registers arrive
at about 4,936 ps. The latch is timed at its falling edge, and the driver
model on the ``clk`` port gives a rise transition of 1.198 ns and a fall of
0.661 ns at ss, so a falling edge leaves ``clkbuf_regs_0_clk`` 0.52 ns sooner
than a rising one. The next earliest sinks are the merge FIFO registers on
``clkbuf_leaf_431`` at 4,482 ps.

Fix
---

``clkbuf_6_16__f_clk_regs`` is already a ``clkbuf_16``, the largest clock
buffer in the library, so it cannot be upsized. ``leaf_fix.tcl`` moves every
load of the branch net that is more than 800 um from its driver (only
``clkbuf_leaf_565_clk_regs/A``) to a clone of that driver,
``clkbuf_6_16__f_clk_regs_south``. The clone is driven from the same parent
net (``clknet_5_8_0_clk_regs``) and is placed beside the original at
(1524, 1170), so the synchronizers keep their stage count and the long run
gets a driver of its own. Only the clone was legalized, with every other
cell locked. The three changed nets were stripped and routed again with
``global_route -start_incremental``/``-end_incremental`` and
``detailed_route``, as the flow's ECO does. The router finished with no
violations after four iterations. One antenna violation on the new net was
repaired with a diode (``ANTENNA_3796``) next to the leaf, after which a
second routing pass ended with no violations and the antenna check found
none. No other cell moved.

Both databases were measured the same way. We ran ``scripts/clock_skew.tcl``
with ``SKEW_DB`` and ``SKEW_SPEF_DIR`` on OpenRCX SPEF made with the sign-off
recipe (max rules at ss, min rules at ff, the same via resistances, divider
``|``). The reference used sign-off's own SPEF. A fresh extraction of the
reference at ss matched it line for line apart from the date and divider
lines. Setup and hold were timed at the top alone in OpenROAD sessions reading
the same database and SPEF with the SDC of each mode, with the lanes as their
views.

Results
-------

Skew is the same in ``func`` and ``bist``. The 39 branch registers are the
sinks of ``clkbuf_leaf_558`` to ``561`` and ``565``.

.. list-table::
   :header-rows: 1

   * - measure
     - reference (``binner_route_5``)
     - with the clone
   * - top skew, ss
     - 795.1 ps
     - 632.7 ps
   * - top skew, ff
     - 242.5 ps
     - 187.2 ps
   * - skew with lane views, ss / ff
     - 795.1 / 254.7 ps
     - 632.7 / 196.1 ps
   * - latest sink, ss
     - ``u_core_reset/release_stage[1]``, 5,115.5 ps
     - the same register, 4,950.9 ps
   * - earliest sink, ss
     - ``scan_lockup_18_0/GATE_N``, 4,320.4 ps
     - the same pin, 4,318.3 ps
   * - mean arrival, ss
     - 4,676.2 ps
     - 4,670.2 ps
   * - latest sink less the mean, ss
     - 439 ps
     - 281 ps
   * - latest sink, ff
     - ``u_apb_reset_core/release_stage[0]``, 1,849.7 ps
     - ``u_intake/core_ready``, 1,793.6 ps
   * - branch net, cap and transition at ``clkbuf_leaf_558/A``
     - 0.384 pF, 0.598 ns
     - 0.204 pF, 0.327 ns
   * - clone net, cap and transition at ``clkbuf_leaf_565/A``
     -
     - 0.298 pF, 0.480 ns
   * - setup at ss, worst (func, bist)
     - +0.248 ns
     - +0.246 ns
   * - hold at ff, worst (func, bist)
     - +0.059 ns (``bank1/read_data[28]`` SCD)
     - +0.065 ns (``u_apb_registers/error_bits[1]`` SCD)
   * - hold at ff, worst (shift)
     - +0.101 ns
     - +0.097 ns
   * - setup into the branch registers, ss
     - +0.796 ns
     - +0.489 ns
   * - hold out of the branch registers, ff
     - +0.207 ns
     - +0.154 ns

No setup or hold endpoint fails in any mode at ss or ff. Our sessions do not
carry every setting of sign-off, which is why the reference hold figure
(+0.059 ns) differs from sign-off's +0.065 ns.

After the change the synchronizers (4,951 ps) and ``clkbuf_leaf_566``
(4,946 ps) end within 5 ps of each other, so this branch has no more to give.
The rising-edge sinks now span 4,479 to 4,951 ps (472 ps), and the falling
edge at the lockup latch adds 161 ps below that. A clone on
``clkbuf_6_10__f`` would move that latch earlier together with its late
leaves, so it would not help. The 300 ps budget at ss stays out of reach
of leaf changes and still needs the trunk described in
``binner_clock_trials``.

Not run
-------

Sign-off was not run, so the port register skew, DRC, LVS and antenna checks
of sign-off have no figures for the changed database. The 281 ps above is the
latest sink less the mean and is not sign-off's port register check. Flat
timing, flat skew, ``view_match``, IR drop and the other own checks were not
run, and neither was the tt corner or skew in ``shift``. The ff SPEF of the
reference was taken from sign-off without a fresh extraction to compare
against. The change lives in a trial script on a copy of the database and is
not part of the flow. The script is kept as ``runs/trials/leaf_fix.tcl``,
which reads the views and constraints from the checkout it sits in rather than
from the copy it was run with; it was not run again after that change.
