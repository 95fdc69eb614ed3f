VSS rail above the lanes fed only at the lane channels (ir_spot_1)
==================================================================

The top's worst static VSS drop in self-test sits at one spot near
(2,085, 604) um: 9.40 mV in release 1.0 (``own_checks_7``) and 5.68 mV on
``binner_route_5`` (``own_checks_8``), while the rest of the grid averages
21 uV. Both builds were read back with OpenROAD; nothing was changed.

Cause
-----

The spot is on the VGND rail of row 218 (met1, y = 603.60 to 604.08 um),
the first row above the four lanes. The lanes' PDN halo stops the core's
met4 VSS straps at y = 603.98 um, so each strap overlaps the rail by 0.10 um
and the grid generator drops its via stack. The row cut uses the same 8 um
halo and keeps row 218. Between x = 276.81 and 3,316.49 um, 108 VSS straps
cross the rail without a via, leaving four spans of 759.92 um fed only at
the three lane-channel straps and the outer stacks (normal span 27.14 um).
The VDD rail of the same row and the next VSS rail have all 131 stacks. The
VSS rail under the lanes (y = 65.28 um) has the same gaps but draws little
(1.35 and 1.50 mV). A scan of every met1 rail found one more short gap, VDD
at y = 748.00 um under ``bank1`` (244 um, below 0.5 mV).

.. list-table::
   :header-rows: 1

   * - build
     - repair buffers on the span over ``u_lane2``
     - span current
     - rail model
     - reported worst
   * - release 1.0
     - 49
     - 393 uA
     - 8.85 mV
     - 9.40 mV
   * - ``binner_route_5``
     - 29
     - 247 uA
     - 5.30 mV
     - 5.68 mV

The grids are identical (199,085 supply shapes in each, the same sorted
dump). The buffers on the span all drive lane input pins, so repair puts
them in the first row above the lanes. Which change between the builds cut
them from 49 to 29 was not traced. The rail model is the met1 rail held at
0 V at the channel stacks, with each cell's current from its power at tt.

Against the budget
------------------

The top's budget is 2% (36 mV). A span would reach it at about 1.5 mA spread
evenly or 0.7 mA near its middle; it carries 0.39 mA at most. The figure
rests on the default activity of 0.1 and on where repair places buffers.

Fix, not tried
--------------

Make the lanes' PDN halo smaller in y than the row cut (for example
7.5 um against 8 um), so the straps cover the rails of the rows next to the
lanes and get their vias, or cut those rows with a larger halo. Either
changes the floorplan and needs the top built again.
