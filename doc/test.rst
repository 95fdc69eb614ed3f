Bentong-BIN scan and self-test
==============================

Bentong-BIN is tested in two ways. Its logic is covered by full scan: every
flip-flop of the top and of the four lane instances is a scan flip-flop on
one of 24 chains, shifted at 25 MHz on ``clk``. Its eight SRAM macros are not
on the chains and are tested by the memory self-test, a March C- that
software starts and reads over APB. This note gives the test group what it
needs for both. The ports, the register map and what the binner does around a
self-test are specified in *Bentong-BIN interface*, and the chip-level pins
and supplies in *Bentong-BIN integration notes*.

The chain lists, lockup latches, unscanned cells and self-test timings are
generated from the routed databases and a bench run, and are delivered with
the block (section Generated files). The figures below come from the routed
lane and top of runs ``lane_route_4`` and ``binner_route_11`` (the top after its
ECO stage).

Scan
----

Test pins
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - pin
     - dir
     - in scan
   * - ``test_mode``
     - in
     - 1 for the whole test, shift and capture. It puts the APB registers on
       ``clk`` through the test clock mux and bypasses the four reset
       synchronizers.
   * - ``scan_en``
     - in
     - 1 to shift, 0 to capture. It also forces every clock gate of the
       lanes open while it is 1.
   * - ``scan_in[23:0]``
     - in
     - one bit per chain
   * - ``scan_out[23:0]``
     - out
     - one bit per chain, from the chain's last register through a buffer
   * - ``clk``
     - in
     - test clock, 25 MHz (40 ns) in shift and in capture
   * - ``rst_n``, ``presetn``
     - in
     - held high in shift. With ``test_mode`` at 1 they reach the
       flip-flops' asynchronous resets directly, so in capture ATPG may use
       them as data.
   * - ``pclk``
     - in
     - not used, since the mux selects ``clk``. Hold it low.

All test pins sit on the south edge, ``test_mode`` and ``scan_en`` first,
then ``scan_in[0]`` to ``scan_in[23]`` and ``scan_out[0]`` to
``scan_out[23]`` from west to east.

Protocol
~~~~~~~~

The tester holds ``test_mode`` at 1, ``rst_n`` and ``presetn`` at 1 and
``pclk`` at 0, and clocks ``clk`` at 25 MHz. With ``scan_en`` at 1 each
rising edge of ``clk`` moves every chain by one register, so a load takes
755 cycles, the length of the longest chain. Capture is one or more ``clk``
pulses with ``scan_en`` at 0. The shift constraints time shift and capture on
the same 40 ns clock, with 8 ns outside the block on every test pin and 4.8,
6.6 and 10 ns on the hub, pool and APB ports as in operation, so capture is
not at speed. At-speed paths are covered by timing in functional mode.

Because ``test_mode`` bypasses the reset synchronizers, a low ``rst_n`` or
``presetn`` clears its domain at once in scan. A reset that falls during
shift destroys the load.

Chains
~~~~~~

The chains were stitched by placement after global placement, each ordered
from its ``scan_in`` pin by nearest neighbour. Lane ``l`` carries chains
``4 l`` to ``4 l + 3`` on its own pins ``scan_in[3:0]`` and
``scan_out[3:0]``, and the top's own chains are bits 16 to 23. Every lane
instance holds the same four chains, listed once in ``scan_order_lane.txt``
and under each instance's name in ``scan_order_binner.txt``.

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 34

   * - scan_in / scan_out bits
     - owner
     - registers
     - lockup latches
   * - 0, 1, 2 (and 4 l + 0 to 2)
     - lane chains 0 to 2
     - 754 each
     - none
   * - 3 (and 4 l + 3)
     - lane chain 3
     - 753
     - none
   * - 16, 17, 19 to 23
     - top
     - 755 each
     - none
   * - 18
     - top
     - 755
     - two, around the APB registers

That is 3,015 registers in each lane and 6,040 in the top, 18,100 in all. The
shortest chain is 99.7% of the longest.

Lockup latches
~~~~~~~~~~~~~~

