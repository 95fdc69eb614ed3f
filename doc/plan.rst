Bentong-BIN implementation plan
===============================

Bentong-BIN is built as a top level ``binner`` that holds four copies of one
hardened partition, the binning lane ``lane``, and eight sky130 SRAM macros.
Each lane classifies one tile per cycle for the tile columns it owns, so the
four lanes together bin four tiles per cycle at 83.3 MHz. The top takes the
primitives in, stores them, broadcasts them to the lanes, keeps the lanes'
tile state and the clip-list pools in its SRAMs, and merges the lanes' records
onto the output. We expect about 16,000 cells in each lane and 15,000 in the
top, about 79,000 in all, and the flow is OpenROAD-flow-scripts with our own
floorplan, power grid, clock and repair scripts.

What is seen at the ports and registers is specified in *Bentong-BIN
interface*, and this plan does not repeat it. Every size, delay and budget
below is a first estimate from the architecture. The figures from synthesis
and placement are kept in the run records, and where they differ the run
records hold.

Data flow
---------

A primitive enters on the hub stream and is written beat by beat into the
primitive store. Once all its beats are stored, the broadcast reads it back
and sends it to the four lanes in lock step. Each lane reads the state word of
every tile it visits from its own bank, merges it with the tile's class,
writes it back and, for a fill, passes a record to its record FIFO. A push
that makes a tile's new level linked also writes a clip-list node into the
pool shared by the lane pair. The record merge packs the four FIFOs onto the
128-bit output, and the rasterizer reads the nodes back through the pool port.

::

     hub_*                        bin_*                           pool_*
       |                            ^                             |  ^
       v                            |                             v  |
    intake                     record_merge <-- marker ids      pool port
       | port 0                     ^          (broadcast)        |  ^
       v                            |                      port 1 v  |
    store0, store1           record FIFOs x4                  pool0, pool1
       | port 1                     ^                               ^ port 0
       v                            |                               |
    broadcast --- cmd_* ---> u_lane0 .. u_lane3 <-- link_* --> clip_allocator x2
                              |           ^
                 state_write  v           | state_read (capture register)
                  (port 0)  bank0 .. bank3  (port 1)

    south strip: apb_registers, bist_controller, synchronizers, test control

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - ``intake``
     - Parses the hub stream behind a registered ``hub_ready`` with a skid
       buffer, checks the edge count and writes the beats into the store. It
       publishes a primitive to the broadcast only once all its beats are
       stored.
   * - ``primitive_store``
     - Ring buffer of 512 beats of 64 bits in ``store0`` (bits 31:0) and
       ``store1`` (bits 63:32). It writes through port 0 and reads through
       port 1, and never both on one address in one cycle.
   * - ``broadcast``
     - Reads a primitive from the store and sends it to all four lanes on
       ``cmd_*``. For every ``FILL`` it queues the id for the merge's marker.
       After a core reset and after a self-test it sends an internal
       ``FRAME`` to clear the tiles.
   * - ``clip_allocator``
     - One per pool. Grants node addresses to its two lanes ahead of use and
       writes their nodes through port 0 of the pool.
   * - ``record_merge``
     - One FIFO per lane and a marker queue. Sends a marker, then the fill's
       tile records, four to a beat.
   * - ``apb_registers``
     - APB slave on ``pclk`` with the register map, and the crossings of
       commands and status to and from the core domain.
   * - ``bist_controller``
     - Sequences a self-test request, with a ``march_engine`` beside each
       macro.

SRAMs, clock gates, the test clock mux and the synchronizers sit behind the
wrappers ``sram_collar``, ``clock_gate``, ``clock_mux``, ``synchronizer`` and
``reset_synchronizer``. Every collar puts a mux on every macro input, so that
the march engine can take the macro over, and holds the capture register for
the macro's read port.

.. list-table:: Units of the lane
   :header-rows: 1
   :widths: 22 78

   * - unit
     - job
   * - tile sequencer
     - Walks the tiles of the primitive. ``FILL`` visits the tiles of its box
       in the lane's columns, the other operations all 152 tiles of the lane.
   * - edge evaluators
     - Set by the parameter ``EDGE_EVALUATORS`` (6 to 8 accepted, 6 built).
       They give each edge's value at the tile's best and worst corner. A
       primitive with more edges than evaluators takes a second pass.
   * - classifier
     - Reduces the corner values to empty, full or partial.
   * - stack merge
     - Applies the operation to the tile-state word and builds the new word.
   * - link queue
     - Holds the granted node addresses and issues node writes.
   * - record builder
     - Builds the tile records and the end-of-fill mark.
   * - interlock
     - Compares each state read with the writes in flight.

