Bentong-BIN interface
=====================

Bentong-BIN sorts clip and fill primitives into the 608 tiles of a 1024 x 600
panel. The command hub sends primitives on a 64-bit stream, the binner keeps a
four-level clip stack for every tile, links partially covered tiles into clip
lists in two pool memories, and sends a bin record for every tile that a fill
touches. The rasterizer reads the clip lists through the pool port. Software
starts the memory self-test and reads error flags over APB.

All signals are active high unless their name ends in ``_n`` or is ``presetn``.
Every output is driven from a register, except ``pool_data``, which selects
between the capture registers of the two pools.

Tiles
-----

A tile is 32 x 32 pixels. Tile column ``tx`` runs from 0 to 31 and tile row
``ty`` from 0 to 18. Tile (tx, ty) holds the pixels x = 32 tx to 32 tx + 31
and y = 32 ty to 32 ty + 31, except that row 18 ends at y = 599, the last line
of the panel. The tile number is ``32 ty + tx`` (0 to 607).

Lane ``l`` (0 to 3) owns the columns with ``tx mod 4 = l``, 8 columns and 152
tiles.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock, 83.3 MHz (12.0 ns); 25 MHz in scan shift
   * - ``rst_n``
     - in
     - core reset, asynchronous assertion, released through a synchronizer
   * - ``pclk``
     - in
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - APB reset, asynchronous assertion, released through a synchronizer
   * - ``hub_valid``
     - in
     - a beat is offered on ``hub_data``
   * - ``hub_ready``
     - out
     - the binner takes the offered beat
   * - ``hub_data[63:0]``
     - in
     - primitive beat (header or edge)
   * - ``bin_valid``
     - out
     - a bin record beat is offered on ``bin_data``
   * - ``bin_ready``
     - in
     - the rasterizer takes the beat
   * - ``bin_data[127:0]``
     - out
     - four 32-bit record slots, slot ``i`` in bits ``32 i + 31`` to ``32 i``
   * - ``pool_read``
     - in
     - read request for one clip-list node
   * - ``pool_ready``
     - out
     - the binner accepts pool reads
   * - ``pool_addr[9:0]``
     - in
     - node address; bit 9 selects the pool
   * - ``pool_data[31:0]``
     - out
     - node word, three cycles after the request
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - APB control
   * - ``paddr[11:0]``, ``pwdata[31:0]``
     - in
     - APB address and write data
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - APB read data, completion and error
   * - ``test_mode``
     - in
     - scan test; 0 in operation and memory BIST
   * - ``scan_en``
     - in
     - scan shift enable; 0 outside scan shift
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - scan chains (the count is given in the plan)

The hub stream, the bin records and the pool port sit on the north edge in
that order, least significant bit first from the west. APB, clocks, resets and
test pins sit on the south edge.

Hub stream
----------

A beat moves at a rising edge of ``clk`` at which ``hub_valid`` and
``hub_ready`` are both high. Once ``hub_valid`` is high, the hub holds it and
``hub_data`` until the beat moves. ``hub_ready`` may fall in any cycle and does
not depend on ``hub_valid``.

A primitive is a header beat followed by one beat for each edge.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 1:0
     - ``op``
     - 0 ``FILL``, 1 ``PUSH``, 2 ``POP``, 3 ``FRAME``
   * - 7:4
     - ``edges``
     - number of edge beats that follow, 0 to 8
   * - 31:16
     - ``id``
     - primitive id
   * - 36:32
     - ``x_min``
     - first tile column of the bounding box
   * - 44:40
     - ``x_max``
     - last tile column of the bounding box
   * - 52:48
     - ``y_min``
     - first tile row of the bounding box
   * - 60:56
     - ``y_max``
     - last tile row; values above 18 are taken as 18

Other bits are reserved, sent as 0 and ignored. The box contains the tiles with
``x_min <= tx <= x_max`` and ``y_min <= ty <= y_max``; it is empty if
``x_min > x_max`` or ``y_min > min(y_max, 18)``.

