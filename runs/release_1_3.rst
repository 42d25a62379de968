Release 1.3: antenna diodes at the top's hardened blocks, runs R23 to R25
=========================================================================

Read by the strict copy of the kit's antenna deck (:doc:`antenna_strict`),
which counts a driver's or diode's diffusion only from the metal that joins
it and reads the metal and gates inside the SRAMs and partitions, the
release 1.2 flow's top holds gates over the technology LEF's ratio of 200:
227.1 at an address input of SRAM (2,3) in run A1 (the workspace's R20),
and 228 on Metal4 at ``A_ADDR[5]`` of the same SRAM in a clean build of
e7e575f. OpenROAD's ``check_antennas``, sign-off's ``antenna`` check and
the kit's deck pass them. Release 1.3 puts a diode beside every gate at a
hardened block's edge and makes the strict reading a step of ``make
signoff``. The RTL, the benches, the partition's flow and the top's stages
up to the clock balance are release 1.2's.

The diodes
----------

``flow/dbbc_bank/diodes.tcl`` puts an ``sg13g2_antennanp`` beside each
SRAM input (16 SRAMs, 156 inputs each), each partition input and each top
gate that a partition output drives: 2,968 gates. Each diode stands FIRM on
the free site nearest its gate:

* for an SRAM, in the rows of the keepout along its pin edge, 2.5 um or
  more from the SRAM (the SRAM grid's halo leaves the nearer rows without
  rails) and within 6 um of the pin's x, with the hard blockage opened
  at the diode only;
* for a partition input, just outside the partition's edge in front of the
  pin, and for a gate, on the gate: within 10 um and four rows, else
  25 um and eight rows, else 60 um and sixteen rows;
* never one or two sites from another cell, since in a keepout no filler
  closes the gap and the two cells' NWells would stand under the 0.62 um
  of NW.b apart.

The route stage adds them on the balance stage's legal placement, before
its first global route, so that its repairs legalise their new cells round
them, and again after the repairs for each gate that a repair moved to a
new net. The clock and timing ECO stages do the same after their
placement. ``report_edge_diodes`` writes each gate that no diode on its net
serves within 25 um to ``edge_diodes.rpt`` (route stage),
``edge_diodes_clock.rpt`` and ``edge_diodes_eco.rpt`` (timing ECO, before
and after).

How the flow came about
-----------------------

All runs below are workspace builds on one machine, whose build folder
began empty at e7e575f; make redid each stage whose inputs changed, by
their content.

.. list-table::
   :header-rows: 1

   * - Commit
     - What the top's run showed
     - Change in the next commit
   * - ba7cd31
     - diodes placed at their gates and left to legalisation: after the
       repairs, 41 diodes at ``u_if3``'s pins and at the hold buffers that
       its statistics outputs drive stood 25 to 37 um from their pins
       (route stage's report); the run was stopped in the clock stage
     - every diode FIRM on a free site
   * - bde8d2c
     - diodes added after the repairs only: no free site within 25 um and
       eight rows of ``u_if3/stat_addr[5]``, in the spine beside
       ``u_if3``'s east pins, once the repairs had placed their buffers
       there; the route stage stopped
     - diodes first on the balance stage's placement, then again after the
       repairs
   * - 909b227
     - routed; two gates stood beyond 25 um of their diodes at the route
       stage's end and the clock stage added theirs; the timing ECO upsized only drivers
       named by their own output pin, and read SRAM (1,1)'s ``A_MEN`` at
       0.63 ns against 0.60 in each round; stopped in its fourth round
     - the driver of an input pin over its slew limit is upsized
       (``pin_driver`` in ``eco_route.tcl``)
   * - c97ecb7 (M6)
     - ``make THREADS=4 signoff SIGNOFF_FLAGS=--record``: partition R23
       ``SIGNOFF PASS`` (28 checks); top R24 ``SIGNOFF FAIL``, 29 checks
       passed and ``drc`` failed NW.b at 16 gaps of two sites between
       diodes in the keepouts of the west SRAM column (two below each
       SRAM); strict antenna on R24's GDS, run A2, no gate over 200. The
       run was stopped in ``flat-timing``, after the top's failure.
     - no gap of one or two sites beside a diode
   * - 3914d00
     - the top laid out again: R25 ``SIGNOFF PASS`` (30 checks); strict
       antenna (A3) FAIL at three plain top gates, 200.4 to 202.4; flat
       setup with the kit's cell Liberty -0.001 ns
     - -

R24's timing ECO ended its first round with setup +0.483 ns and hold
+0.027 ns (test controls free) on the extracted wires, no slew,
capacitance or antenna miss, and every gate served; sign-off read setup
+0.568 ns and hold +0.053 ns, and 318.1 mW.

Run R25
-------

R25 is 3914d00's top, laid out in the checkout from its route stage on,
on M6's partition and top stages up to the clock balance. Its route stage
added 2,968 diodes and then 33 after the repairs, the clock stage 11 and
the timing ECO 7, 3,019 in all, beside 151 from the router's antenna
repair; no diode has a gap of one or two sites to a neighbour. The SRAM
diodes stand in one row (2,366), two (126) or three (4) below or above
their pins. One gate, ``hold18392/A`` on ``stat_rdata[103]`` (a hold
buffer that ``u_if3`` drives, in the spine beside its east pins), has its
diodes farther than 25 um away (``edge_diodes_eco.rpt``); the strict
reading found nothing at it. The timing ECO took two rounds: the first
repaired hold (-0.148 ns with the test controls free), the second upsized
three fanout buffers at up to 0.38 pF against 0.30 pF, and the third
reading was setup +0.488 ns and hold +0.036 ns with no miss.

``make THREADS=4 signoff-bank SIGNOFF_FLAGS=--record`` gave ``SIGNOFF
PASS dbbc_bank: 30 passed`` (``signoff_dbbc_bank.txt``): setup +0.629 ns,
hold +0.062 ns, static IR drop 0.212%, port-register skew 0.220 ns,
clock-pin slew 75 ps, 318.6 mW. The own checks of ``make signoff`` then ran
as make targets of their own in the same checkout, since the whole target
would have repeated the partition's sign-off (R23, whose inputs 3914d00
leaves as they were) before the top's:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``clock-slew``, ``partition-targets``, ``outline``
     - PASS (utilisation 58.40% at the floorplan, 68.06% routed; channel
       29.82 um)
   * - ``clock-targets``
     - PASS: insertion 4.641 ns, skew 0.557 ns
   * - ``flat-timing``
     - FAIL: with sign-off's cell Liberty setup +0.164 ns, hold +0.183 ns
       (slow) and +0.062 ns (fast); with the kit's newer one setup
       -0.001 ns at ``u_if1/u_requant.g_tuner[0].g_state[1].count_i_reg[13]_reg/D``
       (arrival 11.652 ns, required 11.651 ns), hold +0.138 ns and
       +0.033 ns
   * - ``xprop-final``
     - PASS: no unknown at an output after reset
   * - ``reset-sweep``
     - PASS: no fault in 1,657 runs
   * - ``scan-sim``
     - PASS: 182,169 bits in the partition and 888,723 at the top, no mismatch
   * - ``audit``
     - PASS: no removed cell in any stage group (``runs/audit``)
   * - ``antenna-strict``
     - FAIL: three top gates at 202.4, 201.0 and 200.4 (A3,
       :doc:`antenna_strict`)

Release 1.3 is therefore signed off by ``signoff`` at both levels (R23,
R25) and misses two of its own checks: the strict antenna reading, by
three plain top gates at up to 202.4 against 200, and flat setup with the
kit's cell Liberty, by 1 ps at a partition count path whose margin was
3 ps in release 1.2. Neither was repaired: each needs another routing
round of the top and a new sign-off run.