The lane keeps the edges of the current and of the next primitive, so the
next one loads while the current one sweeps and back-to-back primitives sweep
without a bubble, except the one cycle that a fill tile of a one-pass sweep
waits for the end mark of a fill whose last tile gave a record. A lane raises
``cmd_ready`` when its next-primitive buffer is free, and the broadcast starts
a header only when all four lanes are ready.

The evaluators need no multiplier in the tile loop. When a primitive loads,
each edge's value at the first tile of the sweep (C + 32 (A tx + B ty)) and
its corner offsets are computed once. The corner with the largest value adds
31 A if A is positive and 31 B if B is positive, and the corner with the
smallest value adds them where they are negative. The sweep then steps the
value by 128 A from one of the lane's columns to the next (four tile columns)
and by 32 B from one tile row to the next. In row 18 the lower corners use an
offset of 23 instead of 31, because the panel ends at y = 599. With 16-bit A
and B and a 32-bit C the sum over the panel needs 33 bits.

Second pass
-----------

The lane is built with six evaluators, because each evaluator costs about
1,850 cells and six bring the lane nearest its estimate of 16,000 cells. A
``FILL`` or ``PUSH`` with more edges than evaluators (7 or 8 edges with six)
sweeps its tiles twice. The first pass classifies each tile against edges 0
to 5 and stores the class in bits 23:22 of the tile's state word. The second
pass classifies it against the remaining edges, combines the two classes and
then applies the operation exactly as a single pass would. The combined class
is empty if either class is empty, full if both are full, and partial
otherwise. A ``POP`` or ``FRAME`` ignores its edges, and a ``FILL`` with no
tile in the lane only sends its end mark, so these always take one pass. A
primitive with at most six edges takes one pass, as before, and the workload
(fills of 3 to 6 edges, a clip of 4) never takes two.

While the edges 0 to 5 of a long primitive go through the edge setup, the
loader keeps the beats of edges 6 and 7 in two spare registers. The
sequencer takes the first pass like any primitive, and the loader then
replays the spare beats through the edge setup into the next-primitive
registers of evaluators 0 and 1. The sequencer takes the second pass from
there like a new primitive, with the same push tag and id. ``cmd_ready``
stays low until the second pass is taken, so the next primitive loads during
the second pass.

A first-pass tile reads its word and writes it back with only bits 23:22
changed, also for a ``FILL``. It links no node and sends no record, and
raises no ``status_push_error``. The interlock treats it as a write, so the
second pass cannot read a tile before the first pass has written it. For
example, an eight-edge fill of tile (31, 18) right behind a ``PUSH`` waits
for the push's write of word 151, and its second-pass read of that word then
waits for its own first-pass write.

The second pass costs one more sweep, 152 cycles for a ``PUSH`` and the
lane's box tiles for a ``FILL``. It can be taken 5 cycles (7 edges) or 6
cycles (8 edges) after the first pass, so a shorter first pass leaves a gap.
The next primitive loads during the second pass, and a second pass shorter
than that load leaves a gap too. A second-pass push tile whose own class is
full waits at the merge stage for a node address as if it were partial,
because the stored class arrives with the word and is kept out of the retire
path.

.. list-table:: Lane size against evaluators (synthesis of the lane alone)
   :header-rows: 1
   :widths: 25 25 25 25

   * - ``EDGE_EVALUATORS``
     - cells
     - flip-flops
     - clock gates
   * - 6
     - 21,405
     - 3,063
     - 14
   * - 7
     - 23,035
     - 3,297
     - 15
   * - 8
     - 24,682
     - 3,525
     - 16

Tile-state read-modify-write
----------------------------

A ``PUSH``, ``POP`` or ``FRAME`` reads the state word of every tile from the
lane's bank, merges it and writes it back, and a ``FILL`` only reads it. The
read goes through port 1 and the write through port 0. At most seven cycles
are allowed from the read address to the write, and we use five.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - what happens
   * - c0
     - The lane registers the read address on ``state_read_addr``. The
       evaluators start on the same tile.
   * - c1
     - The bank samples the address through its collar.
   * - c1 + half
     - The bank's ``dout1`` is valid shortly after the falling edge.
   * - c2
     - The capture register beside the bank takes the word.
   * - c3
     - The lane's input register takes the word. The tile's class is ready.
   * - c4
     - The merged word and head are registered on ``state_write_*``, with the
       node write request and the record if there are any.
   * - c5
     - The bank writes the word through port 0.

A read and a write of one address in one cycle give undefined data in these
macros, and a primitive may read a tile that the one before is still writing.
A read registered at c0 sees an earlier write only if the bank took that write
no later than the same edge. The interlock therefore compares each new read
address with every tile that has been read but not yet written. Without stalls
these are the four tiles in stages c1 to c4, and on a match the read waits, at
most four cycles. Within one sweep every tile is visited once, so a match
needs two sweeps, either of two primitives or the two passes of one. For example, a one-tile fill of tile (31, 18) right after a
``PUSH`` reads bank address 151 while the push's write of that word is still
in flight, and it waits until the write is done.

