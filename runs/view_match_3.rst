Lane SPEF joined without loss (view_match_3)
============================================

On binner_dev_1, three of 60 ``view_match`` rows at ss were still over
25 ps: two ``link`` setup rows (-0.040 and -0.038 ns) and ``state`` hold of
``u_lane2`` (+0.028 ns). All three came from the flat reference, not from
the lane views.

Cause
-----

The flat sessions read the top's SPEF and then the lane's with
``read_spef -path u_laneN``. OpenSTA keeps a coupling capacitor only on a
node whose net is the net being read. Under ``-path`` a lane port node is the
instance's hierarchical pin, and the net of that pin is the top's net, so
every coupling capacitor on a lane port node was dropped. The ground
capacitance on the node was kept. On ``link_valid[0]`` of ``u_lane0`` at ss:

.. list-table::
   :header-rows: 1

   * - read
     - wire capacitance at the driver
     - missing
   * - lane SPEF alone
     - 0.08355 pF
     - 8.04 fF
   * - top, then lanes (before)
     - 0.09249 pF
     - 8.04 fF
   * - top, then lanes (fix)
     - 0.10053 pF
     - 0

The nine coupling capacitors on that port node add up to 8.04 fF. Over all
975 nets at lane pins, 460 lost capacitance, up to 13.6 fF
(``state_write_addr[6]``).

The ``state`` hold row was traced stage by stage. The flat analysis loaded
``u_lane2``'s ``state_write_data[1]`` output buffer (``buf_4``) with
0.0509 pF instead of 0.0610 pF, 10.1 fF of port-node coupling short. That
made the flat path 0.043 ns early (0.029 ns in the buffer, 0.014 ns in the
slower edge at the SRAM's input gates). Capture clock, derates and clock
reconvergence were the same in both analyses. With the coupling restored
the row is +0.005 ns, of which about 3 ps is the view's 0.13 ns clock edge
against the 0.123 ns that the top delivers at ``u_lane2``.

Fix
---

``scripts/spef_join.tcl`` reads the top's SPEF, then a temporary copy of the
lane's SPEF in which each capacitor on a port node sits on a new internal
node joined to the port by 0.001 ohm, once for each lane. A check then
compares the wire capacitance that each driver at a lane pin sees with the
top's D_NET total plus the lane's, and stops with an error past 0.1 fF.
``flat_timing.tcl``, ``view_match.tcl``, ``flat_worst_paths.tcl`` and the
flat level of ``clock_skew.tcl`` use it.

The check was run on binner_dev_1's sign-off SPEF at ss:

::

   old join:  ERROR spef join: 460 nets lose or gain capacitance where the lane and top SPEF join
              (largest difference -13.6182 fF)
   fixed:     spef join: 975 nets at the lane pins of u_lane0 u_lane1 u_lane2 u_lane3,
              largest difference +0.0006 fF

Results on binner_dev_1
-----------------------

.. list-table::
   :header-rows: 1

   * - rows (hierarchical minus flat)
     - before
     - after
   * - ss setup
     - -0.040 to +0.006 ns
     - -0.006 to +0.007 ns
   * - ss hold
     - -0.007 to +0.028 ns
     - -0.007 to +0.005 ns
   * - ff hold
     - -0.002 to +0.009 ns
     - -0.002 to +0.002 ns
   * - tt hold
     - -0.003 to +0.012 ns
     - -0.004 to +0.003 ns
   * - rows over 25 ps
     - 3 of 80
     - 0 of 80

Flat timing on the same data is unchanged to the last digit (setup
+0.248 ns at ss, hold +0.056 ns at ff), since its worst paths do not cross a
lane pin. Flat skew is unchanged (795 and 257 ps).

Not run: the ``FLAT_SOURCE=estimate`` path of ``flat_timing.tcl`` with the
new join. A SPEF whose D_NET totals are triple-valued stops the check with
an error rather than being read.
