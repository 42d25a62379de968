First placement of both levels
==============================

Both levels were floorplanned by script and placed at the slow corner with
scan flops in, clock gates from the RTL, 5% derates and 250 ps
uncertainty, from the RTL of commit a41c8c4 and the flow of a4b82f6.

Partition
---------

The partition is 125 rows high (472.5 um), so that it leaves a 27.5 um
channel in a 500 um band pitch, and 2,808.96 um wide, from its synthesised
cell area at 58% utilisation. Its 7,279 scan flops are about two thirds of
that area. The flow placed it at 59.6% with positive slack::

   flow: global placement: WNS 1.257 ns, TNS 0.000 ns
   flow: placed: WNS 1.246 ns, TNS 0.000 ns
   Design area 789839 um^2 60% utilization.

The worst path runs from ``u_requant.third_epoch_reg`` through the 32-bit
saturating sample counter to ``u_requant.samples[31]_reg``. Earlier runs
had the NCO accumulator as worst path at +0.007 ns, until the adders were
mapped as prefix trees (see :doc:`synth_adders`).

Top
---

At 1.6:1 the partition column decides the width, so the die came out at
4,107 x 2,567 um with a 559 um north strip, not the 3,300 x 2,060 um of the
first estimate. The top placed with positive slack, its worst path being
an SRAM read into its read-data register::

   flow: placed: WNS 0.969 ns, TNS 0.000 ns
   Design area 7200959 um^2 68% utilization.

Clock trees
-----------

The partition's stock tree gave +0.80 ns of setup slack, 64 hold buffers,
and latencies of 0.79 to 2.36 ns, a skew of 1.56 ns, mostly between the 91
gated branches and the free ones. The stock tree at the top clocked the
SRAMs about 1.4 ns late, which left a hold slack of -1.44 ns at their
``A_DIN`` and ``A_ADDR`` pins, latencies of 1.46 to 4.47 ns and a skew of
3.0 ns. Hold repair stopped at 4,701 buffers (RSZ-0060).

What follows
------------

* A partition of 144 rows (544.32 um) and a band pitch of 574.32 um
  make the 1.6:1 outline smallest, at about 3,750 x 2,345 um, because a
  taller partition is narrower.
* The partition's tree must place its clock gates with their sinks and
  balance the gated branches, to leave room for the 0.7 ns skew across
  both levels.
* The top needs the planned trunk and spine, with the SRAM clock pins on
  the early side.
* ``scan_en`` came out of ``repair_design`` as a chain of 117 buffers, not
  a tree.