Lane ports
----------

Every lane port except ``clk``, ``rst_n``, ``lane_index``, ``test_mode``,
``scan_en``, ``scan_in`` and ``scan_out`` is registered inside the lane. Each
input goes straight into a register, and each output comes straight from one.
Those output registers are cleared by ``rst_n``, so every output reads 0 while
``rst_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 26 7 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, already synchronized at the top, asynchronous assertion
   * - ``lane_index``
     - in
     - 2
     - tied at the top, and the lane owns the columns with tx mod 4 equal
       to it
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - k, k
     - the lane's scan chains, stitched by the flow (``scan_out`` is 0 in RTL)
   * - ``cmd_valid``, ``cmd_data``
     - in
     - 1, 64
     - primitive beats from the broadcast, the hub's header and edge beats
       unchanged, with gaps allowed and no back-pressure. The lane takes a
       ``y_max`` above 18 as 18.
   * - ``cmd_ready``
     - out
     - 1
     - high when the lane can take one whole primitive. It falls at most two
       cycles after the lane's input register took a header.
   * - ``state_read``, ``state_read_addr``
     - out
     - 1, 8
     - read of the bank through port 1, one for each tile that a sweep
       visits. A ``FRAME`` reads nothing, and neither does a ``FILL`` with no
       tile of its box in the lane's columns.
   * - ``state_read_data``
     - in
     - 32
     - the word from the top's capture register
   * - ``state_write``, ``state_write_addr``, ``state_write_data``
     - out
     - 1, 8, 32
     - write of the bank through port 0. The top passes it through the
       collar mux, and the bank writes at the next edge.
   * - ``link_grant_valid``, ``link_grant_addr``
     - in
     - 1, 10
     - at most one granted node address per cycle, bit 9 selecting the pool
   * - ``link_exhausted``
     - in
     - 1
     - the pair's pool has no address left to grant. The top holds it low
       from the lane's ``status_frame`` until the pool restarts, and the lane
       ignores it until a grant of the new frame arrives.
   * - ``link_valid``, ``link_addr``, ``link_data``
     - out
     - 1, 10, 32
     - node write request, one cycle per node, with the node word
   * - ``link_done``
     - in
     - 1
     - one pulse for every node written
   * - ``record_valid``, ``record_data``
     - out
     - 1, 32
     - one record word per cycle at most into the lane's FIFO
   * - ``record_almost_full``
     - in
     - 1
     - registered almost-full flag of that FIFO
   * - ``status_busy``
     - out
     - 1
     - the lane holds or sweeps a primitive, or has records or node writes
       in flight
   * - ``status_frame``
     - out
     - 1
     - high for 151 cycles of a ``FRAME`` sweep, while the state writes of
       its first 151 tiles are issued
   * - ``status_push_error``, ``status_pop_error``
     - out
     - 1, 1
     - one pulse per primitive for a ``PUSH`` at depth 4 or a ``POP`` at
       depth 0
   * - ``status_pool_error``
     - out
     - 1
     - one pulse for every tile that needed a node while the pool was
       exhausted

The record word has the layout of a bin record slot with a tile record in it
(*Bentong-BIN interface*, section Bin records), and kind 3 marks the end of a
fill with all other bits 0. Kind 3 never leaves the binner. ``PUSH``, ``POP``
and ``FRAME`` produce no record words.

Tile state and bank addressing
------------------------------

Each lane's bank holds one 32-bit word for each of its 152 tiles. Tile
(tx, ty) lives in lane tx mod 4 at bank address 8 ty + (tx >> 2), so tile
(13, 5) is word 43 of ``bank1``.

.. list-table:: Tile-state word
   :header-rows: 1
   :widths: 14 86

   * - bits
     - content
   * - 7:0
     - four level states, level k in bits 2k + 1 to 2k (0 empty, 1 full,
       2 partial, 3 linked)
   * - 10:8
     - depth, 0 to 4
   * - 20:11
     - head of the tile's clip list
   * - 21
     - head valid
   * - 23:22
     - class from the first of two passes (0 empty, 1 full, 2 partial). A
       second-pass ``PUSH`` clears it and a ``FILL`` leaves it, and only a
       second pass reads it.
   * - 31:24
     - 0

A ``POP`` clears the popped level to 0 and decrements the depth, and leaves
the head alone. A ``FRAME`` writes the word as 0. A ``PUSH`` at depth 4 and a
``POP`` at depth 0 leave the word unchanged.

Linking and the allocator
-------------------------