In scan the APB registers are clocked through the test clock mux, well ahead
of the core registers. The flow keeps all 99 registers on the APB clock tree
together in chain 18, at positions 9 to 107, and puts a lockup latch (``sky130_fd_sc_hd__dlxtn_1``)
at each crossing between the two trees. Each latch is open while the clock of
the register before it is low, so the register after it still sees the old
bit at the edge that launches the new one, however late its own clock comes.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - latch
     - after
     - before
   * - ``scan_lockup_18_0``
     - ``error_pop`` (core tree)
     - ``u_apb_registers/done_status[2]`` (APB tree)
   * - ``scan_lockup_18_1``
     - ``u_core_reset_pclk/release_stage[1]`` (APB tree)
     - ``u_bist_controller/bist_end`` (core tree)

The latches hold no state of their own and add no shift cycle.

What is not scanned
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - cells
     - count
     - reason
   * - SRAM macros (``store0``, ``store1``, ``pool0``, ``pool1``,
       ``bank0`` to ``bank3``)
     - 8
     - Tested by the self-test below. ATPG sees them as black boxes.
   * - lockup latches
     - 2
     - part of the chain, not state
   * - lane clock gates (``sky130_fd_sc_hd__sdlclkp_4``)
     - 14 per lane
     - Integrated clock gates, held open by ``scan_en`` in shift and
       driven by their functional enable in capture.

There are no other unscanned flip-flops or latches. The 16 synchronizer
first stages of the top (ten two-flop synchronizers in the APB registers, the
first stage of each of the four reset synchronizers and of the two
synchronizers that give each domain its view of the other reset) are scan
registers, but no chain starts or ends on one, so the scan ports are timed
against the core tree alone. They are marked in ``scan_order_binner.txt``.

The macros' outputs are unknown to ATPG. 64 registers behind each macro
capture them (the collar's port 1 capture register and the march engine's
read register), 512 in all, and ATPG must mask them in capture or model the
macros. They are listed in ``scan_macro_captures.csv``. These two counts are
taken from the RTL, and the routed top of ``binner_route_11`` holds the same
512.

Shift simulation
~~~~~~~~~~~~~~~~

``tests/scan_shift/run.sh`` shifts every chain of a stitched level in Icarus.
It writes the gate netlist and the chain lengths from the database, holds
``test_mode`` and ``scan_en`` at 1, the resets high and every other input low,
and clocks ``clk`` at 25 MHz. Each chain takes its own pseudo-random pattern
for twice the longest chain plus 32 cycles (1,542 cycles for the top), and
every bit must leave its ``scan_out`` exactly the chain's length later. The
cells are modelled without timing. In the run on the top each lane is a shift
register of its chain lengths, and the lane's own netlist is shifted by
``run.sh lane``. Capture is not simulated.

.. list-table::
   :header-rows: 1
   :widths: 16 34 20 30

   * - level
     - database
     - run
     - result
   * - lane
     - routed lane (``6_final.odb``)
     - ``lane_route_4``, own checks ``own_checks_15``
     - 4 chains of 753 to 754 registers shifted, pass
   * - binner
     - routed top after its ECO (``eco/6_final.odb``)
     - ``binner_route_11`` and its ECO, own checks ``own_checks_15``
     - 24 chains of 753 to 755 registers shifted in 1,542 cycles, pass

Memory self-test
----------------

Each SRAM sits in a collar that puts a mux on every macro input. A self-test
switches the collars of the selected macros to their march engines, one
engine beside each macro, and runs them side by side at the core clock with
``test_mode`` at 0. No test pin is needed. The registers ``BIST_START`` and
``BIST_STATUS`` and the memory numbers are given in *Bentong-BIN interface*,
section APB registers.

Sequence
~~~~~~~~

A self-test of one macro, for example ``bank2`` (memory 6), goes as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 38 56

   * - step
     - access or event
     - expect
   * - 1
     - read ``BIST_STATUS`` and ``STATUS``
     - ``busy`` and ``STATUS.bist`` are 0
   * - 2
     - write 0x40 to ``BIST_START``
     - ``pready`` low until the core has taken the request (at most 4
       ``pclk`` and 4 ``clk`` cycles), then ``pslverr`` 0. ``pslverr`` 1
       means it was refused, and nothing changes.
   * - 3
     - the binner drains
     - ``hub_ready`` falls after the primitive in progress. The controller
       waits until every primitive, record and node write is done and the
       binner has been empty for 16 cycles.
   * - 4
     - the march
     - ``pool_ready`` falls if a pool is selected. After 4 settling
       cycles the collars switch and the engines start.
   * - 5
     - the release and clear
     - The collars switch back after the march, and 4 cycles later the
       binner clears every tile and both pools as ``FRAME`` does.
       ``hub_ready`` rises when the clear is done.
   * - 6
     - read ``BIST_STATUS`` until ``busy`` is 0
     - ``done`` is 0x40, ``fail`` 0 and ``aborted`` 0

