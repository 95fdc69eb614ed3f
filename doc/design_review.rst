Bentong-BIN design review
=========================

The plan was reviewed against the requirements by reading alone, before any
design work. Concrete cases were worked through it step by step (area and pins
against the floorplan, budgets across the lane boundary and the corners, the
clock and power plans, and the design's own hazards), and its budgets were
recomputed. Only faults that a case could show were kept. Each was fixed in
the specification, and each has a test or run that covers it. A later change
to the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counting only the classified fill tiles, the workload of eight
       full-screen fills, a push and a pop gives at most 5,472 tiles in at
       least 1,520 cycles. That is the required 3,600 per 1,000 cycles with no
       room for any overhead, and with a 304-cycle push it drops to 3,273.
     - high
     - The figure counts every tile that the lanes sweep, for fills, pushes
       and pops alike. The workload's clip window is fixed, and the ideal of
       4,000 and the expected 3,900 are derived in the plan. A one-cycle pop
       was considered and not taken, because the requirements fix a
       152-cycle pop sweep and a depth per tile.
     - workload run, ``FIGURE tiles_per_kcycle`` against the limit (bench run ``test=workload``)
   * - R2
     - Fill k covers 38 tiles of lane 0 and 19 of each other lane, and fill
       k + 1 is full screen. Lanes 1 to 3 go on to k + 1 and their records
       wait behind its marker. A shared almost-full flag then stops lane 0
       before it finishes k, and the output never moves again.
     - high
     - Each lane stalls on its own FIFO's flag. Every lane writes an
       end-of-fill mark for every fill, also for a fill with no tile in its
       columns.
     - testbench run of unbalanced back-to-back fills with ``bin_ready``
       throttled, checked for completion and record order (bench run ``test=directed``)
   * - R3
     - At the end of a frame pool 0's pointer is 37 and the lanes hold
       addresses 35 and 36. After ``FRAME`` the pointer restarts at 0, a lane
       writes node 35 for tile A, and 35 grants later node 35 is written again
       for tile B. Tile A's list is corrupted and no error is raised. The
       clear after a self-test has the same fault.
     - high
     - ``FRAME`` and the clear after a self-test flush the addresses that the
       lanes hold, and the allocator grants new ones from 0.
     - testbench run with ``FRAME`` right after a push that leaves grants
       held, then more links than the highest held address, every list
       walked (bench run ``test=directed``)
   * - R4
     - Tile row 18 spans lines 576 to 607 but the panel ends at line 599. A
       full-panel fill gives 32 partial tiles that should be solid, and a
       clip reaching the bottom edge links 32 needless nodes.
     - medium
     - The lower corners of row 18 are taken at y = 599.
     - testbench full-panel fill and full-panel clip push, expecting solid
       and full tiles with no links (bench run ``test=directed``)
   * - R5
     - With one granted address per lane and a grant round trip of 2 to 3
       cycles, seven partial tiles in a row in one lane take 19 cycles
       instead of 7, and a push can run past 304 cycles.
     - medium
     - Each lane keeps a queue of granted addresses, one entry deeper than
       the round trip, refilled at one address per cycle.
     - testbench push of a full-width strip clip against the 304-cycle
       bound, and the workload figure (bench run ``test=directed``)
   * - R6
     - The pool port could not refuse a read. A read in the cycle after
       ``rst_n`` rises, or during a pool march, is silently dropped or
       returns march data.
     - high
     - ``pool_ready`` is added to the pool port, on the north edge in the
       hub's order. It is low in core reset and while the self-test owns a
       pool.
     - testbench pool reads across a core reset, in the first cycle after
       it, and during a pool march (bench run ``test=resets``)
   * - R7
     - Software reads the self-test as idle and starts it on a store. The
       start takes more than nine core cycles to arrive while ``hub_ready``
       is high, a fill arrives in that window, the march overwrites it, and
       the stream is misframed afterwards. A pool march also rewrites lists
       that the rasterizer may still be reading.
     - medium
     - A self-test start is a request. The binner drops ``hub_ready``,
       drains, and only then switches the collars. Afterwards it resets the
       store's pointers, clears the tiles and the allocator, and raises
       ``hub_ready``. The self-test ends the frame.
     - testbench run starting the self-test while the hub streams, then
       resuming traffic with every record checked (bench run ``test=selftest``)
   * - R8
     - In scan shift the APB registers are clocked through the test clock
       mux about 2 ns ahead of the core sinks, so a flat skew of 300 ps
       between any two sinks cannot hold. A stock tree inside one gated lane
       of 16,000 cells already shows about 300 ps.
     - high
     - The skew budget is 150 ps inside a lane and 300 ps flat in ``func``
       and ``bist``. In ``shift`` a lockup latch sits where a chain crosses
       between the two trees, and no chain starts or ends on an APB
       register.
     - our skew script per level and flat, the scan shift simulation through
       every chain, and the clock checks in ``shift``
   * - A
     - A self-test start in the middle of a primitive hung the binner.
       ``hub_ready`` fell at once, so the primitive could never complete and
       the drain never ended.
     - high
     - The intake takes the primitive whole and then stops.
     - testbench run starting the self-test after every beat of a six-edge
       fill (bench run ``test=selftest``)
   * - B
     - Grants in flight across ``FRAME`` could give two tiles one node, and
       lanes that begin ``FRAME`` in different cycles could each restart the
       allocator.
     - high
     - The lanes drop every grant during the ``FRAME`` sweep. The allocator
       restarts once, at 0, after both lanes of the pair have begun and ended
       their sweep.
     - testbench run with ``FRAME`` right after a linking push, then more
       links than the highest held address, every list walked (bench run ``test=directed``)
   * - C
     - A self-test of a bank or a store let live clip lists be overwritten,
       because only a pool march required the rasterizer to have finished,
       while every self-test restarts the pools.
     - high
     - Every self-test ends the frame and requires the rasterizer to have
       finished, whichever memory it marches.
     - testbench run of a bank march followed by a fill (bench run ``test=selftest``)
   * - D
     - No mode timed hold between the APB and core registers in scan capture.
       There ``test_mode`` is 1, ``scan_en`` is 0, one clock reaches both
       domains, and the APB registers are clocked earlier through the test
       clock mux.
     - medium
     - The shift constraints leave ``scan_en`` free, so the functional paths
       from APB to core registers are timed on the shared clock and get hold
       repair.
     - timing run in ``shift`` on the routed top (run ``signoff_binner_3``,
       its netlist and parasitics): the worst hold from an APB register to a
       core register's functional input is +0.285 ns at ff,
       ``u_apb_registers/bist_mask[5]`` to ``u_bist_controller/mask[5]``
       (+0.748 ns at ss for the worst APB path of any kind)
   * - E
     - A reset of one domain during a self-test had no defined outcome.
     - medium
     - Either reset alone cancels the request and the march. A core reset
       sets ``aborted``, and a start during a core reset is refused with
       ``pslverr``. The APB side acts on the core's answer three ``pclk``
       edges after it arrives, so that a core reset just before it is seen
       first. The minimum length of each reset is stated.
     - testbench reset runs (bench runs ``test=resets``, which also lets
       ``rst_n`` fall at each phase around the end of a self-test and around
       a start refused while ``STATUS.bist`` is 1, and
       ``test=reset_offsets``)
   * - F
     - A record can name a node that is not yet written. A push's last
       linked tile leaves its node in the allocator's write buffer behind the
       other lane's writes, and a one-tile fill of that tile right after
       sends its record in about 8 cycles, while the node write can take
       about 9.
     - medium
     - The lane reads a fill tile only once ``link_done`` has returned every
       node write that it requested at an earlier edge, and the interlock
       keeps a fill from reading a push tile before that tile has requested
       its node.
     - every list walk of the random runs, and a fill of a tile whose push
       still waits for a node (bench run ``test=directed``)
   * - G
     - An eight-edge fill of tile row 18 follows a full-panel push, so each
       lane's first pass reads word 151 just after the push has written it.
       The second pass reads the word about five cycles later. If the
       interlock did not count first-pass tiles as writes, that read would
       come before the first pass's write, find the class bits the push had
       cleared (empty), and reject every tile of the fill.
     - high
     - First-pass tiles count as writes in the interlock, also for a fill.
     - testbench run of an eight-edge fill of tile row 18 right behind a
       full-panel push, which fails without the fix (bench run
       ``test=directed``). The random runs reach this stall only with an
       empty first-pass class and pass without the fix.
   * - H
     - ``presetn`` falls just before a ``clk`` edge while a march runs. The
       controller's state register sampled the reset synchronizer's output as
       data, so one bit took the next state of an abort (``RELEASE``) and
       another kept ``MARCH``. The state became ``CLEAR`` without a clear
       request, and ``hub_ready`` stayed low until ``rst_n``. The same split
       of the APB registers on ``rst_n`` left ``BIST_STATUS`` reading 0
       after an aborted test, or raised ``pready`` outside an access.
     - high
     - Each domain takes the other's reset only through a two-flop
       synchronizer on its own clock, cleared by its own reset. The
       crossing check of the sign-off command sees that synchronizer as a
       path inside one clock and does not judge it, so the top's reset
       entries name it in their reasons and the test below stands in.
     - reset crossing test, which lets both resets fall at every phase of a
       self-test and of the crossing writes, splits each register that
       samples the other domain's reset at random, and lets the end and
       acknowledge synchronizers resolve one edge late at random; it fails
       on the RTL without the synchronizers and on the RTL that acts on the
       core's answer at once (run ``reset_crossing_2``)

The review also found that the edge sum over the panel needs 33 bits, and the
plan states it.