A tile whose new level is linked takes the next address from the lane's link
queue. The lane writes the node (the push's id, the new level, the old head as
``next``, and ``more`` set from the old head valid bit) through ``link_*``, and
the new head goes into the state word. The state write of a linked tile is
issued no earlier than its node write request. If the queue is empty and
``link_exhausted`` is high, the level becomes partial without a node and
``status_pool_error`` pulses.

Each ``clip_allocator`` keeps a bump pointer from 0 to 512 for its pool and
grants address {pool, pointer} to one of its two lanes per cycle.
``link_exhausted`` is high at 512. A lane gets a grant while it has a free
queue slot. The allocator counts the slots itself, starting at four
(``LINK_QUEUE_DEPTH``), one less for each grant and one more for each link
request it sees. The queue is one entry deeper than the grant round trip, so
one lane linking a run of partial tiles never waits. The allocator keeps a
four-entry write buffer per lane, the two lanes alternate on port 0 of the
pool, and every write returns ``link_done``. A lane has at most four
(``LINK_CREDITS``) node writes outstanding. A push tile with a partial class
waits at the merge stage while the queue is empty and the pool is not
exhausted, or while the queue holds an address and four node writes are
outstanding. It waits even where its top of stack then gives it no node,
because the stage decides on the class alone and keeps the word out of the
retire path. Linking therefore slows only where both lanes of a pair link in
the same cycles.

*Bentong-BIN interface* (section Clip lists) promises that a node is written
before any record that names it leaves the binner. The order of request and
state write alone does not give that, because a node write can wait in the
allocator's buffer behind the other lane's writes. The lane therefore reads a
fill tile only once ``link_done`` has returned every node write that it
requested at an earlier edge. A request registered at the same edge as the
read is not waited for. A push tile requests its node at the merge stage,
four cycles after its read or later, and the interlock keeps a fill from
reading that tile before then. In the workload the push's last node lies three tile rows before
the end of its sweep, so the fill after it does not wait.

``FRAME`` must restart the pool at 0 without handing one address to two
tiles. The lane raises ``status_frame`` for its sweep, empties its queue and
drops every grant that arrives during the sweep. When a lane's
``status_frame`` rises, the allocator stops granting to it and sets its slot
count to 0. Once both lanes of the pair have raised ``status_frame`` and both
have lowered it again, the allocator restarts the pointer at 0, once, returns
both slot counts to four and grants again. Grants still in flight when a sweep
starts arrive within a few cycles, well inside the 152-cycle sweep, so none
outlives it. The internal clear after a core reset and after a self-test is a
``FRAME`` and follows the same rule.

Record merge
------------

Each lane writes its records into its own FIFO of 32 words
(``RECORD_FIFO_DEPTH``) at the top. A FIFO raises a registered almost-full
flag at 20 words (``RECORD_ALMOST_FULL``), and its lane starts no new fill tile
while the flag is high at the lane's input register. The depth follows from
the flag's path. Two more words can be written while the flag passes its own
register and the lane's input register, and the lane guarantees at most 10
words after that, from the tiles already in its pipeline and the end-of-fill
mark, so 20 + 2 + 10 = 32 words fit exactly. An extra register stage on the
record path would need a lower threshold.

The merge takes the fill's id from its marker queue and sends the marker in
slot 0 of a beat of its own. It then packs tile records from the heads of the
four FIFOs, up to four per beat, and stops taking from a FIFO whose head is an
end-of-fill mark. When all four heads are end-of-fill marks, it drops them and
moves on to the next marker. Every lane writes an end-of-fill mark for every
fill, also when the fill has no tile in its columns, because otherwise the
merge could not tell that a lane has finished. A tile belongs to one lane, so
its records leave in the order of their fills.

Lanes may run up to one primitive apart. Each lane therefore stalls on its
own FIFO's flag and never on a shared one. With a shared flag, a lane still
sweeping the older fill could be stopped by FIFOs full of the newer fill's
records, which the merge cannot send before the older fill ends.

Self-test and resets
--------------------

A self-test start is a request to ``bist_controller``. It raises
``intake_hold``, and the intake takes the primitive in progress whole and then
holds ``hub_ready`` low. When the store, the broadcast, the lanes, the FIFOs,
the merge and the node writes are all empty, the controller switches the
selected collars, lowers ``pool_ready`` if a pool is selected and starts the
march engines side by side. After the march it releases the collars and asks
for the internal clear. The broadcast sends the internal ``FRAME``, the store
resets its pointers, and ``hub_ready`` rises once the clear is done. Every
self-test ends the frame in this way, whichever memory it marches.

