Design review
=============

The plan was reviewed against the requirements before design work started,
in two rounds. Each finding below has the case that fails, its severity,
the change made to the plan, and the test or run that covers it. Bench runs
are named by their plusargs (``tb_bank`` is the top-level bench,
``tb_if`` the partition bench).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - An arm from the link at any cycle let the filter bank pass the
       marked sample with the old coefficients while the tuners and the
       requantizer applied the new set, so one change took effect in two
       epochs.
     - high
     - ``if_align`` samples the arm only in a marker cycle and sends an
       apply bit with the marked sample. Each stage copies shadow to active
       as the bit passes. The parser stops while a change is in flight.
     - ``tb_if`` +test=transit, ``tb_bank`` +test=config
   * - DR-02
     - With ``tready`` used only through a register, a word was replaced
       one cycle after ``tready`` fell and was lost.
     - high
     - ``m_axis_tready`` drives the output register's hold select
       directly. Its registered copy only stalls the read side.
     - ``tb_bank`` +test=backpressure
   * - DR-03
     - A read takes about three cycles from address to the east strip, so
       a two-entry skid buffer lost words or limited the drain rate.
     - medium
     - Output FIFO of 8 words, reads issued against its free entries.
     - ``tb_bank`` +test=backpressure, +test=workload
   * - DR-04
     - IF inputs going straight into a partition end on its early clock
       pins, beyond the port-register window of sign-off.
     - high
     - Every top port but clocks and resets starts or ends at a top
       register next to its buffer. IF inputs are registered in the west
       strip.
     - signoff ``clocks`` and ``sdc`` at the top, both modes
   * - DR-05
     - A capture mode folded into ``func`` let the raw resets reach every
       flop through the synchroniser bypass.
     - high
     - ``func`` holds ``test_mode`` and ``scan_en`` at 0, ``shift`` at 1,
       and each mode has its own crossing entry.
     - signoff ``crossings`` in both modes at both levels
   * - DR-06
     - After a sample reset in mid-packet, the parser took the next word
       of the station's packet as a header.
     - high
     - ``cfg_first`` marks each packet's first word. After any reset the
       parser discards words until ``cfg_first``. Output packets start
       with a sync pattern and their length.
     - ``tb_bank`` +test=reset_sample, +test=reset_link, +test=reset_both;
       ``tests/unit/test_cfg_link.py``
   * - DR-07
     - One statistics packet for all partitions mixed epochs when markers
       were not simultaneous, and lost snapshots silently.
     - medium
     - One packet per partition, tagged with its epoch count. Snapshot
       held until read, overruns counted, minimum epoch stated.
     - ``tb_bank`` +test=markers, ``tb_if`` +test=overrun
   * - DR-08
     - A free-running frame counter counted the first marker after reset
       as a phase error in 15 of 16 starts.
     - medium
     - The first marker after reset sets the phase. Only later markers
       off that phase count.
     - ``tb_if`` +test=phase, ``tb_bank`` +test=reset_both
   * - DR-09
     - ``TUNERS`` of 3 or 5 against fixed channel counts and a fixed
       throughput limit.
     - medium
     - Packer and SRAM counts follow ``4 x TUNERS``, the limit is
       ``32 / TUNERS``, the outline is redone before freeze.
     - first synthesis cell count, ``runs/tuners.rst``
   * - DR-10
     - Metal1 and Metal5 are both horizontal, so a partition grid of only
       Metal5 straps reaches no rail.
     - high
     - Narrow vertical Metal4 straps in the partition, vertical TopMetal1
       at the top.
     - signoff ``grid`` and ``ir`` at both levels
   * - DR-11
     - An 87 um band channel with packers in it left under two rows of
       room once 40 um was kept free for pin access.
     - medium
     - Only the SRAM input and read-data registers stay in the band
       channel, widened to about 118 um. Packers sit in the spine strip.
     - top global route with no overflow
   * - DR-12
     - Counting all pins, the four-input rule removed the reset scan
       flops.
     - medium
     - The four-input rule covers combinational cells only. A test holds
       the script's output to the planned 23 cells.
     - ``tests/test_cell_list.py``, the cell audit of both netlists

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - A marker could apply a half-written change, such as a 32-bit NCO
       frequency written in two 16-bit halves with the marker between
       them.
     - high
     - Before the first shadow write to a partition after an arm, the
       parser cancels the arm and waits until the partition reports
       neither armed nor in flight. The station arms again after its
       writes.
     - ``tb_if`` +test=cancel, +test=transit, ``tb_bank`` +test=config,
       ``tests/unit/test_cfg_link.py``
   * - DR-14
     - After an off-phase marker, the rest of the block was sent with
       time stamps on a grid shifted by the restart.
     - high
     - A restart discards and counts the partly filled blocks of the
       partition's channels and starts new blocks at the new epoch with a
       new time stamp.
     - ``tb_bank`` +test=markers
   * - DR-15
     - Any change restarted the NCO phase of every channel, so a channel
       whose settings did not change lost its phase coherence.
     - medium
     - A change restarts the phase of a tuner only if its frequency was
       written or its restart bit set.
     - ``tb_if`` +test=config
   * - DR-16
     - The partition had no way to learn that its snapshot had been read,
       so it could not hold it.
     - medium
     - ``stat_valid`` and ``stat_done`` ports. The snapshot is locked when
       copied and unlocked by ``stat_done``. A marker during the lock
       counts an overrun.
     - ``tb_if`` +test=overrun, ``tb_bank`` +test=backpressure

