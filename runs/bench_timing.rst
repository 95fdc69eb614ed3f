Bench cycle checks and the lane's mutants
=========================================

The lane's mutant check caught 24 of 30 drawn mutants against a bar of 26.
Three survivors looked like stalls: the lane does the right thing, later.
A stall shows at the top's ports only if the bench knows when an output is
due, so the interface now states the cycle timing that the design promises
(section Timing: sweeps of 152 cycles for POP and FRAME, 152 to 304 for PUSH,
load times, the marker and record edges on an idle binner, the full-store
period of ``hub_ready``), and a new run, ``test=timing``, checks every marker
and record edge against a timing model written from those rules.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - mutants before
     - mutants after
   * - lane
     - 13 of 13 runs pass
     - 24 of 30, 17 of 20
     - 25 of 30, 17 of 20
   * - binner
     - 16 of 16 items pass, 100% of lines and branches
     - 26 of 30, 17 of 20
     - 27 of 30, 17 of 20

The new run caught the stage-2 interlock compare, which turned out to be a
missed wait that loses a record rather than a stall. It was also seen failing
on broken copies of the RTL: an interlock held one extra cycle per sweep, and
an interlock limited to four tiles in flight, both of which pass the
``directed`` and ``workload`` runs. The runs together take 22.3 s of the
bench's 40 s.

Of the five survivors, four change no output (their reasons are in the
pending list). The fifth, the queue compare, is a real stall of 2 cycles in
the first PUSH after a FRAME, while the pools restart and tiles wait for
nodes. The interface bounds that sweep rather than fixing it, since the
measured waits after a FRAME were 5, 6, 6, 6, 1 and 0 cycles depending on
where the first node falls, so no check written from it can see the stall.
The lane's mutants stay open at 25 of 30.
