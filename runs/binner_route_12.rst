Antennas across the lane's edge (lane_route_5, binner_route_12)
=================================================================

A measurement of the GDS of ``8cae289`` (binner_route_11) with the wires
and gates inside the lanes and SRAMs found 119 nets over the kit's antenna
rule, the worst ``u_lane2/cmd_data[38]`` with a met3 side area 11,003 times
its gate area against 400. That build is no longer at hand, and the
measurement was not repeated on it. The flow's check had passed it, because
the lane's abstract, as ``write_abstract_lef`` writes it, gives its pins no
antenna values: a net that ends on a lane input has no gate for
``check_antennas`` or ``repair_antennas`` to judge, whatever its length.

What changed
------------

- ``flow/scripts/write_views.tcl`` gives each of the lane abstract's 121
  input pins ``ANTENNAGATEAREA 0.06``, as the SRAM views' run-time copies
  already had on theirs. In the routed lane each input pin drives 0.126 um2
  of gate or more, or none (nine pins); measured on lane_route_5.
- ``scripts/gds_antenna.drc`` (KLayout) measures the ratio on the streamed
  GDS with the lanes' and SRAMs' shapes: for li1 and each metal, the side
  area of that layer on a net, with every layer up to it joined, over the
  gate area on the net, against the technology LEF's
  ``ANTENNADIFFSIDEAREARATIO``, where only the diffusion that those layers
  join counts. ``tests/gds_antenna/run.sh`` runs it on five small layouts
  in ``make ci``: a short wire and a wire with a diode joined below met3
  pass, a long wire and one whose diode only met4 joins fail, and a net on
  a tap is left out.
- The ECO puts the diode for a leftover lane pin beside the pin, not at the
  lane's origin.
- A new ECO stage, ``flow/scripts/eco_antenna.tcl``, runs on the routed top
  before the hold ECO: a lane input pin still over a limit gets a
  ``buf_8`` beside it and a diode on the wire into the buffer; other pins a
  diode beside their cell; up to four rounds, and the stage fails if any
  pin is left over a limit.

The machine's build cache was empty, so both levels were built again from
their RTL on eight threads.

Lane (lane_route_5)
-------------------

The lane's inputs are unchanged, and so are its figures: ``signoff_lane_19``
passed with setup +0.160 ns and hold +0.048 ns, and every figure equal to
the record of lane_route_4 (``runs/signoff.csv`` unchanged). The GDS check
finds nothing over a limit in the lane (213,000 gates checked; highest met2
ratio 390.7 against 400).

Top: the flow's repair (binner_route_12, base variant)
------------------------------------------------------

With the lane pins visible, global routing found 883 antenna violations
(the hook's ``repair_antennas -iterations 5 -ratio_margin 30`` and then the
flow's own repair): 1,391 jumpers and 8,671 diodes later 49 nets were left.
The detailed router's repair then found 141 and added 1,793 diodes in five
rounds, leaving 13 nets (``drt_antennas.log``): 12 into lane inputs, ten of
them into ``u_lane0`` (one of which also feeds ``u_lane1``) and two into
``u_lane3``, and one into the top buffer ``place6711``. The top holds 10,464 antenna diodes.
The ten nets into ``u_lane0`` end at the west end of its top edge (x 321 to
385 um), where the lane's command pins sit in every copy, and their drivers,
buffers in the strip above the lane, stand 316 to 869 um east of the pins
(read from the database). The wire runs along the edge on met3 or met5
against a gate area of 0.06 um2, and with up to 67 diodes each (none on one) the nets
stayed over.

The GDS check on this database (15.5 minutes on one thread) found 12 gates
of 6 nets over a limit, all on met3:

.. list-table::
   :header-rows: 1

   * - gate
     - ratio
     - limit
     - net
   * - input buffer of ``u_lane0`` at (386.98, 590.68)
     - 5,365
     - 2,956 (two diodes joined)
     - a lane input that the flow's check also reports
   * - ``place6711/A``
     - 1,098.6
     - 400
     - the flow's check reports 1,098.63 on the same pin
   * - ``bank0/_238_/B`` to ``bank3/_238_/B``
     - 1,061.5 each
     - 400
     - ``state_write_data[2]`` of each lane, an output of the lane

The four collar gates sit on nets that a lane output drives. Their met3
includes a piece inside the lane, which the lane's driver joins only above
met3; the top's check sees only the top's wire and passes them, since the
lane's output pins carry no antenna values either.

Antenna ECO (binner_route_12, eco variant)
------------------------------------------

Buffering every lane pin whose net carried ten or more diodes as well (194
pins) left the incremental global router in its maze routing for over 30
minutes; the run was stopped and the stage takes only the pins over a
limit. On the base database it went 14, 12, 5 and 2 pins over a limit in
its four rounds: each reroute of the touched nets moved neighbours along
the same edge over.

In detail (the stage's log and ``eco_antenna.log``): round 0 buffered the 13
lane pins over a limit and put a diode at ``place6711/A``; the new buffers
landed 8 to 80 um from their pins, as the strip above the lanes is full.
Round 1 found 11 other lane inputs over, nine of ``u_lane0`` and two of
``u_lane1`` (met3 and met5, ratios 12,303 to 22,723 against limits of 2,956
to 16,349 with the diodes on them), and one buffer-to-pin net (met3 1,454
against 400, the buffer joined only above met3). The same pins came up in
a first run of the stage on six threads and in the run on eight. Four rounds left ``u_lane0/state_read_data[23]``,
``cmd_data[37]``, ``cmd_data[4]``, ``cmd_data[51]`` and ``cmd_data[6]``
over, and the stage stopped the flow, so the hold ECO and sign-off were not
run on this top. The stage now writes its database, lists what is left for
sign-off's antenna check, and takes up to six rounds.

What this shows
---------------

- Against a gate area of 0.06 um2 any wire into a lane pin longer than
  about 15 um of met3 needs protection, and diodes alone raise the limit by
  about 170 each: the nets along the edge of ``u_lane0`` took up to 67
  diodes and stayed over.
- With the real gates the same top is nearly clean: the GDS check found
  one lane input over (5,365 against 2,956), against 13 by the flow's
  check.
- Repair after routing disturbs the neighbours along the same edge. The
  fix that follows from it is a buffer beside each lane input pin placed
  before global placement, so that the long wire ends on a real gate that
  the flow's repair sees, and timing repair sees the buffer too; or command
  pins nearer the middle of the lane's top edge, so that the outer lanes'
  wires are shorter. Neither was tried.
- The lane's outputs need the same care: the collar gates on each lane's
  ``state_write_data[2]`` fail on met3 with a piece of wire inside the lane,
  which neither level's check sees. The lane's abstract could state that
  wire (``ANTENNAPARTIALMETALSIDEAREA``), or the lane could join its output
  drivers to their pins below met4. Not tried.

Six rounds (binner_eco_antenna_2)
---------------------------------

The stage in its present form (``2abc5b8``: six rounds, its database
written whatever is left) ran again on the same base database on eight
threads. Its first five rounds gave the first run's counts, and the pins of
rounds 1 and 4 match it by name; the round counts were 14, 12, 5, 2, 5 and
3, and after the sixth round's reroute
no pin was over the flow's limit, with 77 cells added (buffers and diodes).
The run took 72 minutes. The hold ECO (``eco.tcl``) then started on it; its
result, the GDS check and sign-off are not in this record.