.. list-table:: Edge beat
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:0
     - ``a``
     - signed x coefficient
   * - 31:16
     - ``b``
     - signed y coefficient
   * - 63:32
     - ``c``
     - signed constant

A pixel (x, y) lies inside an edge when ``a x + b y + c >= 0``, evaluated
exactly (the sum needs 33 bits). A primitive is the intersection of its edges,
so a primitive with no edges covers its whole box.

A header with ``edges`` above 8 is a format error. The binner takes the
announced number of edge beats, drops the primitive and sets ``ERROR.format``.
``POP`` and ``FRAME`` ignore their box and edges.

Classification
--------------

For a tile in the box and an edge, let ``max`` and ``min`` be the largest and
the smallest value of ``a x + b y + c`` over the tile's four corner pixels
(taking y = 599 for the lower corners of row 18). The tile is

* empty, if ``max < 0`` for some edge,
* full, if it is not empty and ``min >= 0`` for every edge,
* partial otherwise.

A tile outside the box is empty.

Tile state
----------

Every tile has a clip stack of four levels and a depth from 0 to 4. Level
``k`` is valid when ``k < depth``. The top of stack is level ``depth - 1``,
or full when the depth is 0. A level holds one of four states.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - state
     - meaning
   * - 0
     - empty
     - the tile lies outside the clip region
   * - 1
     - full
     - the tile lies wholly inside the clip region
   * - 2
     - partial
     - partly inside; no clip of this level is in the tile's list
   * - 3
     - linked
     - partly inside; this level's clip is in the tile's list

Every tile also has a clip-list head, a node address that is valid once the
tile has a linked level.

Operations
----------

``PUSH`` visits all 608 tiles. For each tile with depth below 4 it sets the
new level ``depth`` from the top of stack ``t`` and the tile's class ``c``, and
increments the depth. The first row of the table that matches gives the new
level.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - top of stack ``t``
     - class ``c``
     - new level
   * - empty
     - any
     - empty
   * - any
     - empty
     - empty
   * - full
     - full
     - full
   * - partial or linked
     - full
     - partial
   * - any but empty
     - partial
     - linked, with a new node

A new node holds the push's primitive id, the new level and the old head. It
is written to the pool of the tile's lane pair (lanes 0 and 1 use pool 0,
lanes 2 and 3 pool 1), and its address becomes the tile's head. A pool holds
512 nodes in a frame. When it is exhausted the level becomes partial instead,
the head stays, and ``ERROR.pool0`` or ``ERROR.pool1`` is set. A tile can find
its pool exhausted while the other lane of the pair holds up to four granted
addresses unused. A ``PUSH`` at depth 4 changes no tile and sets
``ERROR.push``.

``POP`` visits all 608 tiles and decrements the depth. The popped level reads
empty from then on; the head and the pool are not touched. A ``POP`` at depth
0 changes no tile and sets ``ERROR.pop``.

``FILL`` visits the tiles of its box and changes no state. It rejects a tile
whose top of stack or class is empty. It sends a record for every other tile:
solid when both are full, partial otherwise.

``FRAME`` visits all 608 tiles and sets each to depth 0 with no head. Both pools
start again from address 0. The hub sends ``FRAME`` only once the rasterizer
has finished with every clip list of the frame before.

Every tile has the same depth at all times, since ``PUSH`` and ``POP`` visit
all tiles. The ``ERROR`` bits are therefore set once for the whole primitive.

Bin records
-----------

A beat moves at a rising edge at which ``bin_valid`` and ``bin_ready`` are
both high. ``bin_valid`` and ``bin_data`` hold until then.

Each beat holds four 32-bit slots. A beat carries either one marker in slot 0,
with slots 1 to 3 empty, or one to four tile records in any slots.