Each reset is synchronized into its own domain with asynchronous assertion.
The other domain takes it as data, so there it passes a reset synchronizer,
which holds a short pulse, and then a two-flop synchronizer cleared by that
domain's own reset (``core_reset_n_pclk`` on ``pclk`` and
``apb_reset_n_core`` on ``clk``). Without the second synchronizer the
reset's fall would reach the controller's state register and the APB
handshake registers at any moment against their clock, and one edge could
split them. Either reset alone cancels a request and a march. A core reset ends the test with ``aborted`` set, and an APB reset makes
the core end the test as after a march. Commands cross from ``pclk`` to
``clk`` as a request toggle with held data and return an acknowledge toggle,
and each sticky error bit crosses back through its own two-stage
synchronizer. The APB side takes the core's answer (``refused``, or ``done``
and ``fail`` at the end of a test) when the acknowledge or end toggle arrives
and acts on it three ``pclk`` edges later. A core reset clears the answer at
once, and if it came before the toggle was taken, ``core_reset_n_pclk`` falls
within those edges, so the refused start still gets ``pslverr`` and the test
reads ``aborted``. The outcomes and the minimum reset lengths are in *Bentong-BIN
interface*, sections Memory self-test and Resets.

Clocks and modes
----------------

The core clock ``clk`` runs at 12.0 ns and the APB clock ``pclk`` at 20.0 ns,
asynchronous to it. In scan, ``test_mode`` switches the APB domain onto
``clk`` through the test clock mux, so that every chain shifts on one clock.
Uncertainty is 0.36 ns for setup and 0.05 ns for hold in every mode. Setup is
signed off at ss_100C_1v60 with 5% OCV, and hold at ss_100C_1v60 and
ff_n40C_1v95. The macros have a typical Liberty view only and are derated by
10%, so every figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 18 46

   * - mode
     - ``test_mode``
     - ``clk``
     - APB domain
     - what it times
   * - ``func``
     - 0
     - 12.0 ns
     - ``pclk``, 20.0 ns
     - Every functional path. The crossings between ``clk`` and ``pclk`` get a
       bounded delay.
   * - ``shift``
     - 1
     - 40.0 ns
     - ``clk`` through the mux
     - Shift and capture on one clock. ``scan_en`` is left free, so the
       functional paths between the APB and core registers are timed on the
       shared clock and get hold repair.
   * - ``bist``
     - 0
     - 12.0 ns
     - ``pclk``, 20.0 ns
     - The march engines through the collar muxes to the macro pins and back
       from the macro outputs, with the collar selects held at BIST by case
       analysis.

The lane has no macros, so its ``bist`` constraints equal its ``func``
constraints.

Scan uses at most 32 chains, the tester's limit. Each lane has k chains and
the top m, with 4k + m at most 32, and we choose them at the first synthesis
so that the shortest chain is at least 90% of the longest. With six edge
evaluators a lane has 3,063 flip-flops and the top 6,301, so we take k = 4
and m = 8: 24 chains, the lane's of 753 to 754 registers (run
``lane_place_5``) and the top's of about 788. The chains are stitched by
location after global placement, each ordered from its ``scan_in`` pin by
nearest neighbour, and the flow builds the ``scan_en`` tree. Lane l's chain j uses
``scan_in`` and ``scan_out`` bit 4 l + j, and the top's chains take the bits
above the lanes'. Lane chains enter and leave on the lane's south edge. In
shift the APB registers are clocked through the test clock mux well ahead of
the core sinks. A chain that passes between the core tree and the APB
registers' tree therefore gets a lockup latch (``sky130_fd_sc_hd__dlxtn``) at
each crossing. No chain starts or ends on an APB register or on a
synchronizer's first stage, so the scan ports are timed against the core tree
only.

Clock tree
----------

The ``clk`` pin sits on the south edge at the foot of the channel between
``u_lane1`` and ``u_lane2``. The trunk runs from it up that channel to the
bank row, the middle band and the north row, and a branch along the south
strip feeds the four lane clock pins on the lanes' south edges. Each lane
clock pin is a sink with the lane's own insertion delay, taken from its
abstract, so that lane registers and top registers see the same arrival. The
sixteen SRAM clock pins are on the register tree and are balanced with the
capture registers beside them, because a late macro clock shortens the
half-cycle read path.

The skew budget is 150 ps inside a lane and 300 ps flat across the top's
registers, the SRAM clock pins and the lanes' registers, in ``func`` and
``bist`` at both corners. Our own skew script measures both. In ``shift``
there is no flat budget, and the lockup latches cover the two trees.

Power grid
----------

Static IR drop may be 3% per rail, and the drops of the two levels add at a
lane's cells, so the top gets 2% (36 mV of 1.8 V) and the lane 1% (18 mV). The
analysis takes 4 mW for each SRAM in ``func`` and 6 mW for each SRAM in
``bist`` with all eight marching, on top of the cells' own power from the
flow.

