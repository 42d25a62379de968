Releases
========

Release 1.3
-----------

Release 1.3 puts an antenna diode beside every gate at the top's hardened
blocks' edges, gives every gate near the antenna limit a diode of its own
at both levels, keeps a setup margin in the partition, and makes the
strict antenna reading a step of ``make signoff``. The RTL and the benches
are release 1.2's; both levels are laid out again
(:doc:`../runs/release_1_3`).

* The top's route stage puts an ``sg13g2_antennanp`` beside each SRAM
  input, each partition input and each top gate that a partition output
  drives (2,968 gates), FIRM on the free site nearest the gate; the clock
  and timing ECO stages add one for each gate that a repair moves to a new
  net (``flow/lib/diodes.tcl``). The SRAM and partition views carry only
  part of the metal behind their pins, so OpenROAD's antenna repair cannot
  judge these gates.
* After detailed routing, the antenna rounds of both levels
  (``flow/lib/antennas.tcl``) repair the nets that OpenROAD's check
  reports and then put a diode beside each gate pin whose cumulative metal
  ratio on any layer is 190 or more, 5% under the LEF's 200: the check and
  the kit's deck read a ratio up to about 1.5% apart.
* The partition's setup repairs in the tree stage and in the clock ECO on
  extracted wires work to a margin of 0.1 ns, so that each of the four
  instances keeps its internal paths positive at the top, with either
  cell Liberty.
* ``make antenna-strict`` runs a copy of the kit's antenna deck in which a
  driver's or diode's diffusion counts only from the metal that joins it,
  on the top's merged GDS, and fails on any gate over the ratio of 200. It
  is a step of ``make signoff``; ``make antenna-strict-test``, also in CI,
  shows it failing on a one-gate layout and on a layout without a gate.
* The top's routed ECO upsizes the driver of an input pin over its slew
  limit, such as an SRAM input.

Sign-off
~~~~~~~~

Both levels pass ``signoff`` at ba5a500: the partition by run R26 (``make
THREADS=4 signoff-if SIGNOFF_FLAGS=--record``, ``SIGNOFF PASS``, 28
checks) and the top by run R27 (``make THREADS=4 signoff-bank
SIGNOFF_FLAGS=--record``, ``SIGNOFF PASS``, 30 checks). Both were laid out
in a checkout whose build folder held the previous layouts, make redoing by
content each stage whose inputs changed, and not in a fresh clone. The
other steps of ``make signoff`` ran on R26 and R27 as make targets of
their own, and all pass:

.. code-block:: text

   SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
   antenna-strict: PASS: no gate shape over the limit of 200
   flat-timing: PASS

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Run
   * - setup, slow corner
     - slack >= 0
     - partition +0.260 ns, top +0.579 ns; flat +0.286 ns (sign-off's Liberty) and +0.114 ns (the kit's)
     - R26, R27, own check
   * - hold, both corners and modes
     - slack >= 0
     - partition +0.067 ns, top +0.047 ns; flat +0.213 ns and +0.037 ns (sign-off's Liberty), +0.146 ns and +0.021 ns (the kit's)
     - R26, R27, own check
   * - insertion delay, skew, flat
     - <= 5.1 ns, <= 0.7 ns
     - 4.740 ns, 0.543 ns
     - own check
   * - static IR drop, top
     - 2.0%
     - 0.211%
     - R27
   * - DRC, LVS, routing, antennas, electrical
     - clean
     - clean at both levels
     - R26, R27
   * - antenna ratio, merged top, diffusion counted from the joining metal
     - <= 200
     - no gate over 200
     - A4
   * - power, workload, typical corner
     - reported
     - 317.8 mW
     - R27

The pending list is empty.

Weaknesses
~~~~~~~~~~

The weaknesses of releases 1.0 to 1.2 below stay, except the strict
antenna reading of release 1.2's top, which the diodes close. Release 1.3
adds these:

* The strict deck's report lists only the gates at or over its limits, so
  a clean layout gives no margin figure; the margin of the diodes rests on
  OpenROAD's reading, which put three gates that the deck read at 200.4 to
  202.4 at 199.1 to 199.8.