.. list-table:: Record slot
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:30
     - ``kind``
     - 0 empty slot (all bits 0), 1 marker, 2 tile record
   * - 15:0
     - ``id``
     - marker: the fill's primitive id; bits 29 to 16 are 0
   * - 4:0
     - ``tx``
     - tile record: tile column
   * - 9:5
     - ``ty``
     - tile record: tile row
   * - 10
     - ``partial``
     - tile record: 0 solid, 1 partial
   * - 13:11
     - ``depth``
     - tile record: the tile's depth, 0 to 4
   * - 17:14
     - ``linked``
     - tile record: bit ``k`` set when level ``k`` is valid and linked
   * - 27:18
     - ``head``
     - tile record: the tile's clip-list head, valid when ``linked`` is not 0
   * - 29:28
     - 
     - tile record: 0

Every ``FILL`` sends one marker, then its tile records, even when it has none.
The records that follow a marker, up to the next marker, belong to that fill.
A tile appears at most once for each fill. Within one fill the order of the
tiles is free.

Clip lists
----------

A node is one 32-bit word in a pool.

.. list-table:: Node word
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:0
     - ``id``
     - primitive id of the clip
   * - 17:16
     - ``level``
     - the stack level that the clip was pushed to
   * - 27:18
     - ``next``
     - address of the next node
   * - 28
     - ``more``
     - 1 when ``next`` is valid
   * - 31:29
     - 
     - 0

The tile's list runs from the head through ``next`` to older nodes. Nodes of
popped levels stay in the list, because nodes are never freed inside a frame.
For a partial record with ``linked`` not 0, the clip region of the tile is the
intersection of one clip for each set bit of ``linked``: the first node of that
level met in a walk from ``head``. The walk stops once every set bit has been
met, and always does so before ``more`` is 0.

Example. A tile is pushed three times with partial classes (ids 0x10, 0x11,
0x12) and popped once, then pushed with id 0x13. Its nodes are written at
addresses 4, 9, 17 and 30.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 15 15

   * - address
     - id
     - level
     - next
     - more
   * - 30
     - 0x13
     - 2
     - 17
     - 1
   * - 17
     - 0x12
     - 2
     - 9
     - 1
   * - 9
     - 0x11
     - 1
     - 4
     - 1
   * - 4
     - 0x10
     - 0
     - 
     - 0

A partial fill of that tile gives ``depth`` 3, ``linked`` 0b0111 and ``head``
30. The walk takes node 30 for level 2, skips node 17 (level 2 is met), takes
node 9 for level 1 and node 4 for level 0, and stops. The clip region is the
intersection of primitives 0x13, 0x11 and 0x10.

Which pool address a node gets is free, so the rasterizer must only follow
``head`` and ``next``. A node is written before any record that names it
leaves the binner.

Pool port
---------

A read is taken at a rising edge at which ``pool_read`` and ``pool_ready`` are
both high. Bit 9 of ``pool_addr`` selects the pool and bits 8 to 0 the word.
Counting the cycle that ends with that edge as cycle 0, ``pool_data`` carries
the word in cycle 3 and holds it until the next read's word replaces it. One
read can be taken in every cycle.

``pool_ready`` is low while ``rst_n`` is low, for at most four cycles after it
rises, and while the self-test owns either pool. A read of a node that no record has
named returns an undefined word.

Timing
------

Every lane visits one tile of its own columns per cycle, and the four lanes
take each primitive together, so the timing of the binner follows from the
sweeps of its lanes. The rules below hold while ``bin_ready`` is high and are
exact where no bound is given. For each primitive, edge 0 is the rising edge
of ``clk`` at which its last beat moves on the hub stream, and ``e`` is its
number of edges.

.. list-table:: Sweep of one lane
   :header-rows: 1
   :widths: 50 50

   * - primitive
     - cycles
   * - ``POP``, ``FRAME``
     - 152
   * - ``PUSH``
     - 152, or at most 304 where tiles wait for nodes
   * - ``FILL``
     - the tiles of its box in the lane's columns, and 1 in a lane with none
   * - ``PUSH`` with 7 or 8 edges, and such a ``FILL`` with tiles in the lane
     - two sweeps of that length, the second starting at least e - 2 cycles
       after the first

