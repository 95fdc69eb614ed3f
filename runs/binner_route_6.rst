Far leaf of the top's tree on a clone of its branch buffer (binner_route_6)
===========================================================================

``binner_leaf_trial_1`` traced the top's ss skew and port register skew to
one stretched branch net: ``clkbuf_6_16__f_clk_regs`` fed four leaves under
``bank1`` and the reset synchronizers' leaf on the south edge, 1,115 um
away, so the net carried 0.38 pF and every leaf on it saw a 0.6 ns edge at
ss. A clone of the branch buffer for the far leaf, on a copy of the routed
top, took the skew from 795 to 633 ps. This build puts that change into the
flow as a rule: any load more than 1,000 um from a clock tree buffer moves
to a clone of that buffer placed beside it on the same parent net.

First attempt, at the tree stage (failed)
-----------------------------------------

The rule was first put into ``flow/scripts/binner_cts.tcl``, after the tree
is built. It cloned the same buffer and no other, and the clock tree stage
ended with the same slack as before (setup -0.136 ns, hold +0.051 ns after
repair). The top was then routed again from that stage on six threads, and
the routing differed. The ECO stage found 14 hold endpoints (4 before) and
resized 98 cells, and its router then stopped::

   [ERROR DRT-1231] Pin u_march_bank2/read_data\[5\]$_DFFE_PN0P_/RESET_B does not have access point

The cause of the lost access point was not traced. The change was taken out
of the tree stage and is kept as ``runs/trials/cts_stage_clone.patch``
(``git diff`` against ``b63ef3f``).

At the ECO stage
----------------

``flow/scripts/eco.tcl`` now applies the rule on the routed top, before the
hold cells. It cloned ``clkbuf_6_16__f_clk_regs`` for one of its six loads.
The clone is legalized with the ECO's new and resized cells, and the branch
net and the parent net are routed again with the nets of the changed cells.
The routed base databases are those of ``binner_route_5``. The ECO added the
same four delay cells as before and resized 79 cells; the router ended with
no violations and no antenna violation.

``make signoff-binner`` (with ``--record``) and ``make own-checks``:

.. list-table::
   :header-rows: 1

   * - check
     - binner_route_5
     - this build
   * - sign-off, top
     - PASS, 30 checks
     - PASS, 30 checks (record written)
   * - setup at ss / hold, top
     - +0.248 / +0.065 ns
     - +0.272 / +0.070 ns
   * - port register skew at ss
     - 0.442 ns
     - 0.286 ns
   * - top skew, ss / ff
     - 795 / 243 ps
     - 641 / 190 ps
   * - flat skew, ss / ff
     - 795 / 257 ps
     - 641 / 200 ps (ff within 300 ps)
   * - flat timing, setup at ss / hold at ff
     - +0.248 / +0.056 ns
     - +0.272 / +0.064 ns
   * - view_match
     - 0 of 80 rows over 25 ps
     - 0 of 80, largest -0.007 ns

The top's latest sink is still ``u_core_reset``'s second release stage, at
4,959 ps against a mean of 4,673 ps at ss. The earliest is the lockup latch
``scan_lockup_18_0``, timed on the falling edge of ``clk``, at 4,318 ps.
Every other own check passes as before. The lane was not built again and
its sign-off was not run again.