* A diode stands within 25 um of its gate; the router chooses the metal on
  which it joins the net, so the strict reading of the final layout, not
  the placement, shows that it protects the gate. Nine gates of the final
  top, eight IF data inputs of ``u_if2`` and one hold buffer, have their
  diodes farther than 25 um away.
* The antenna rounds stop after three; a gate still within the margin
  then stays, and is listed in the stage's log.
* The antenna rounds' incremental global route is given no congestion
  report file, and OpenROAD then writes its congestion report, when there
  is one, to a file with an unreadable name in the working folder. The
  files are not results of the flow.
* The diodes in front of an SRAM stand in the keepout kept clear for its
  pins' wires: 156 diodes in one to three rows, 2.5 um or more from each
  SRAM.
* The top's sign-off hold fell from +0.062 ns (R25) to +0.047 ns and flat
  hold at the fast corner from +0.062 ns to +0.037 ns with sign-off's
  Liberty and from +0.033 ns to +0.021 ns with the kit's; each is met.
* Release 1.3 was built and checked in the checkout, not in a fresh clone,
  and its own checks ran as separate make targets, not as one ``make
  signoff``.

Release 1.2
-----------

Release 1.2 repairs four faults of the top's RTL and lays the top out
afresh from the repaired copy:

* a statistics packet carries the count of the epoch whose statistics
  follow, also when the snapshot rises while the reader waits after the
  packet before it;
* a write to ``0x08`` replaces all four pending load bits, so a 0 withdraws
  a pending load;
* the channel enable bit of tuner t < 4 of partition p is ``4p + t``, with
  ``TUNERS`` passed to the partitions; at ``TUNERS`` = 5 tuner 4 is always
  enabled;
* each side of the configuration link takes the other domain's reset
  through a two-flop synchroniser on its own clock, and the FIFO's words
  take no reset.

The channel enable register of release 1.1 stays. The release 1.0 RTL and
benches are unchanged; make applies ``eco/channel_enable/`` and
``eco/top_repairs/`` to a copy under ``build/`` and builds the top from it.
The partition's RTL is release 1.0's. At ``TUNERS`` = 4 the repairs leave
the output stream of release 1.1 unchanged, word for word and cycle for
cycle, in the runner's cases. Release 1.1's ECO scripts (``flow/eco.mk``,
``flow/eco/channel_enable/``) stay in the tree outside the build and CI,
and run at commit a062f62.

What changes at the ports:

* after ``smp_rst_n`` falls alone, ``cfg_ready`` falls within 3 ``lnk_clk``
  cycles, and words that the link takes in between are dropped with the
  packet in progress;
* ``cfg_ready`` rises within 8 ``lnk_clk`` cycles of the later release;
* the timing of the outcomes at the ports is now given in the interface
  ("Where requests meet") and the plan (Latency, Statistics,
  Arbitration).

Sign-off
~~~~~~~~

Release 1.2 is signed off by run M5, ``make THREADS=4 signoff
SIGNOFF_FLAGS=--record`` in a fresh clone with an empty build folder (run
record "make signoff from a clean checkout"). The clone was made at
d6dac1e and updated to bd6a0d6 before the top's routed ECO stage, whose
script is the only input of the build that changed between them.

.. code-block:: text

   SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check of M5 passed and the run ended ``signoff: PASS``: flat
timing with both cell Liberties, the clock targets, the partition's
utilisation (58.40% at the floorplan) and channels (29.82 um), the audit
(no removed cell in any stage group), the scan shift (182,169 bits in the
partition and 888,723 at the top), the four-state check, the outline check
and the timed sweep of the link's resets.