A sweep visits the tiles row by row from the top row of the box, by ascending
column in its first row and turning at the end of every row, one tile per
cycle. A sweep that starts at edge s therefore visits its tiles at edges s,
s + 1 and so on. A primitive is loaded from the later of edge 0 and the edge
at which the last lane started the last sweep of the primitive before it.
Each lane then starts the primitive's sweep at the later of two edges:

* the load time after that, which is 6 cycles for a primitive without edges,
  10 + e cycles with 1 to 6 edges and 16 cycles with 7 or 8 (a ``POP`` or
  ``FRAME`` counts its edge beats here, though it ignores them),
* the end of the lane's previous sweep, its start plus its length.

For example, a one-tile ``FILL`` of a tile outside row 18 sent right behind a
``POP`` starts its sweep at edge 6 + 152 of the ``POP`` and offers its record
at edge 167, and a stream of ``POP`` primitives keeps the lanes busy without a
gap.

A ``FILL`` sends its marker beat 6 cycles after it is loaded, or 2 cycles after
the ``FILL`` before it has ended, whichever is later. A ``FILL`` has ended
with its marker beat or with the end of its last lane, whichever is later. A
lane ends 8 cycles after it visits its last tile of the box (its sweep start
if it has none), or with its last record beat if that is later. The record of
a tile visited at edge v is offered at edge v + 9, or in the cycle after the
marker or the lane's record before it if that is later. On an idle binner
this gives the figures below, for a ``FILL`` whose box tiles all give records
and whose lanes hold at most ``n`` of them, and at least ``m`` in a lane that
holds any.

.. list-table:: A ``FILL`` on an idle binner (edges from its last beat)
   :header-rows: 1
   :widths: 16 20 32 32

   * - edges
     - marker beat
     - first record beat
     - last record beat
   * - 0
     - 6
     - 15
     - 14 + n
   * - 1 to 6
     - 6
     - 19 + e
     - 18 + e + n
   * - 7, 8
     - 6
     - 25 + max(m, e - 2)
     - 24 + max(n, e - 2) + n

Four cases are slower than these rules. A tile that a sweep reads (every
operation but ``FRAME``) is visited at least 5 cycles after the visit at which
an earlier sweep wrote it (every operation but ``FILL``, and the first sweep of
a ``FILL`` with 7 or 8 edges), so it can wait up to 4 cycles, and the tiles
behind it wait with it. A ``PUSH`` tile with a partial class waits for a node
address and a write credit where both lanes of a pair link in the same cycles
and at the start of the first ``PUSH`` after a ``FRAME``, while the pools
restart, within the bound of 304 cycles for the sweep. It waits even where its
top of stack then gives it no node. A ``FILL`` tile that would be visited 5 to
8 cycles after a tile that the ``PUSH`` before it linked in the lane waits
until 9 cycles after that visit, or up to 8 cycles longer where both lanes of
the pair link in the same cycles, and the tiles behind it wait with it. A
``FILL`` that sweeps a lane once, swept right behind a ``FILL`` whose last
tile in that lane gave a record, waits one cycle there for that fill's end
mark. Its records and the end of its sweep come one cycle later, but not its
start. A ``FILL`` that sweeps the lane twice does not wait.

``hub_ready`` stays high while the primitive store has room. The store holds
512 beats of primitives that the lanes have not yet loaded, so once it is full
the hub stream moves at the pace of the sweeps. For example, with the store
full of ``POP`` primitives of nine beats each, one ``POP`` moves every 152
cycles.

APB registers
-------------

