ECO without clones on the lanes' and SRAMs' clock branches (binner_clone_trial_1)
===================================================================================

On binner_route_8 the ECO's far-load rule cloned the level-1 buffers
``clkbuf_1_0_0_clk`` and ``clkbuf_1_1_0_clk`` onto the net before the root.
The trial (``runs/trials/eco_block_branches.patch``, on commit ``79b4bc7``)
leaves alone every clock net on the way from the root to a block's clock
pin, 73 nets here, so that only ``clkbuf_6_16__f_clk_regs`` was cloned. The
ECO stage ran on the same base databases and passed its antenna rounds, and
``scripts/clock_skew.tcl`` was run on sign-off's netlist and parasitics of
the result. Sign-off was stopped before its end, so the trial is not signed
off.

.. list-table::
   :header-rows: 1

   * - figure at ss, ``func``
     - binner_route_8
     - trial
   * - lane clock pins
     - 2,750 to 3,116 ps
     - 2,925 to 3,315 ps
   * - top skew
     - 736 ps
     - 735 ps
   * - latest lane register through the views
     - 5,144 ps
     - about 5,343 ps (3,315 + 2,028)

The spread between the lanes comes from the tree stage, not from the
clones: without them the outer lanes' pins come 0.11 to 0.19 ns later and
the inner ones 0.14 to 0.20 ns later too, so the lanes' registers move further from the top's
mean (4,741 ps) and the flat skew would grow. The trial was not adopted.