The function checks ran again on b7cd71b, which adds the bench case
``link_replay``, and passed with 27 of 30 and 19 of 20 mutants caught at
the top.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Run
   * - setup, slow corner
     - slack >= 0
     - partition +0.138 ns, top +0.550 ns; flat +0.166 ns (sign-off's Liberty) and +0.003 ns (the kit's)
     - R21, R22, own check
   * - hold, both corners and modes
     - slack >= 0
     - partition +0.067 ns, top +0.059 ns; flat +0.185 ns and +0.059 ns (sign-off's Liberty), +0.160 ns and +0.024 ns (the kit's)
     - R21, R22, own check
   * - insertion delay, skew, flat
     - <= 5.1 ns, <= 0.7 ns
     - 4.539 ns, 0.560 ns
     - own check
   * - port-register skew, clock-pin slew
     - <= 0.5 ns, <= 150 ps
     - top 0.265 ns, 73 ps
     - R22
   * - static IR drop, top
     - 2.0%
     - 0.212%
     - R22
   * - DRC, LVS, routing, antennas, electrical
     - clean
     - clean at both levels
     - R21, R22
   * - throughput, all channels enabled
     - <= 8.0 cycles per payload word
     - 8.0
     - R22
   * - mutants, all and control draws
     - 85% and 70%
     - 90% and 95% (87% and 95% in R22, before ``link_replay``)
     - b7cd71b, R22
   * - line and branch coverage
     - 90%
     - 98.8% and 97.4%
     - R22
   * - reset crossing of the configuration link, timed
     - no fault
     - none in 1,657 runs; 29 and 160 faulty offsets before the repair
     - own check
   * - power, workload, typical corner
     - reported
     - 317.6 mW
     - R22

The pending list is empty.

Weaknesses
~~~~~~~~~~

The weaknesses of releases 1.0 and 1.1 below stay. Release 1.2 adds these:

* A rebuild is not exact: the partition's second routed clock round is
  not repeatable in its wires, and a top built on a rebuilt partition
  differs (M5's top and the workspace's R20 meet setup by +0.550 ns and
  +0.527 ns). Both passed every sign-off check.
* After ``smp_rst_n`` falls alone, the link takes up to two more words
  before ``cfg_ready`` falls, and drops them. The release 1.0 bench fails
  ``reset_sample`` on the repaired RTL for that reason; the patched bench
  allows the two edges.
* The reset sweep times the link alone, with a wire-load model and ideal
  clocks at the slow corner, and leaves out the ARM and cancel paths and
  ``test_mode``. It reports, and does not count as faults, setup
  violations at the FIFO word that a link reset catches being written.
* ``TUNERS`` = 3 and 5 are checked by simulation only; only 4 is laid out.
* The unit tests of ``cfg_link`` and ``block_path`` exercise the release
  1.0 RTL.
* The top's mutant draw passes with one mutant to spare (27 of 30).

Release 1.1
-----------

Release 1.1 adds the channel enable register (top address ``0x09``, see
:doc:`interface`) as a functional ECO on the routed top of release 1.0. A
channel takes its bit at each block start; a block that starts disabled is
not written, not sent and not counted as discarded, while block positions,
sequence numbers and stamps keep counting. With no write to ``0x09`` the
bank behaves exactly as release 1.0, and the release 1.0 benches pass
unchanged on the patched RTL.

The partition is release 1.0's: RTL, GDS, abstract and views. The release
1.0 RTL, benches, test cases and flow scripts stay as they are, so make
rebuilds the release 1.0 top exactly; the flow's stages now run at a pinned
eight threads, at which the release repeats (review row DR-29). The change
is the patch in ``eco/channel_enable/``, applied by make to a copy under
``build/``, and the ECO script in ``flow/eco/channel_enable/`` on the
rebuilt routed top (run record "Channel enable ECO").

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF PASS dbbc_bank_eco1: 31 passed; not applicable: rebuilt, faults, record

The ECO top's whole run R18 passed with ``lock``, ``[frozen]`` (the pins,
the outline and the placement of the release 1.0 top), ``equiv`` against
the patched RTL synthesised afresh, ``rtl`` against the patched RTL, the
locked goals and the ECO's own goals. Every own check passed on the ECO
top. R18 ran on the workspace's build of the release 1.0 top, whose
databases are those of M3.