The APB slave has no wait states for reads and for writes to addresses other
than ``ERROR`` and ``BIST_START``. The setup phase registers the read data, and
the access phase drives it with ``pready`` high. Writes to ``ERROR`` and
``BIST_START`` are passed to the core domain and hold ``pready`` low until the
core has taken them, for at most 7 ``pclk`` and 4 ``clk`` cycles. After
``presetn`` rises, the slave takes no transfer before the fifth ``pclk`` edge,
so an access whose setup phase ends at the k-th edge after the rise, for k up
to 4, gets 5 - k more wait states. ``pslverr`` is set for an address outside
the map, for a write to a read-only register, and for a refused
``BIST_START``. An access with ``pslverr`` changes nothing. A read of
``BIST_START`` returns 0 without ``pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - address
     - register
     - access
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x4249_4E01
   * - 0x004
     - ``STATUS``
     - R
     - bit 0 ``ready``: the core takes primitives. It is 0 in core reset,
       during the clear after a reset and from a taken self-test request
       until ``hub_ready`` rises again, and stays 1 while the primitive store
       is full; bit 1
       ``bist``: a self-test request is in progress; bit 2 ``reset``: the core
       is in reset
   * - 0x008
     - ``ERROR``
     - R, W1C
     - bit 0 ``push``, bit 1 ``pop``, bit 2 ``pool0``, bit 3 ``pool1``, bit 4
       ``format``. Sticky; a 1 written clears the bit. A core reset clears all
       bits.
   * - 0x010
     - ``BIST_START``
     - W
     - bits 7:0, one for each memory: starts the self-test on every memory
       whose bit is 1
   * - 0x014
     - ``BIST_STATUS``
     - R
     - bits 7:0 ``done``, bits 15:8 ``fail``, bit 16 ``busy``, bit 17
       ``aborted``

.. list-table:: Memory numbers
   :header-rows: 1
   :widths: 15 25 60

   * - bit
     - memory
     - use
   * - 0, 1
     - ``store0``, ``store1``
     - primitive store, low and high word of each beat
   * - 2, 3
     - ``pool0``, ``pool1``
     - clip-list pools
   * - 4 to 7
     - ``bank0`` to ``bank3``
     - tile state of lanes 0 to 3

An ``ERROR`` bit is set 9 cycles after the visit of the tile that caused it
(the first tile of the sweep for ``push`` and ``pop``, the refused tile for a
pool bit), or later where ``PUSH`` tiles wait for nodes. ``format`` is set 2
cycles after the faulty header moves. The ``ERROR`` bits, ``STATUS.ready`` and
``STATUS.bist`` reach the ``pclk`` domain through two-flop synchronizers, so a
read shows a change in the core domain if its setup phase ends at the third
``pclk`` edge after the change or later. A clear is seen by every read after
its write completes. An event that sets an ``ERROR`` bit in the cycle that
clears it leaves it set. Reads of 0x00C and of addresses above 0x014 return 0
with ``pslverr``.

Memory self-test
----------------

The self-test runs March C- on each selected memory,
``{any(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); any(r0)}``, with
all-zero and all-one words and every byte enabled. Every write goes through
port 0 and every read through port 1, the ports that the binner writes and
reads in operation, so the march also covers the read path of port 1. Port 0
is never read.

One read-path fault is beyond March C-: an address that selects no word while
port 1's outputs keep the last word read, because every read of the march
expects the word of the read before it (except the first read of an element,
at word 0 or N - 1). If such a read returns a fixed value instead, such as
the precharged bit lines, the self-test finds it.

A write of a non-zero mask to ``BIST_START`` is a request. It is refused with
``pslverr`` while ``BIST_STATUS.busy`` is 1, while ``STATUS.bist`` is 1 or
while the core is in reset. After a ``presetn`` during a self-test,
``BIST_STATUS`` reads 0 at once but the core still ends the test and clears
the tiles, and ``STATUS.bist`` stays 1 until it has done so. Once
taken, it sets ``busy``, clears ``done``, ``fail`` and ``aborted``, and the
binner then:

#. takes the rest of any primitive whose header it has taken, then holds
   ``hub_ready`` low (while the hub pauses between that primitive's beats,
   ``hub_ready`` can fall for single cycles),
