Release 1.0
===========

Release 1.0 is the four-IF digital baseband converter channel bank of the
VLBI backend chip, ``dbbc_bank``, built on IHP SG13G2 with the approved
subset of the standard cells, at 120 MHz. The IF partition ``dbbc_if`` is
hardened once and placed four times, and the top holds the sixteen SRAMs.
The RTL is frozen at commit 62a9b44, with ``TUNERS`` = 4.

The release commit is 6c46fec. Its figures come from one run of ``make
THREADS=8 signoff`` on a fresh clone of that commit with an empty build
folder (run M3, run record "make signoff from a clean checkout"). In that
run the partition's whole sign-off run is R16 and the top's R17. The first
release run, M2 on commit 4ef28e5, failed one own check, flat timing with
the kit's cell Liberty; commit 6c46fec changes only the top's routed ECO
(run record "Closure for hand-off", runs E1 to E4).

Sign-off
--------

Both levels gave ``SIGNOFF PASS``, with ``lock`` and the locked outline
goals passing:

.. code-block:: text

   SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

``record`` is not applicable because the run wrote its figures into
``runs/signoff.csv`` (``--record``), which this release carries. Every own
check passed, flat timing with both cell Liberties included, and the run
ended ``signoff: PASS``: the design is signed off by the project's own
definition (both levels ``SIGNOFF PASS`` and every own check passing).

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Run
   * - setup, slow corner, 5% OCV, 250 ps uncertainty
     - slack >= 0
     - partition +0.138 ns, top +0.469 ns, flat +0.164 ns (sign-off's
       Liberty) and +0.001 ns (the kit's)
     - R16, R17, own check
   * - hold, slow and fast corners, both modes
     - slack >= 0
     - partition +0.067 ns, top +0.062 ns, flat +0.173 ns (slow) and
       +0.062 ns (fast) with sign-off's Liberty, +0.113 ns and +0.034 ns
       with the kit's
     - R16, R17, own check
   * - insertion delay to every flop and SRAM clock pin
     - <= 5.1 ns
     - 4.765 ns
     - own check
   * - skew across both levels, aim 0.60 ns
     - <= 0.7 ns
     - 0.546 ns
     - own check
   * - port-register skew
     - <= 0.5 ns
     - partition 0.090 ns, top 0.265 ns
     - R16, R17
   * - clock-pin slew, typical corner
     - <= 150 ps
     - partition 108 ps, top 78 ps
     - R16, R17
   * - partition utilization at the floorplan
     - 58%
     - 58.40%
     - own check
   * - channels between partitions
     - <= 30 um
     - 29.82 um
     - own check
   * - outlines
     - 1,327,600 um2 and 8,816,800 um2 at most
     - 2,438.88 x 544.32 um and 3,756.00 x 2,347.38 um
     - R16, R17
   * - shapes past either outline
     - none
     - none, GDS and LEF of both levels
     - own check
   * - static IR drop
     - partition 1.0%, top 2.0%
     - partition 0.101%, top 0.212%
     - R16, R17
   * - removed cells, every stage group
     - 0
     - 0 at both levels
     - own check
   * - DRC, LVS, routing, antennas, electrical
     - clean
     - clean at both levels
     - R16, R17
   * - throughput, ``TUNERS`` = 4
     - <= 8.0 cycles per payload word
     - 8.0
     - R17
   * - latency, input register to requantized sample
     - <= 64 cycles, equal in all channels
     - 44 cycles
     - R16
   * - mutants caught, all and control draws
     - 85% and 70%
     - partition 93% and 90%, top 90% and 95%
     - R16, R17
   * - line and branch coverage
     - 90%
     - partition 98.3% and 96.4%, top 98.8% and 97.4%
     - R16, R17
   * - power, workload, typical corner
     - reported
     - top 316.7 mW
     - R17
   * - scan shift through every chain, four-state check after reset
     - pass
     - pass at both levels
     - own checks

The planned size was about 83,000 cells. The corrected planned size is
about 128,000 cells at ``TUNERS`` = 4 (127,753 logic cells in sign-off's
count), for the reason given in the plan's floorplan section.

Pending list
------------

Empty. The one row of M2, flat timing with the kit's cell Liberty (hold
-0.035 ns at six of the top's IF input registers), is closed: the top's
routed ECO read the port budgets from a reference register chosen on wire
estimates, and now chooses it on the extracted wires, as sign-off does.
In M3 flat timing with the kit's Liberty meets hold by +0.113 ns at the
slow corner and +0.034 ns at the fast one.

Weaknesses
----------

* Setup with the kit's Liberty in flat timing is met by 1 ps, at the
  partitions' ``u_requant`` count paths. The hand-off read-back with the
  kit's Liberty, recorded and not judged, reads the partition alone at
  -0.030 ns of setup.
* The top's IF input registers are clocked 0.15 to 0.5 ns after the
  register that the port budgets count from, so their hold rests on the
  routed ECO's 171 hold buffers in the west strip, 30 um wide. A larger
  hold margin there did not route (runs E1 and E2).
* The partition's clock tree stage pads about 1,050 leaves on placement
  estimates, which its routed stage then corrects (200 changes). The
  partition's clock power is 24.1 mW, against 20.3 mW in R1.
* The top balances its branches first on global route, which reads clock
  nets 38% longer than detailed route. The routed clock stage corrects
  the spread from 0.730 to 0.528 ns.
* Six mutants survive, each with its argument in the test cases' notes.
* The top's antenna check counts the partition pins' gate and diffusion
  areas, but not the partition's own metal on a pin net, which OpenROAD's
  check ignores.
* Scan capture (``test_mode`` 1, ``scan_en`` 0) is not timed.