``make signoff`` rebuilds the partition, the release 1.0 top and the ECO
and runs all three sign-off runs and every own check. Its run from a clean
clone of the release commit f1825f7 (M4, run record "make signoff from a
clean checkout") did not rebuild release 1.0 exactly: the partition's
routed clock round gave 51 of its 43,678 nets other wires than in M3, the
top built on it differed from its first repair on, and the top's routed
ECO ended with one antenna violation and one SRAM output at 69.43 fF
against a 64 fF limit. The partition passed sign-off again; the rebuilt
release top failed ``antenna`` and ``electrical``, and the channel enable
ECO on it inherited both and added three antenna misses of its own. The
both top runs also failed ``record`` (setup met, but by +0.263 ns and
+0.053 ns against the recorded +0.469 ns and +0.467 ns). These six misses
stand in the pending list. Release 1.1 is therefore signed off
only on the workspace's build, by R18 and the own checks, and not by a
clean-clone run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Figure
     - Run
   * - ECO cells added, moved
     - <= 150, 0
     - 134 (120 from the edit, 14 repair buffers), 0; none resized or
       removed, 601 nets rerouted
     - R18
   * - setup, slow corner
     - slack >= 0
     - ECO top +0.467 ns; flat +0.164 ns (sign-off's Liberty) and
       +0.001 ns (the kit's)
     - R18, own check
   * - hold, both corners and modes
     - slack >= 0
     - ECO top +0.063 ns; flat +0.174 ns and +0.063 ns (sign-off's
       Liberty), +0.114 ns and +0.034 ns (the kit's)
     - R18, own check
   * - insertion delay, skew, flat
     - <= 5.1 ns, <= 0.7 ns
     - 4.765 ns, 0.539 ns
     - own check
   * - port-register skew, clock-pin slew
     - <= 0.5 ns, <= 150 ps
     - 0.221 ns, 78 ps
     - R18
   * - static IR drop, top
     - 2.0%
     - 0.212%
     - R18
   * - DRC, LVS, routing, antennas, electrical
     - clean
     - clean
     - R18
   * - throughput, all channels enabled
     - <= 8.0 cycles per payload word
     - 8.0
     - R18
   * - mutants, all and control draws
     - 85% and 70%
     - 90% and 95%
     - R18
   * - line and branch coverage
     - 90%
     - 98.8% and 97.4%
     - R18
   * - scan shift through the lengthened chains, four-state check, audit,
       outline
     - pass
     - 888,690 bits shifted with no mismatch; no unknown output; no
       removed cell in the functional ECO's 172 cells; nothing past the
       outline
     - own checks
   * - power, workload, typical corner
     - reported
     - 316.9 mW
     - R18

Weaknesses
~~~~~~~~~~

The weaknesses of release 1.0 below stay. Release 1.1 adds these:

* The release does not rebuild exactly from a clean clone, although the
  flow's stages run at a pinned eight threads: the partition's routed
  clock round is not repeatable in its wires (M4).
* The ECO's mutant draw passes with one mutant to spare (27 of 30). The
  spare comes from a bench check on the spacing of one partition's
  statistics packets, whose 20-cycle figure was measured on the RTL and is
  not in the specification. The locked notes of the release test cases
  still call that mutant uncaught.
* Channel (3,0)'s SRAM enable stuck at 1 survives. It changes only writes
  into a half that is rewritten before it is read; the SRAM probe checks
  every disabled channel's enable pin instead.
* The release 1.0 bench ends a segment at once when it is shorter than the
  previous one's end sample. The ECO bench's patch corrects it; no release
  case meets it.

Release 1.0
-----------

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
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~

Empty. The one row of M2, flat timing with the kit's cell Liberty (hold
-0.035 ns at six of the top's IF input registers), is closed: the top's
routed ECO read the port budgets from a reference register chosen on wire
estimates, and now chooses it on the extracted wires, as sign-off does.
In M3 flat timing with the kit's Liberty meets hold by +0.113 ns at the
slow corner and +0.034 ns at the fast one.

Weaknesses
~~~~~~~~~~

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