The self-test ends the frame, whichever macros it marches. Software starts it
only once the rasterizer has finished with every clip list.

March
~~~~~

Every engine runs March C-, one operation per cycle, with every write through
port 0 and every read through port 1. These are the ports that the binner
writes and reads in operation, so the march covers port 1's read path as
well as the cells. Port 0 is never read, and the engine does not use its read
outputs. Words are all zeros or all ones with every byte
enabled.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 16 32

   * - element
     - address order
     - operations
     - port
     - cycles for N words
   * - 0
     - up
     - w0
     - 0
     - N
   * - 1
     - up
     - r0, w1
     - 1, 0
     - 2 N
   * - 2
     - up
     - r1, w0
     - 1, 0
     - 2 N
   * - 3
     - down
     - r0, w1
     - 1, 0
     - 2 N
   * - 4
     - down
     - r1, w0
     - 1, 0
     - 2 N
   * - 5
     - up
     - r0
     - 1
     - N

The two "any order" elements of March C- are built ascending. A read word
leaves the macro after the falling edge, is captured at the next rising edge
and compared one cycle later in the engine's one read register, so the engine
sets ``done`` 4 cycles after its last operation. An engine therefore takes
10 N + 4 cycles.

Run time
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - memories
     - words
     - march (cycles)
     - at 83.3 MHz
   * - ``store0``, ``store1``, ``pool0``, ``pool1``
     - 512
     - 5,124
     - 61.5 us
   * - ``bank0`` to ``bank3``
     - 256
     - 2,564
     - 30.8 us

On a binner that is already empty the controller adds its own cycles around
the march: 18 to drain, 4 to settle, 2 to switch and start, one to see the
march end, 4 to release and 166 for the clear. Macros in one mask march
together, so a mask takes as long as its largest macro. The time from the
``BIST_START`` write to ``hub_ready`` and to ``busy`` 0 is given in
*Bentong-BIN interface*, section Memory self-test. A busy binner adds its
drain, which depends on the work in flight.

The bench run ``+test=selftest`` was timed with probes on the controller and
the engines (``scripts/test_description.sh``). Every engine took 5,124 or
2,564 cycles, and the 15 self-tests of that run took 3,199 to 13,971 cycles
from request to end, with the same settle, release and 166-cycle clear each
time and a drain of 304 to 8,670 cycles behind the bench's traffic. The
bench checks that ``done`` equals the mask and ``fail`` is 0 after each test.

Failures
~~~~~~~~

A read that differs from the expected word in any bit, in any element, sets
the engine's fail flag. The march still runs to the end, and
``BIST_STATUS`` then reads ``done`` for every selected memory and ``fail``
for each memory with a wrong read. No failing address, element or bit is
kept, so a failing macro is located by its memory number only. The flags
hold until the next start. A ``rst_n`` during the test ends it with
``done`` 0 and ``aborted`` 1. After a ``presetn`` ``BIST_STATUS`` reads 0,
and the binner still finishes the release and the clear.

Fault runs
~~~~~~~~~~

The self-test is shown to find faults by two bench runs,
``+test=selftest_fault +port=0`` and ``+port=1``. The SRAM simulation models
of the bench carry fault injection, and one plusarg per fault class names
the faulty macros in order of rounds. For example ``+stuck0=store1,bank2,pool0``
gives ``store1`` a stuck-at-0 fault in the first round, ``bank2`` in the
second and ``pool0`` in the third. In every round the bench marches each of
the eight macros alone and expects ``fail`` on exactly the macros that carry
a fault. The fault sits at a different word and bit in each macro and round.
After the rounds all eight march together without a fault and must pass, and
the bench sends traffic and checks every record against the model.