The lane's grid is met1 rails and met4 vertical straps, and its supply pins
are the met4 straps. The top has met1 rails, met4 vertical straps and met5
horizontal straps. The top's met4 straps stop at the lanes and the macros,
which block met1 to met4. The met5 straps cross them and join the lanes' met4
pins and the macros' met4 supply stripes (``vccd1``, ``vssd1``) with vias. The
top routes signals to met5 and crosses the lanes on met5 only.

Floorplan
---------

The die is twice as wide as it is tall. From south to north it holds a strip
for the APB, self-test and test control under the south pins, the row of four
lanes, the row of banks, a middle band with the broadcast and the allocators,
the north row of pools and stores, and a strip for the intake, the merge's
output stage and the pool port registers under the north pins.

**Lane size.** We take 11 um\ :sup:`2` as the average placed sky130hd cell.
The lane is mostly adders, XOR and mux cells (a full adder ``fa_1`` is
20.0 um\ :sup:`2`, a ``mux2_1`` 11.3 um\ :sup:`2`, a ``nand2_1``
3.75 um\ :sup:`2`), and about one cell in six is a scan flip-flop of 26 to
31 um\ :sup:`2`. Five cells averaging 7.5 um\ :sup:`2` and one of
28 um\ :sup:`2` give 11 um\ :sup:`2`. So 16,000 cells take about
176,000 um\ :sup:`2` and, at 50% utilization, a lane needs about
352,000 um\ :sup:`2`.

**Die.** The lane is 715.3 x 522.24 um, which holds the six-evaluator lane's
cells at 50% utilization, and four lanes with three 40 um channels need
2,980 um. A first die, built around the eight-evaluator lane of
760.38 x 554.88 um, of 3,200 x 1,600 um put the lanes flush with the core's sides and
left strips of 60, 46 and 63 um between the macro rows. Its global route did
not converge (11,527 overflows, run ``binner_grt_1``): lanes and SRAMs block
met1 to met4, so every vertical wire must pass a macro row through a gap, and
the strips beside the bank row were too narrow to carry the detours. We
therefore sized the strips for the traffic that passes the rows rather than
for the cells in them, at least 125 um on each side of the bank row and
100 um under the north pins, and kept the die twice as wide as tall. That
gives 3,600 x 1,800 um. The lane row is centred, so that margins of 290 um at
both ends carry the wires between the south strip and the rows above. A
global route of this floorplan has no overflow (runs ``binner_grt_3`` and
``binner_grt_4``).

.. list-table:: Rows from south to north (core from y = 10.88 um)
   :header-rows: 1
   :widths: 28 18 22 32

   * - row
     - height (um)
     - y (um)
     - holds
   * - south strip
     - 62.6
     - 10.9 to 73.4
     - APB slave, registers, synchronizers, BIST controller, test control
   * - lane row
     - 522.2
     - 73.4 to 595.7
     - ``u_lane0`` to ``u_lane3``
   * - lower strip
     - 160.5
     - 595.7 to 756.2
     - lane ports, allocators, bank collars and march engines
   * - bank row
     - 397.5
     - 756.2 to 1,153.7
     - ``bank0`` to ``bank3``, record FIFOs in the gaps
   * - middle band
     - 124.7
     - 1,153.7 to 1,278.4
     - broadcast, allocators, bank capture registers
   * - north row
     - 416.5
     - 1,278.4 to 1,694.9
     - ``pool0``, ``store0``, ``store1``, ``pool1``
   * - north strip
     - 105.1
     - 1,694.9 to 1,800
     - intake, merge output stage, pool port registers

.. list-table:: Widths from west to east (core from x = 19.78 um)
   :header-rows: 1
   :widths: 20 80

   * - row
     - widths (um)
   * - lane row
     - 290.3, lane 715.3, 39.56, lane, 39.56, lane, 39.56, lane, 289.8
   * - bank row
     - 408.0, bank 479.78, 275.1, bank, 275.1, bank, 275.1, bank, 407.6
   * - north row
     - 82.8, pool0 683.1, 165.6, store0 683.1, 330.7, store1 683.1, 165.6,
       pool1 683.1, 82.8

Each bank is centred above its lane at a pitch of 755 um, which leaves gaps of
about 275 um between banks for the collars, the record FIFO and the link logic
of each lane. The wider gap between the stores carries the record path from
the FIFOs up to the merge. The macros' pins lie on their north and south
edges, port 0 on the south edge when placed N. The banks and pools are placed
N and the stores FS. So each bank's port 0 faces its lane and its port 1, with
the capture register, faces the middle band. Each pool's port 0 faces the
allocators and its port 1 faces the pool port registers. Each store's port 0
faces the intake and its port 1 faces the broadcast. Every SRAM gets a 10 um
halo.