Found in verification
---------------------

These cases came up while the benches and the four-state check ran on the
RTL. The plan was corrected as stated and the case became a test.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-17
     - An arm taken at a marker, then an off-phase marker within seven
       samples. The restart cut the frame that carried the apply bit, the
       FFT dropped it, the partition stayed in flight and the parser stopped
       reading the link until the next reset.
     - high
     - The restart carries the apply bit again, so the change lands at the
       restart.
     - ``tb_if`` +test=offphase, ``tb_bank`` +test=markers
   * - DR-18
     - Two markers closer than eight samples. The RTL lost the first
       marker's epoch with its cut frame, while the plan counted it.
     - low
     - The plan states that such a marker leaves no epoch behind, and the
       model follows it.
     - ``tb_if`` +test=cut, ``tb_bank`` +test=cut
   * - DR-19
     - A gated register starts with its random power-up value in a
       simulation whose synchronised reset is already low at time zero,
       because it sees no reset event and no clock.
     - medium
     - The clock gate opens while reset is asserted.
     - every bench run from a random start, ``tests/xprop``

Found in closure
----------------

These cases came up after both levels were first signed off (R1 and R9).
Each was fixed at its cause. The runs named are the whole sign-off runs of
the release runs M2, R13 (partition) and R14 (top), and M3, R16 and R17,
and the project's own checks on them.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - Rows reached the north and south edges at both levels, so the edge
       rails lay 0.22 um past the outline and the top's TopMetal1 straps
       0.63 um, over their via stacks. The abstracts' bloated obstructions
       reached past it too. No check looked.
     - medium
     - The rows start one row in from the north and south edges. The
       abstracts are clipped to their outline.
     - ``make outline`` on both levels' GDS and LEF, M2;
       ``tests/unit/test_outline_check.py``
   * - DR-21
     - The partition's abstract had no antenna figures. The top's antenna
       check left the partition inputs out, and the top put 472 diodes at
       partition pins without knowing what each needed.
     - medium
     - ``flow/lib/antenna_lef.py`` writes each pin's gate and diffusion
       area into both levels' abstracts, from the routed layout and the
       kit's LEF. The top's antenna repair works from them.
     - sign-off ``antenna`` at the top, R14, with no note;
       ``tests/unit/test_antenna_lef.py``
   * - DR-22
     - The top balanced its clock branches on global route, corrected by
       biases measured on two trees. Global route reads each clock net
       38% longer than detailed route, so every branch read late by its
       depth.
     - medium
     - The biases are gone. A clock ECO stage on the routed database
       measures every sink on extracted wires, moves the latest leaves,
       resizes slow buffers above them and pads the early sinks.
     - ``make clock-targets``, M2 (run record "Clock balance on the routed tree")
   * - DR-23
     - The partition's own clock spread, 0.35 ns, took half of the skew
       window across both levels.
     - medium
     - The partition's tree is routed on Metal3 and Metal4, and its leaves
       are balanced again on the routed database with pads and larger
       drivers.
     - ``flow/dbbc_if/latency.tcl`` and sign-off ``clocks``, R13 (run
       record "Partition clock tree balance")
   * - DR-24
     - Flat setup over both levels read 0.17 ns less than the partition's
       own sign-off. The flat check read the kit's newer cell Liberty,
       whose pin capacitance ranges load every stage more, while
       sign-off reads the flow platform's.
     - low
     - The flat check reads the Liberty that sign-off read, and also runs
       with the kit's, and both must pass.
     - ``make flat-timing``, M3 (run record "Flat setup margin"); in M2
       the run with the kit's Liberty missed hold by 0.035 ns, which
       DR-27 closes
   * - DR-25
     - Twelve mutants survived the benches: registers whose reset was
       removed, a saturation constant, the statistics timer and word, the
       FFT's valid and a load condition.
     - medium
     - A test-mode case resets with the sample clock stopped at both
       levels, and a bench check refuses channel output before the
       latency. The six mutants left have their argument in the test
       cases' notes.
     - sign-off ``mutants``, R13 and R14; ``tb/test_bench_checks.py``
   * - DR-26
     - The top's placement buffered the sample clock's port net as a long
       signal wire, and that buffer stayed inside the final clock tree.
     - low
     - Placement's detour buffers leave the clock ports' nets and the
       clock gates' outputs to the clock tree stage.
     - ``make audit``, M2, which refuses clock buffers from placement
   * - DR-27
     - Flat timing with the kit's cell Liberty missed hold by 0.035 ns at
       six of the top's IF input registers in M2, and sign-off's own hold
       margin there was 15 ps. The ECO chose the port budgets' reference
       register when it read the SDC, before it extracted the routed
       wires, and read those registers' hold 0.04 to 0.06 ns better than
       sign-off and flat timing did.
     - medium
     - The ECO reads the SDC after the extraction, as sign-off does, so
       that its hold margin of 0.05 ns applies to the registers' real
       reading. A further margin at the port registers put more hold
       buffers into the west strip than its routing took.
     - ``make flat-timing`` with both Liberties, M3 (run record "Closure
       for hand-off", runs E1 to E4)

Release 1.1
-----------

The plan of the channel enable ECO was reviewed against the requirements,
the plan and the release 1.0 RTL before the patch was written.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-28
     - The first plan stopped a disabled channel's writes at
       ``write_request`` in the packer. In the released netlist
       ``write_request``, ``sram_write`` and the word address have the same
       inputs in all four packers of a partition and are merged into one
       set of flops that drives four SRAMs. With ``0x09`` at
       ``16'hFFFD`` the patched RTL keeps channel (0,1)'s ``A_WEN`` high and
       its address on the read side, while an ECO on the shared flops
       writes the word into it, so the equivalence proof fails, or the ECO
       must clone about 120 flops and rewire 110 SRAM pins in the
       pin-access strips.
     - high
     - The write is stopped only at each channel's own ``sram_enable``
       register (``A_MEN``), through one gate beside it. The shared
       registers keep their release 1.0 function.
     - ECO sign-off ``equiv`` and ``rtl`` (R18); the ECO bench's
       neighbour case and the SRAM probe (``make eco-probe``)
   * - DR-29
     - The release was shown to repeat exactly only at eight threads, and
       the Makefile's default was four, so ``make signoff`` with no
       argument built a different top from the one that the ECO was
       written on.
     - medium
     - The flow's stages run at a pinned eight threads; ``THREADS`` sets
       only the checks.
     - ``[frozen]`` in the ECO sign-off, on the start database rebuilt by
       ``make signoff`` with no argument from a clean clone (M4). M4 showed
       the pin needed but not enough: the partition's routed clock round
       gave 51 nets other wires than in M3, and the top built on it
       differed and failed ``antenna`` and ``electrical`` (run record
       "make signoff from a clean checkout"; pending list)

Release 1.2
-----------

The repairs of the top were checked against the plan, the interface and
the reference model, and the repaired configuration link in a timing
simulation of its netlist with each reset swept across the other clock's
cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The first repair of the link's reset crossing still cleared the
       FIFO's words at once on ``lnk_rst_n``, while the sample side, whose
       reset now comes two ``smp_clk`` edges later, went on reading them.
       A parser that held a WRITE's header took a cleared word and wrote
       ``0x0000`` to ``0x09`` or to every partition.
     - high
     - The FIFO's words take no reset. The word that the link writes at
       the edge at which its reset lands lies past the write pointer,
       which that reset clears, so the sample side never reads it; the
       other words stay as the link accepted them until the sample side's
       reset arrives.
     - the reset sweep (``eco/top_repairs/reset_sweep``), bench runs
       ``reset_link`` and ``enable_repairs``
   * - DR-31
     - The release bench failed a transfer that ``cfg_ready`` took at the
       first ``lnk_clk`` edge after ``smp_rst_n`` fell. Only a clear of
       ``cfg_ready`` at any point of the ``lnk_clk`` cycle meets that, which
       is the fault being repaired.
     - medium
     - The plan lets ``cfg_ready`` fall within 3 ``lnk_clk`` cycles
       of a sample reset alone and drops the words taken in between. The
       patched bench allows the two edges of the synchroniser and offers
       such a word again after the reset.
     - bench runs ``reset_sample`` and ``reset_both``, the reset sweep