#. finishes every primitive already taken and waits until every record has
   left on ``bin_data`` and every node is written,
#. switches the selected memories to the self-test (``pool_ready`` falls if a
   pool is selected) and marches them side by side,
#. notes for every selected memory whether it gave a wrong read,
#. clears every tile and both pools as ``FRAME`` does, empties the primitive
   store, raises ``hub_ready`` and clears ``busy``.

``BIST_STATUS`` shows ``done`` for every selected memory and ``fail`` for each
one with a wrong read when ``busy`` falls.

The self-test therefore ends the frame, whichever memory it marches. Software
starts it only once the rasterizer has finished with every clip list, as for
``FRAME``. The march itself takes 10 N + 4 cycles for N words. On an idle
binner ``hub_ready`` rises 5,310 to 5,311 cycles after the ``BIST_START``
write completes for a 512-word memory and 2,750 to 2,751 cycles for a
256-word one. A read of ``BIST_STATUS`` whose setup phase ends at the seventh
``pclk`` edge after ``hub_ready`` rises, or later, finds ``busy`` 0.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum low
     - effect of this reset alone
   * - ``rst_n``
     - 24 ns (two ``clk`` periods)
     - Clears the core domain: primitives and records in flight are lost,
       every ``ERROR`` bit is cleared, and a self-test in progress stops
       (``busy`` 0, ``aborted`` 1). ``hub_ready``, ``bin_valid`` and
       ``pool_ready`` are low from the assertion. After the release the
       binner clears every tile and both pools as ``FRAME`` does and raises
       ``hub_ready`` at the 169th ``clk`` edge after the release. The pools
       keep their words but hold no valid list.
   * - ``presetn``
     - 40 ns (two ``pclk`` periods)
     - Clears the APB domain: ``BIST_STATUS`` reads 0 and ``pready`` is low
       while ``presetn`` is low. A self-test in progress stops, and the
       binner then ends it as after a march (step 5 above). Primitives,
       records and pool reads go on.

Both resets assert asynchronously, so a pulse of the minimum length clears its
own domain at once. Each domain sees the other domain's reset through a
synchronizer on its own clock. The ``pclk`` domain sees the core in reset
from the second ``pclk`` edge after ``rst_n`` falls to the fourth edge after
it rises. A read whose setup phase ends at the third edge after the fall or
later finds ``STATUS.reset`` 1, and from the fourth edge a self-test that was
in progress reads ``busy`` 0 and ``aborted`` 1. The core sees ``presetn``
from the second ``clk`` edge after it falls to the fourth edge after it
rises, and a self-test in progress stops at the third edge after the fall.
The first cycle after a release may carry an access on every port. Each port
holds its ready signal low until it can take the access, for the times given
above and in sections Pool port and APB registers.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - two primitives on one tile
     - applied in stream order, a later read waits for an earlier write
   * - records of one fill on different tiles
     - order free
   * - records of one tile
     - in stream order of their fills
   * - two lanes of a pair linking in one cycle
     - both are written, in either order
   * - a pool read and a node write to one address in one cycle
     - undefined word; it cannot happen for a node that a record has named
   * - an ``ERROR`` event and a clear of its bit in one cycle
     - the bit stays set
   * - ``BIST_START`` during a primitive on the hub stream
     - the primitive is taken whole, then the stream stops (see above)
   * - ``BIST_START`` while ``busy``, ``STATUS.bist`` or in core reset
     - refused with ``pslverr``
   * - ``FRAME`` or self-test while the rasterizer reads clip lists
     - not allowed; the hub and software wait for the rasterizer
   * - ``rst_n`` during a self-test
     - the test stops, ``aborted`` is set
   * - ``rst_n`` as a self-test ends, before ``busy`` reads 0
     - ``BIST_STATUS`` shows either the test's ``done`` and ``fail`` or
       ``aborted``
   * - ``presetn`` during a self-test
     - the test stops; the binner resumes as after a test
