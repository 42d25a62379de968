Release 1.2: repairs of the top, runs R19, R20 and M5
=====================================================

Release 1.2 mends four faults of the top's RTL and lays the top out afresh
from the patched copy (:doc:`../doc/plan`, "Releases 1.1 and 1.2"). The
repairs are ``eco/top_repairs/rtl.patch``, applied after the channel
enable's patch; the partition is not touched.

The faults and their tests
--------------------------

Each repair has a test that fails on the copy without the repair and passes
on the repaired copy. The bench cases were written from the interface and
the plan, and each was run on both copies.

.. list-table::
   :header-rows: 1

   * - Fault
     - Repair
     - Test
     - Before the repair
     - After
   * - a statistics packet carries the next epoch's count when its
       snapshot rises during the reader's blank time
     - the reader takes the epoch count in the cycle in which the
       snapshot flag rises at its pin register
     - case ``stats_epoch`` (an on-phase marker 64 samples after the one
       before it, then an off-phase one 8 samples later)
     - ``BENCH FAIL statistics of IF 0 epoch 2 not expected``
     - pass; the packet of epoch 1 carries 4 channel samples
   * - a write to ``0x08`` sets pending load bits but never clears them
     - ``cfg_regs`` passes the written bits with a write strobe, and each
       time base replaces its pending bit
     - cases ``load_replace`` (0x000F, 0x0000, 0x0002 between two
       markers) and ``load_meeting`` (writes aimed at a marker)
     - ``BENCH FAIL statistics of IF 0 epoch -2147479279 not expected``
       (0x80001111); ``aimed epoch load 1: landed outside the markers``
     - pass; only IF 1 loads 0x80002222
   * - enable bit ``p * TUNERS + t``, and the partitions kept at
       ``TUNERS`` = 4
     - bit ``4p + t`` for ``t`` < 4, tuner 4 always enabled, ``TUNERS``
       passed to the partitions
     - ``tests/tuners/run_tuners.py`` at ``TUNERS`` 3, 5 and 4
     - ``TUNERS FAIL 8 checks failed`` (tags 0, 1, 2 and 8 sent for
       0x000F; tags 25 to 28 missing at 5)
     - ``TUNERS PASS``; at 4 the stream equals release 1.1's word for
       word and cycle for cycle
   * - a reset of one domain alone clears the other domain's link
       registers at any point of its clock cycle
     - each side takes the other domain's reset through a two-flop
       synchroniser on its own clock
     - the reset sweep, ``eco/top_repairs/reset_sweep/run_sweep.py``
     - fault at 29 of 1,333 link-reset offsets and 160 of 320
       sample-reset offsets
     - no fault at any of 1,657 runs

Sign-off takes at most twelve bench runs, so the three repair cases run in
one run, ``enable_repairs``, after the channel enable's reset case and a
sample reset between each. The aimed loads go first: their send lead was
tuned at the bench's starting clock phases, and placed fifth they landed
outside the markers. On the copy without the repairs that run fails at its
first segment, and each single case fails as in the table.

The reset sweep
---------------

A zero-delay simulation cannot show the fourth fault, so the link is
simulated with cell delays. The sweep synthesises ``cfg_link`` alone to
the approved cells, writes an SDF with OpenSTA at the slow corner
(wire-load model, ideal clocks, reset-to-output arcs enabled), and runs
the netlist in Icarus with the kit's cell models. Icarus does not run
timing checks, so the script writes one check a flop from the SDF's setup,
hold, recovery and removal values, which forces the flop's output unknown
until its next clean edge. A station sends WRITE packets back to back to
all partitions and to ``0x09``, and each reset alone falls at offsets 50 ps
apart across eight ``smp_clk`` cycles (link reset) or one ``lnk_clk``
cycle (sample reset). A run fails on a WRITE that reaches some partitions
only, a top register value that no whole packet carried, an unknown output,
a timing violation, or ``cfg_ready`` changing more than 8.0 ns after an
``lnk_clk`` edge outside the link's own reset.

