Top placement on lane views from the placed lane
================================================

The first top placement read lane views written from the lane's placed
database. Every path into a lane failed by about 15 ns::

   u_core_reset/release_stage[1]$_DFF_PN0_/Q -> u_lane0/rst_n    -14.890
   ...
   11.64 ^ u_lane0/clk (lane)
  -22.51  -10.87   macro clock tree delay
   -2.03  -12.90   library setup time

Before clock tree synthesis the lane's clock net is one wire to some 2,400
flip-flops and 16 clock gates, and ``write_timing_model`` takes its
propagated delay (22.5 ns at ss) as the lane's clock tree latency, ideal clock
or not. The model is only as good as the lane's tree, so the views now come
from the lane after clock tree synthesis (``LANE_VIEW_STAGE = cts``). The
lane's clock tree then takes 2.5 to 2.7 ns at ss, and the same paths pass.

.. list-table::
   :header-rows: 1

   * - run
     - lane views from
     - WNS ss (ns)
     - TNS ss (ns)
     - hold ff (ns)
   * - binner_place_1
     - 3_place
     - -14.890
     - -5209.8
     - -22.203
   * - binner_place_2
     - 4_cts
     - +0.269
     - 0.0
     - -1.159

Both runs time the top with ideal clocks, so the hold figure of the second
run is the lane's own tree latency against an unbuilt top tree; the top's
tree is meant to balance the lane clock pins against that latency. The lane's
post-tree repair left +1.225 ns setup and +0.050 ns hold at its own level.
