Top synthesis with the lane as a black box
==========================================

The first top synthesis read the lane's RTL and kept ``lane`` as a black box
(``SYNTH_BLACKBOXES``). Yosys finished, but OpenROAD could not read its
netlist::

   [ERROR STA-0171] .../1_2_yosys.v line 7694, syntax error

The black-box instances were written with their parameters, including two
local parameters of the lane (``lane #(.EDGE_EVALUATORS(...), .PAYLOAD_WIDTH(...),
.k(...)) u_lane0``), and the netlist reader takes no parameter overrides.

The top now leaves the lane's RTL out of its synthesis and reads the lane's
typical Liberty view instead, so ``lane`` is a library cell with no
parameters, exactly as the layout and sign-off see it. The top's synthesis
therefore follows the lane's views (``make lane-views``).

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cells of the top's own
   * - binner_synth_1
     - stopped at 1_synth (STA-0171)
     - 26,961
   * - binner_synth_2
     - netlist read, ``signoff run --early`` PARTIAL
     - 26,781

Both counts leave out the eight SRAMs and four lanes. The top's own logic is
close to twice the 15,000 cells of the estimate and near the locked ceiling of
30,000; most of it is the record merge, whose four 32-word FIFOs are built
from flip-flops.
