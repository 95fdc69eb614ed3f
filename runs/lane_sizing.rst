Lane sizing from the first synthesis and placements
===================================================

The first synthesis of the lane (``make lane-synth``, ABC area script, no
adder map, hierarchy kept) gave 23,246 cells and 165,205 um2, of which 45% are
flip-flops::

   Chip area for top module '\lane': 165204.694400
     of which used for sequential elements: 75090.768000 (45.45%)

We then fixed the lane's width from the top instead of from its area. Four
lanes and three channels must fill the top's core width of 3160.2 um, which
gives 760.38 um per lane and channels of 39.56 um. The height followed from
50% utilization of the placed area, scan flops and taps included: 516.8 um at
first.

The first placement (``make lane-place``) met timing with room to spare but
showed two flow faults, both fixed in the scripts:

* ``buffer_ports`` picked ``clkdlybuf4s15_1``, a delay cell, for all 227 port
  buffers (``RSZ-0027 Inserted 105 sky130_fd_sc_hd__clkdlybuf4s15_1 input
  buffers``). The flow now names ``buf_4``.
* ``scan_replace`` chose the two-output scan flops (``sdfrbp``, ``sedfxbp``)
  although no register uses ``Q_N``, and ignores ``set_dont_use``. The scan
  hook now rebuilds them as ``sdfrtp`` and ``sedfxtp`` under the same names
  (``FLW-0902 Rebuilt 1593 scan flops as single-output cells``), about 4,100
  um2 less.

After the lane RTL gained the edge setup changes the placed utilization rose
to 53.6%, inside the check's band but drifting away from the target, so we
made the lane taller (554.88 um). The top still fits, with a 38 um gap under
the banks and a 46 um middle band.

.. list-table::
   :header-rows: 1

   * - run
     - lane size (um)
     - cells
     - placed area (um2)
     - utilization
     - WNS ss (ns)
   * - lane_place_1
     - 760.38 x 516.8
     - 28,546 with taps
     - 188,125
     - 49%
     - +1.552
   * - lane_place_2
     - 760.38 x 516.8
     - 29,815 with taps
     - 205,831
     - 53.6%
     - +1.792
   * - lane_place_3
     - 760.38 x 554.88
     - 24,886 and 5,508 taps
     - 205,571
     - 50.0%
     - +1.540

Slack is the placed worst setup slack at ss_100C_1v60 with scan flops, clock
gates, 5% OCV and 0.36 ns uncertainty, ideal clocks and placement parasitics.
Routing, the clock tree's final skew and scan stitching are not part of these
runs.