Pool0 sits at the west end of the north row and the pool port's pins at the
east end of the north edge, 2.9 mm apart. Its capture registers have two
paths to share that distance: the read from the macro, which starts after the
falling edge (about 3.4 ns for wire), and the path through the pool select to
``pool_data`` (about 2.5 ns for wire, within the 6.6 ns output budget).
Global placement put them beside the pins, and the read then missed setup by
0.649 ns (run ``signoff_binner_2``). After global placement they therefore
move into a box of the north strip at x = 1,980 to 2,260 um, about 1.7 mm
east of pool0's read data pins, which divides the distance in that ratio
(``flow/scripts/binner_place.tcl``). Pool1's capture registers lie beside
both its port 1 and the pins and stay where placement puts them.

After routing, a scripted ECO stage (``make binner-eco``,
``flow/scripts/eco.tcl``) repairs what the routed wires leave: a delay cell
in front of each top-level endpoint that misses hold in flat timing or comes
within 0.08 ns of it at the top alone in any mode, slew and capacitance
repair, and setup repair by sizing at the slow corner. Only new and resized
cells move, and only their nets are routed again. Sign-off reads the ECO
variant's database.

The lane has 243 signal pins on its north edge, about 2.9 um apart, and its
clock, reset, index, test and scan pins on its south edge. The top has 240
pins on its north edge (about 13 um apart) and the APB, clock, reset, test and
scan pins on its south edge. Lanes and macros take 3.40 mm\ :sup:`2` of the
6.48 mm\ :sup:`2` die. The top's 27,283 cells after synthesis take about
373,000 um\ :sup:`2` placed, 14% of the rest. The die is set by the rows and
by the wires that must pass them, not by the top's cells.

Timing budgets
--------------

Every lane port but the clock, reset, index and scan pins is registered inside
the lane, so every path across the lane boundary runs from a register on one
side to a register or a macro pin on the other. We give the top 7.2 ns of each
such path for its wires, buffers and collar muxes, and the lane 4.8 ns, less
the uncertainty, for the path between its pin and its register. In the lane's
constraints this is an input and output delay of 7.2 ns.

The routed top then gives each lane port the time that its own side needs.
``scripts/port_budgets.sh`` reads the routed top with the lane's views and
the routed lane, and for every lane port of the four instances takes the
top's latest and earliest arrival at an input pin, and the latest and
earliest arrival that the top's capture registers accept at an output pin.
Both are counted from the lane's mean register clock arrival, as the lane's
constraints count them, and the worst lane and bit bound each port. The
specification's shares (7.2 ns for the top's side, 0 ns for the earliest
edge) stay as the loosest values, so a budget can only tighten the lane. The
script writes the generated budget file that the lane's constraints read.

.. list-table:: Lane port budgets from the final top (run ``binner_route_3`` with its ECO), func and bist
   :header-rows: 1
   :widths: 30 12 16 16 26

   * - port
     - direction
     - max (ns)
     - min (ns)
     - top's figure (max, min)
   * - ``cmd_ready``
     - output
     - 8.67
     - 0.00
     - 8.67, 1.18
   * - ``cmd_valid``
     - input
     - 7.20
     - 0.00
     - 2.55, 0.01
   * - ``cmd_data``
     - input
     - 7.20
     - -0.45
     - 3.74, -0.45
   * - ``state_read``
     - output
     - 7.20
     - 0.00
     - 2.25, 0.22
   * - ``state_read_addr``, ``state_write``, ``state_write_addr``, ``state_write_data``
     - output
     - 7.20
     - 0.00
     - 2.60, 0.27
   * - ``state_read_data``
     - input
     - 7.20
     - -0.56
     - 1.17, -0.56
   * - ``link_valid``
     - output
     - 7.20
     - 0.00
     - 5.64, 0.41
   * - ``link_addr``, ``link_data``
     - output
     - 7.20
     - 0.00
     - 3.04, 0.19
   * - ``link_grant_valid``
     - input
     - 7.20
     - -0.34
     - 1.35, -0.34
   * - ``link_grant_addr``
     - input
     - 7.20
     - -0.19
     - 2.41, -0.19
   * - ``link_exhausted``
     - input
     - 7.20
     - -0.38
     - 1.20, -0.38
   * - ``link_done``
     - input
     - 7.20
     - -0.23
     - 0.87, -0.23
   * - ``record_valid``
     - output
     - 7.20
     - 0.00
     - 5.96, 0.28
   * - ``record_data``
     - output
     - 7.20
     - 0.00
     - 3.57, 0.23
   * - ``record_almost_full``
     - input
     - 7.20
     - -0.21
     - 1.03, -0.21
   * - ``status_*``
     - output
     - 7.20
     - 0.00
     - 4.98, 0.31