.. code-block:: text

   before, offset 14.800: FAULT 637.475 ns: WRITE to all partitions reached only reg_wr 1100 (wdata fff6 fff6 fff8 fff8)
   before, offset 14.750: FAULT 637.475 ns: unknown output: reg_wr 10xx ... reg_wdata fff6fff8fffXfffX
   before, sample offset 6.300: FAULT 613.163 ns: cfg_ready went to 0 8.046 ns after the lnk_clk edge
   reset_sweep: PASS: fault seen as expected; link reset 29/1333 offsets faulty, sample reset 160/320, length 2/4; 1657 runs in 674 s

The first repair still cleared the FIFO's words at once on ``lnk_rst_n``,
while the sample side, whose reset now came two edges later, went on
reading them. At 383 offsets the parser, holding a WRITE's header, took a
cleared word:

.. code-block:: text

   offset 0.000: FAULT 637.475 ns: channel_enable took 0000, which matches no whole packet
   offset 34.000: FAULT 670.807 ns: partition write addr 04 data 0000 matches no whole packet

The words now take no reset (review row DR-30). A second version cleared
them and the write pointer only once the link side saw the sample side in
reset; its write enable then changed within the cycle at the link reset,
and the write pointer's Gray register went unknown at 17 offsets, so that
version was dropped. The link's copy of ``smp_rst_n`` takes no reset
either: held in reset by the link reset, its two edges came on top of the
link reset's release, and ``cfg_ready`` rose 8 edges (126 ns) after the
later release, at the limit that the integration notes give.

.. code-block:: text

   reset_sweep: link: no fault at any of 1333 offsets
   reset_sweep: link: setup violations at FIFO words past the write pointer, not counted as faults, at 37 offsets
   reset_sweep: sample: no fault at any of 320 offsets
   reset_sweep: length 128 ns: ready_after_link: 6 lnk_clk edges, 81.0 to 93.9 ns
   reset_sweep: length 128 ns: ready_after_both: 6/7 lnk_clk edges, 86.1 to 99.0 ns
   reset_sweep: length 128 ns: ready_fall_sample: 2 lnk_clk edges, 21.0 to 32.4 ns
   reset_sweep: PASS: no fault at any offset; link reset 0/1333 offsets faulty, sample reset 0/320, length 0/4; 1657 runs in 521 s

The setup violations that remain are at the FIFO word that the link
writes at the edge at which its own reset lands. That word lies past the
write pointer, which the reset clears, so it is never read. The sweep
reports them and does not count them as faults; the word's bits still go
unknown in the simulation, and any unknown that reached an output would
fail the run.

The sweep leaves out real wire and clock-tree delays (it uses a wire-load
model and ideal clocks), the fast corner, metastability beyond one cycle of
an unknown value, the ARM and cancel paths (the partition status is tied
to 0) and ``test_mode``. With a sample reset alone the link takes two words
in every run after ``smp_rst_n`` falls; they are dropped, as the plan now
says.

The bench's transfer check
--------------------------

The release bench failed any word that ``cfg_ready`` took at an
``lnk_clk`` edge while either reset was low. With the sample reset now
reaching the link side through a synchroniser, ``cfg_ready`` takes words
at the first two edges after ``smp_rst_n`` falls, and ``reset_sample``
failed there (review row DR-31). The bench patch
``eco/top_repairs/tb_reset.patch`` allows those two edges and offers such a
word again after the reset, as a station that has reset the bank does. The
release bench, unpatched, still fails ``reset_sample`` on the repaired RTL.

Flow
----

* The top's synthesis reads the partition as its netlist, which has no
  parameters, so the top's ``TUNERS`` on the partition instances is
  dropped with the front end's ``-Wno-undefined-param-override``.
