The lane testbench's end mark from the specification
====================================================

The lane writes an end-of-fill mark into its record FIFO after every fill.
The plan gives it as a record word of kind 3 with every other bit 0, which is
0xC000_0000. The lane testbench found the mark by comparing each
``record_data`` word with ``{RECORD_END, 30'b0}`` built from ``binner_pkg``,
the same constant that the record builder uses, so a wrong ``RECORD_END``
moved the expected value along with the fault.

Cause
-----

With line 14 of ``rtl/binner_pkg.sv`` changed to
``localparam logic [0:0] RECORD_END = 2'd3;`` the constant is one bit wide.
The record builder's mark ``{RECORD_END, 30'b0}`` is then 31 bits and reaches
``record_data`` as 0x4000_0000 (kind 1). The testbench built its comparison
the same way and took every such word as an end mark, so all eight runs
passed and counted 124 end marks on seed 1 as before. The top's record merge
compares bits 31:30 with the same constant, so it takes 0x4000_0000 as the
mark as well.

Change
------

``tests/lane_bench/lane_tb.sv`` no longer imports ``binner_pkg``. The header
operation codes (0 to 3), the tile record kind (2), the end mark
0xC000_0000, the record FIFO's 32 words and almost-full threshold of 20, and
the four node-write credits are typed in from the interface and the plan.
Only the width of ``scan_out`` still comes from the package, because
``LANE_SCAN_CHAINS`` configures the lane. A record word that is neither
exactly the end mark nor of kind 2 now fails the run.

The top's testbench and the two reset benches take only the scan chain count
from the package, and the reference model takes nothing from it. The top's
testbench already checks the slot kinds against typed values, so none of them
changed.

Runs
----

The lane bench was built with Verilator 5.046 and the sign-off tool's flags
(``--cc --main --timing``, ``--x-initial unique``, the tool's models of the
clock gate and mux cells) from copies of ``rtl/`` and the testbench under
``/tmp``, and run with the eight seeds and lanes of ``designs/lane.json`` and
``+period_ns=12``. For eight evaluators the copy's ``EDGE_EVALUATORS``
default and the testbench's ``EVALUATORS`` were both set to 8.

.. list-table::
   :header-rows: 1

   * - testbench
     - ``RECORD_END``
     - evaluators
     - result of the eight runs
   * - before
     - ``logic [1:0]``
     - 6
     - 8 pass
   * - before
     - ``logic [0:0]``
     - 6
     - 8 pass
   * - before
     - ``logic [0:0]``
     - 8
     - 8 pass
   * - after
     - ``logic [0:0]``
     - 6
     - 8 fail
   * - after
     - ``logic [0:0]``
     - 8
     - 8 fail
   * - after
     - ``logic [1:0]``
     - 6
     - 8 pass
   * - after
     - ``logic [1:0]``
     - 8
     - 8 pass

Every failing run stops at the first end mark, that of the first fill, after
about 350 cycles. Seed 1 prints::

    BENCH FAIL record 40000000 in FILL id 0102 is neither a tile record nor the end mark c0000000 (lane 1, seed 1, time 4182.0 ns, cycle 348)

Without the change, seed 1 prints with six and eight evaluators::

    lane bench: lane 1, seed 1, 39832 cycles, 66 node writes, 1208 tile records, 124 end marks
    BENCH PASS
    lane bench: lane 1, seed 1, 36775 cycles, 72 node writes, 1208 tile records, 124 end marks
    BENCH PASS

On the unchanged tree, ``signoff run signoff/lane.toml --only
lock,design,bench,coverage -j 4`` gives ``SIGNOFF PARTIAL`` with lock,
design, bench (the eight lane runs) and coverage passing. The top's testbench
ran its ten runs as the extra bench inside the coverage check, all
``BENCH PASS``, with lines and branches at 100% by the lane bench alone.

Mutants and gate-level simulation were not run. The top's testbench was not
run on the changed package.
