Lane views against flat timing, second analysis (view_match_2)
==============================================================

After ``lane_clock_pin_trial_1`` (outer lane clock pins buffered on a copy
of the routed top, views B on per-corner extraction with a clock transition),
15 of 60 rows of ``scripts/view_match.tcl`` were still over 25 ps, in three
groups alike in every lane: ``state`` setup at ss (the view +0.30 to
+0.39 ns optimistic), ``cmd`` hold (+0.05 to +0.19 ns) and ``link`` setup
(-0.02 to -0.04 ns). We took the worst path of each group in both analyses
and compared them stage by stage (``runs/trials/view_path_compare.tcl``,
``runs/trials/lane_view_probe.tcl``).

Cause
-----

OpenSTA's ``write_timing_model`` sets the SDC's derates aside while it
builds the model: a view written with the 5% OCV derates on and one written
with them off are identical. The top derates the view's output arcs as cell
delays, so the output groups matched, but a setup or hold value in the view
carries none of the lane's own 0.95 and 1.05. The views were also written
with the ``buf_2`` driver of the lane's SDC on every input, so their checks
hold that driver's delay and its 0.08 ns edge, while the top delivers up to
0.49 ns at ``state_read_data`` at ss.

.. list-table::
   :header-rows: 1

   * - worst row
     - derates missing
     - input edge
     - ``buf_2`` delay in the view
     - other
     - total
   * - ``u_lane2`` ``state`` setup, ss
     - +0.235 ns
     - +0.211 ns
     - -0.062 ns
     - +0.006 ns
     - +0.390 ns
   * - ``u_lane2`` ``cmd`` hold, ss
     - +0.170 ns
     - -0.038 ns
     - +0.066 ns
     - -0.007 ns
     - +0.191 ns

The ``link`` rows are an error of the flat reference, not of the view. Where
the lane's SPEF and the top's join at a lane output pin, the flat analysis
carries about 8 fF less than the two nets together (the lane SPEF puts 8.7 fF
on its port node), so the flat ``link_valid`` net sees 0.1006 pF against
0.1087 pF in the hierarchical one. At the flat load the view's arc agrees
within 5 ps. The flat analysis also depends on the order of ``read_spef``:
with the lanes' SPEF read before the top's, the top's wire capacitance on
those nets is lost and slack moves by up to 0.8 ns
(``runs/trials/flat_spef_order.tcl``). ``scripts/flat_timing.tcl`` and
``scripts/view_match.tcl`` read the top first.

Trial views C
-------------

``runs/trials/lane_views_c.tcl`` writes views B with every input's setup and
hold value replaced by a table on the data pin's transition (0.02 to 1.5 ns,
eight points), computed with the lane's derates on, and with the input
drivers removed. With the derates off, the computed values reproduce
``write_timing_model`` within 0.00001 ns; a copy with that comparison broken
fails as it should. Tables without the derates still leave 15 rows over.

``view_match`` with views C on the buffered trial top, ss and ff (tt not
written):

.. list-table::
   :header-rows: 1

   * - group
     - rows over, views B
     - rows over, views C
     - range with C
   * - ``state`` setup
     - 4
     - 0
     - -0.007 to +0.006 ns
   * - ``cmd`` hold
     - 8
     - 0
     - -0.010 to +0.006 ns
   * - ``link`` setup
     - 3
     - 3
     - -0.042 to -0.035 ns
   * - all
     - 15 of 60
     - 3 of 60
     - -0.042 to +0.022 ns

Open
----

The fix needs the outer clock-pin buffers in the top's flow and views C in
the lane's, so the top is rebuilt on new views. Neither is in this build.
The flat analysis of ``scripts/flat_timing.tcl`` shares the 8 fF shortfall
at each lane output pin, which makes it optimistic by a few picoseconds on
paths out of a lane. Not run: views C at tt, sign-off timing of a top built on
views C, and a fix of the SPEF join.