* The raw resets now reach the data pins of the two cross-domain
  synchronisers, which only the ports' ``set_max_delay`` bounds. OpenROAD's
  ``check_setup`` lists such pins as unconstrained, although the timer
  checks them; the top's check accepts an endpoint that a max-delay path
  reaches and still stops on any other. Given a false path on one of them,
  it stopped with ``check_setup found unconstrained or unclocked timing:
  u_cfg_link.u_link_reset_sample_sync.first_stage_reg/D``. Sign-off's
  ``constrained`` check counts no unconstrained endpoint in either mode.
* Sign-off's ``crossings`` passed on the placed top with the release
  configuration: the new synchroniser of ``smp_rst_n`` counts among the
  reset's crossings, and the one of ``lnk_rst_n`` needs no new entry.

Layout, runs R19 and R20
------------------------

The workspace built the partition and the repaired top from an empty build
folder at the pinned eight threads. The partition's whole sign-off run R19
passed with 29 checks and the figures of R16 (setup +0.138 ns, hold
+0.067 ns). The top's synthesis gave 17,005 cells in sign-off's count, against 16,908 for
release 1.0. Its first layout reached the routed ECO stage with setup
+0.355 ns and hold -0.038 ns on the extracted wires; the stage's three
rounds repaired hold but ended with two drivers over their capacitance
limit:

.. code-block:: text

   _26918_/X                               0.30    0.31   -0.01 (VIOLATED)
   wire19523/X                             0.30    0.31   -0.01 (VIOLATED)
   eco: misses left after three rounds

Sign-off failed ``electrical`` on them (309.2 fF and 308.4 fF against
300 fF). ``_26918_`` is the and2_1 that gates a packer's write into the
SRAM enable register in the band channel, a net of one load across the
spine. The stage's repair works on the incremental route's estimates,
which read both under the limit. A second try upsized the violators after
the repair; the repair had by then put new buf_1 fanout buffers on the
same long nets (the enable and load strobes that reach all four
partitions), which the next route read at up to 380 fF, and the stage
ended with two of them over. The stage now upsizes what the extracted wires
read over a limit before the repair, and a round with timing and antennas
met only upsizes. It then ended after two rounds:

.. code-block:: text

   eco: routed setup 0.355 ns, hold -0.038 ns with the test controls free, 1 slew or capacitance violations, antenna violations: 0
   eco: 1 drivers over a slew or capacitance limit on the extracted wires upsized
   eco: routed setup 0.345 ns, hold 0.042 ns with the test controls free, 6 slew or capacitance violations, antenna violations: 0
   eco: 6 drivers over a slew or capacitance limit on the extracted wires upsized
   eco: routed setup 0.346 ns, hold 0.043 ns with the test controls free, 0 slew or capacitance violations, antenna violations: 0
   eco: nothing left to repair after 2 rounds

R20, the top's whole sign-off run on that layout, passed 30 checks and
failed ``record`` only, against the figures that release 1.0's run M3 had
recorded (``excepted_endpoints: 12733, recorded as 12923``; the repaired
RTL has other timing exceptions' endpoints). Its setup was +0.527 ns, hold
+0.059 ns, and 26 of 30 mutants were caught; the survivor on the new
synchroniser led to the case ``link_replay``, with which 27 of 30 are
caught. Every own check passed on R20 (flat timing with both Liberties,
setup +0.166 ns and +0.003 ns; insertion 4.554 ns and skew 0.554 ns; scan,
four-state, audit, outline). The release run M5 built the same commits again
from a clean clone (run record "make signoff from a clean checkout").

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (release 1.0)
     - R20
     - R22 (M5)
   * - setup, hold (ns)
     - +0.469, +0.062
     - +0.527, +0.059
     - +0.550, +0.059
   * - port-register skew, clock-pin slew
     - 0.265 ns, 78 ps
     - 0.275 ns, 72 ps
     - 0.265 ns, 73 ps
   * - cell area of the top's own cells (um2)
     - 743,708
     - 757,432
     - 756,302
   * - power, workload (mW)
     - 316.7
     - 317.6
     - 317.6
   * - wire length (um)
     - 2,631,360
     - 2,611,189
     - 2,608,218