With ``+port=0`` a fault is in the cell array. With ``+port=1`` it is in
port 1's read path and every cell is good.

.. list-table::
   :header-rows: 1
   :widths: 12 28 28 16 16

   * - plusarg
     - fault, port 0 run
     - fault, port 1 run
     - macros, port 0 run
     - macros, port 1 run
   * - ``stuck0``
     - a cell stuck at 0
     - an output bit stuck at 0 on every read
     - ``store0``, ``pool0``, ``bank3``
     - ``store1``, ``bank2``, ``pool0``
   * - ``stuck1``
     - a cell stuck at 1
     - an output bit stuck at 1 on every read
     - ``pool1``, ``bank1``, ``store1``
     - ``pool0``, ``store0``, ``bank3``
   * - ``transition``
     - a cell that cannot rise (first and third round) or fall (second)
     - an output bit that keeps its last value when it should rise (first
       and third round) or fall (second)
     - ``bank2``, ``store0``, ``pool1``
     - ``bank0``, ``pool1``, ``store1``
   * - ``coupling``
     - a rising write on a bit of another word flips the victim bit (first
       and third round) or sets it (second)
     - none, since port 1 has no cells of its own
     - ``store1``, ``pool1``, ``bank2``
     - none
   * - ``alias``
     - two addresses share one word
     - a read of the address returns the other word
     - ``pool0``, ``bank0``, ``store0``
     - ``pool1``, ``bank1``, ``store0``
   * - ``lost``
     - writes to the address reach no cell, so the word keeps its content
     - a read of the address selects no word and returns the precharged bit
       lines (all ones)
     - ``bank1``, ``store1``, ``pool0``
     - ``store0``, ``pool0``, ``bank1``
   * - ``lost_held``
     - none
     - a read of the address selects no word and the outputs keep the last
       word read
     - none
     - ``bank1``

Both runs pass. The port 0 run finds 18 of 18 faults and the port 1 run 15
of 15, and the ``lost_held`` fault on ``bank1`` passes its self-test as the
bench expects.

That pass is a limit of March C-, not of the design. Apart from the first
read of an element, at word 0 or N - 1, every read of the march expects the
same word as the read before it, so outputs that keep the last word read
always match. March C- finds an address that selects no word only when such
a read returns a fixed value, as in the ``lost`` class. The bench prints the
``lost_held`` case as a known blind spot of March C- and fails the run if the
self-test flags that macro, so a change of the march or of the fault model
shows up in the run.

IR drop in self-test
~~~~~~~~~~~~~~~~~~~~

Self-test is the worst case for static IR drop. The analysis
(``scripts/ir_drop.tcl``) takes 6 mW for each SRAM with all eight marching,
the cells' power at their default activity at tt_025C_1v80, and the block fed
at every supply pin. The budget is 2% at the top and 1% in the lane, 3% in
all.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - worst drop, top
     - worst drop, lane
   * - ``binner_route_11`` with its ECO, own checks ``own_checks_15``
     - 0.365% on VSS (6.57 mV), 0.015% on VDD
     - 0.022% on VSS, 0.017% on VDD

Generated files
---------------

``scripts/test_description.sh`` writes these files from the routed
databases of both levels and a ``+test=selftest`` bench run. ``make
handoff-collect`` runs it and puts them under ``test/`` in the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``scan_chains.csv``
     - every chain at the top's pins and the lane's own, with its ports,
       owner, length, lockup latches and end registers
   * - ``scan_order_binner.txt``
     - every chain in shift order, position 1 next to ``scan_in``, with each
       register's clock tree and the lockup latches in place
   * - ``scan_order_lane.txt``
     - the lane's four chains at its own pins
   * - ``scan_lockups.csv``
     - each lockup latch with its neighbours, gate clock and position
   * - ``scan_excluded.csv``
     - every sequential cell and macro off the chains
   * - ``scan_macro_captures.csv``
     - the registers that capture each macro's outputs
   * - ``pins.csv``, ``supply_pins.csv``
     - the top's signal pins and supply pin shapes
   * - ``bist_timing.csv``
     - march cycles of each macro and the controller's cycles in each
       self-test of the bench run