Two kinds of port tighten. ``cmd_ready`` goes through the broadcast's AND of
the four lanes' ready flags and the store's read enable, and the top needs
8.67 ns of the period for it, so the lane must drive it within 2.97 ns of
its clock. Most inputs reach the lane's pin before the lane's mean register
clock, up to 0.56 ns before it for ``state_read_data`` at the fast corner,
because the top's launching registers are clocked earlier than the lane's
(the lane adds its own insertion delay behind its clock pin). The lane holds
those inputs back by that much. The first budgets, taken from
``binner_route_1``, allowed 9.11 ns for ``cmd_ready`` and no early input, and
the lane built against them met flat timing on the final top with hold
+0.066 ns at ff. Shift takes the same figures at 40 ns, because they are
counted from the clock edge on both sides. The budget file is generated again
whenever the top is routed anew.

.. list-table:: Paths of the bank read-modify-write
   :header-rows: 1
   :widths: 22 26 26 26

   * - path
     - from
     - to
     - time
   * - read address
     - lane register at E
     - ``addr1`` sampled at E + 1
     - one period, through the collar mux
   * - read data
     - ``dout1`` after the falling edge
     - capture register at E + 2
     - about 6 ns, less the macro's clock-to-output
   * - state word
     - capture register at E + 2
     - lane input register at E + 3
     - one period, 7.2 ns top and 4.8 ns lane
   * - write
     - lane register at E + 4
     - port 0 sampled at E + 5
     - one period, through the collar mux

The read data path is the tight one, so the capture register sits by the port
1 pins with nothing but the wire in front of it. The collar mux adds one mux
to every macro input path, which the one-period paths absorb. The macros'
0.04 ns slew limit on address and mask pins is met by no cell and is listed as
a macro pin exception.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 24 18 22 36

   * - ports
     - outside
     - left inside
     - register
   * - ``hub_*``, ``bin_*``
     - 4.8 ns
     - 6.84 ns
     - north strip, under the pins
   * - ``pool_*``
     - 6.6 ns
     - 5.04 ns
     - north strip, east part
   * - APB
     - 10 ns of 20 ns
     - 9.64 ns
     - south strip

The time left inside is the period less the outside budget and the setup
uncertainty. It holds only the register and its wire to the pin, because every
input goes straight into a register and every output comes from one.
``pool_data`` is the one output with logic in front of the pin, a 2:1 mux of
the two pools' capture registers. Its longest path runs from ``pool0``'s
capture register at the west end to the pins in the east, about 2.5 mm, and
it must be buffered on met4 and met5 to fit in 5.04 ns.

The budget file is the one derived from ``binner_route_3`` with its ECO
(table above), and the lane of ``lane_route_4`` is built against it. Derived
once more from the top built on that lane (``binner_route_4``), ``cmd_ready``
loosens to 8.85 ns and the earliest input arrivals move up to 0.18 ns earlier
(-0.67 ns on ``state_read_data``, -0.41 ns on ``link_done``), so the loop has
not settled. Flat timing across the two final netlists meets in every mode
and corner (hold +0.052 ns at ff) with the lane as built.

Throughput
----------

The four lanes sweep four tiles per cycle. The workload repeats a group of
eight full-screen fills, a push of the window clip (x 100 to 900, y 100 to
500) and its pop, and every one of the ten primitives sweeps all 608 tiles.
A group is 6,080 tiles, which take at least 1,520 cycles, so the ideal is
4,000 tiles per 1,000 cycles. We expect about 3,900, which leaves about 40
cycles per group for the markers, the push's contended links and the
pipeline's fill and drain. The push links 74 tiles along the window's border,
37 in each pool. Both lanes of a pair can link in the same cycles only in
tile rows 3 and 15, where the window's top and bottom edges lie, and there
they alternate on the pool's write port.

RTL freeze
----------

The RTL is frozen at commit ``260ee42``, the source of both levels' first
routed layouts. From here on an RTL change needs a reason from a report, a
review or a failing test, and the change and its reason are recorded in
``runs/``. The die plan is frozen with it, and the specification's limits
hold both outlines as goals on the die area.

.. list-table:: Frozen die plan
   :header-rows: 1
   :widths: 16 26 26 32

   * - level
     - outline (um)
     - core (um)
     - die area limit (um\ :sup:`2`)
   * - ``binner``
     - 3,600 x 1,800
     - 19.78, 10.88 to 3,579.72, 1,789.12
     - at most 6,480,000
   * - ``lane``
     - 715.3 x 522.24
     - 4.6, 2.72 to 710.7, 519.52
     - at most 373,600 (50% utilization)
