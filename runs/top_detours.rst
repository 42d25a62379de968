First detailed route of the top, and wires across a partition
=============================================================

Run R3 was the first top run to pass pin access (:doc:`top_pin_access`). It
used the partition views with wires (:doc:`partition_views`) and a tree
balanced to the measured partition insertion (skew 0.561 ns and insertion
3.80 ns at most, on placement parasitics).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - global route
     - overflow 354 (Metal2 80, Metal3 45, Metal4 229), WNS -0.586 ns
   * - repair at global route
     - no setup miss found by ``repair_timing``; 21 hold buffers; WNS
       -0.375 ns after the second global route
   * - detailed route, 64 passes, about 45 minutes at 8 threads
     - 14,814 violations after the first pass, 36 after the last
   * - ``check_antennas``
     - 149 nets, 173 pins over the ratio

The 36 violations were shorts on two nets::

   violation type: Short
       srcs: net:net11896 inst:u_if3
       bbox = (1573.8200, 22.0400) - (1574.0200, 187.3000) on Layer Metal4

Both nets ran between two ``sg13g2_buf_8`` that ``repair_design`` had put
on a long scan wire, one in the channel above ``u_if3`` and one in the
margin below it. Chain 2 went from the top's flops in the east field to
``scan_out[2]``, which stood on the south edge under ``u_if3``. Repair
places its buffers on the straight line from driver to load, so the only
way from one buffer to the next crossed the partition. Global route gave
up there (most of the Metal4 overflow), and detailed route could not
finish the nets.

The worst setup path was the 32-bit epoch counter in
``gen_part[3].u_timebase``: weak ``and2_1`` cells drove up to 0.36 pF, and
the launching register was clocked 0.5 ns after the capturing one.

Fixes
-----

* The scan outputs stand on the south edge under the SRAM field, where the
  chains end among the top's flops.
* ``flow/dbbc_bank/detour.tcl`` gives a connection its own buffers along a
  clear path: either L-shaped path if one is clear, else past an end of the
  partition column or along a channel or margin, a buffer at each corner
  and every 350 um. In placement this is applied to every scan connection
  longer than 350 um or blocked by a partition (557 connections, 1,176
  buffers), and after every repair to any connection whose two L-shaped
  paths both cross a partition (105 connections, 170 buffers after
  placement's repair). The placed top then has no connection whose two
  L-shaped paths both cross a partition.
* ``route.tcl`` repairs antennas before detailed route, and again after it
  for up to three rounds, as the partition's route does.
* A timing ECO on the routed database follows routing
  (``flow/dbbc_bank/eco_route.tcl``), on wires extracted with the kit's
  deck.
