Top built on corrected lane views with buffered lane clock pins (binner_dev_1)
==============================================================================

This development build carries the two fixes of ``lane_clock_pin_trial_1`` and
``view_match_2`` into the flow, to see what they do when the top is built on
them rather than patched after routing. It is not part of release 1.0. The
change is kept as ``runs/trials/dev_views_c_lane_clock_pins.patch``, made by
``git diff`` against ``1b5e768``.

Change
------

``flow/scripts/write_views.tcl`` writes the lane's final views, one corner a
session, on OpenRCX parasitics with the kit's max, nominal and min rules, with
no input drivers, a clock transition of 0.13, 0.08 and 0.06 ns at ss, tt and
ff at ``clk`` (the edge the top must deliver at every lane clock pin), and
every input setup and hold value tabled on the data pin's transition with the
lane's derates on. With the derates off, the tables reproduce
``write_timing_model`` within 0.5 ps, and the script stops otherwise; a copy
with the derates left on for that comparison stopped as it should.

``flow/scripts/binner_cts.tcl`` puts a ``clkbuf_16`` 8 um outside the lane
edge next to every lane clock pin whose driver is more than 50 um away, ahead
of post-tree repair. It buffered ``u_lane0`` (802 um) and ``u_lane3``
(788 um). ``insert_buffer`` needs a fresh placement estimate there: the first
build stopped with EST-0104 after the SRAM clock pins had been moved.

The lane was not rebuilt; the top was built from synthesis on the new views,
on four threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup, final build
     - setup, this build
     - hold, final build
     - hold, this build
   * - clock tree, after repair
     - +0.006 ns
     - -0.136 ns (one SRAM read endpoint)
     - +0.052 ns
     - +0.051 ns
   * - global route (no overflow)
     - +0.015 ns
     - +0.012 ns
     - +0.055 ns
     - +0.066 ns
   * - ECO
     - +0.188 ns
     - +0.171 ns
     - +0.080 ns
     - +0.067 ns
   * - sign-off
     - +0.244 ns
     - +0.248 ns
     - +0.070 ns
     - +0.065 ns

Sign-off of the top: 30 checks pass, DRC, LVS and antenna among them. The
``record`` check fails because ``excepted_endpoints`` is 240 against 244 in
the record; the cause was not traced. Port register skew rose from 0.27 to
0.44 ns (limit 0.5), set by a late clock pin of ``u_core_reset``'s second
stage.

.. list-table::
   :header-rows: 1

   * - own check
     - final build
     - this build
   * - flat timing, setup at ss / hold at ff
     - +0.244 / +0.052 ns
     - +0.248 / +0.056 ns
   * - flat skew, ss / ff
     - 1,040 / 307 ps
     - 795 / 257 ps
   * - top skew over its own sinks, ss / ff
     - 689 / 209 ps
     - 795 / 243 ps
   * - ``view_match``, rows over 25 ps
     - 46 of 60
     - 3 of 60 (-0.040 to +0.028 ns); tt hold 0 of 20
   * - lane clock pin transition at ss
     - 0.115 to 0.485 ns
     - 0.123 to 0.145 ns

Two of the three rows left are the ``link`` setup rows of the SPEF join in
the flat reference (``view_match_2``). The third is ``state`` hold at ss of
``u_lane2`` (+0.028 ns): the flat worst path ends at ``bank2`` ``din0[1]``
and the view is 0.048 ns optimistic there on a clock-to-output arc, not yet
explained. ``u_lane1``'s pin sees 0.145 ns at ss, above the views' 0.13 ns,
since its driver stands 20 um away and the rule leaves it alone.

Conclusion
----------

The views now agree with flat timing to within 40 ps and the flat skew at ff
meets its budget, at no cost in sign-off slack. Not adopted yet: the top's
own skew and its port skew got worse through the reset synchronizer's late
clock pin, the record check needs a run with ``--record``, and the release
would need the full sequence again. Not run: lane sign-off, scan, shift, IR
drop and the floorplan checks on this build.

The change was adopted afterwards (commit ``b7bfef6``), once the remaining
rows had been traced to the flat reference (``view_match_3``), and the top
was built on it again in ``binner_route_5``.
