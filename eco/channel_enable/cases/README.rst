Channel enable cases
====================

These cases test the channel enable register (top address ``0x09``) of
release 1.1 on the bank's testbench, as the patch ``tb.patch`` beside this
folder changes it. They use the record format of the bank cases (see "Test
cases", section "Bank cases") and are generated from the reference model by
``eco/channel_enable/gen_cases.py``. After a change to the model or to a
case, you regenerate them with::

   python3 eco/channel_enable/gen_cases.py

A run reads its case with ``+test=NAME +cases=eco/channel_enable/cases``.
Without ``+cases`` the testbench reads ``tests/cases/bank`` as before, so
the nine release runs are unchanged.

Enable writes
-------------

The model takes a WRITE to ``0x09`` at its send sample plus 40 samples. On
the testbench the register changes about 15 samples after the send sample,
and a block takes its enable 47 samples after the last input sample of its
first channel sample. Every write that is not aimed at a block start is
kept at least 400 samples away from every block start of every IF, and the
generator refuses a case that breaks this rule.

A write aimed at a block start is sent 35 samples after the last input
sample of the first channel sample of IF 1. The first markers of IF 0 to 3
are one sample apart, so the four IFs start their blocks in four
consecutive cycles. The model takes the outcome in which the channels that
the write changes send that block. Record ``0B`` (words: group, IF, tag,
sequence, direction, with direction 1 for a write that disables) names those
blocks, and the testbench accepts them sent or not, under three rules:

* the channels of one IF take the same enable;
* an IF that starts later never keeps the old enable when one that started
  earlier took the new one;
* at least one IF keeps the old enable and one takes the new, so the write
  landed inside the four cycles of block starts.

The lead of 35 samples was tuned on the testbench, whose clocks run at fixed
phases. The probe below confirms that both aimed writes change the register
at the very edge at which IF 0 takes its block start. IF 0 then keeps the
old enable for that block and IF 1 to 3 take the new one. An enable written
at the edge of a block start therefore acts from the next block, as an
epoch load written with a marker waits for the next marker.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``enable_blocks``
     - Four block periods at full rate. Channel (p, p) of every IF is off
       from before the first block after reset and is set again in the
       middle of that block. Channel (p, p + 1) is cleared and set again
       inside block 0, which changes nothing. IF 3 is off as a whole for
       block 1. Channel (p, p + 2) of every IF is cleared by a write aimed
       at the start of block 2 and set by one aimed at the start of block 3.
   * - ``enable_pressure``
     - ``m_axis_tready`` is low until 8,000 samples into block 2, so that
       block 0 waits. Channel (1, 2) is cleared while block 0 waits. A
       restart of IF 1 cuts block 1, and the next block fills and ends while
       block 0 still waits, which drops and counts it on the three channels
       that are on and neither sends nor counts it on channel (1, 2). All
       sixteen channels are then cleared and channel (2, 0) alone set. IF 2
       cuts a block with every channel off, and 1,505 samples later cuts a
       block with only (2, 0) on, at an off-phase marker that takes a
       configuration change. The next block of (2, 0) is sent whole. A
       second segment after a sample reset aims two snapshots of IF 3 at
       its statistics reader's wait (see Statistics spacing below).
   * - ``enable_resets``
     - ``0x5A5A`` is written, then ``lnk_rst_n`` is pulsed for 128 ns before
       the first marker, and block 0 is sent on exactly the eight channels
       that are on. ``smp_rst_n`` then comes in block 1, with those eight
       still off. In the next segment zero is written to the top addresses
       one bit away from ``0x09`` that are not in use (``0x0B``, ``0x0D``,
       ``0x19``, ``0x29``, ``0x49`` and ``0x89``), and block 0 is sent on all
       sixteen.

Throughput with all channels on is measured by the release ``workload``
run, which the ECO bench keeps. The discard counts of the statistics
packets are held to the bounds of the bank cases, so a block that is off
and counted as discarded fails the run.

Testbench changes
-----------------

``tb.patch`` adds the ``+cases`` folder, record ``0B`` with its check,
record ``0C`` with the statistics spacing check, and one fix. The release testbench ends a segment as soon as its sample count
reaches the segment's length, but it clears the count only at the first
sample of the next segment. When a segment was shorter than the end sample
of the one before, the main loop could see the old count and end the new
segment at once. The patch clears the count at the release of the reset.
No release case depends on this, and all nine give the same cycle counts
with and without it.

Statistics spacing
------------------

The partition may hold ``stat_valid`` high for up to 16 cycles after
``stat_done``, so the top's statistics reader must not look at it again
before those 16 cycles have passed, or it could send the same snapshot
twice. A snapshot taken in that wait is therefore requested only once the
wait ends. The partition in this bank drops ``stat_valid`` after 4 cycles,
so a shorter wait sends nothing twice here, and it shows at the ports only
as a statistics packet that starts sooner.

The second segment of ``enable_pressure`` holds a statistics packet of IF 3
with ``m_axis_tready`` low until the next snapshot of IF 3 is due. When
``m_axis_tready`` rises at the sample given by ``SPACING_LEADS`` after the
next marker, the held packet ends just before that snapshot, which then
comes inside the wait. No other packet is sent in that segment, because
IF 0 to 2 take only their first marker and no block completes.
Record ``0C`` (words: IF, least spacing, aimed packets) makes the testbench
measure, for every two statistics packets of that IF with
``m_axis_tready`` high between them, the cycles from the last word of the
first to the sync word of the next. It fails the run if a spacing is below
the least, and at the end of the segment if fewer packets than aimed came
at exactly the least, which shows that the snapshots landed in the wait.
A trial segment aimed 7 samples early fails with "IF 3: 0 statistics
packets came at the end of the reader's wait, expected 1".

The least spacing, 20 cycles, was measured on the RTL with the testbench,
as the lead of the aimed writes was. A sweep of the rise of
``m_axis_tready`` from 8 samples before to 8 samples after the marker gave
the spacings below. Leads of 6 and more leave the held snapshot locked at
the marker, and the run then fails on a missing epoch, as it must.

.. list-table::
   :header-rows: 1

   * - Lead (samples)
     - Spacing, patched RTL (cycles)
     - Spacing, reader waiting 8 cycles (cycles)
   * - -8 to -5
     - 24 to 21
     - 24 to 21
   * - -4
     - 20
     - 20
   * - -3 to 5
     - 20
     - 19 to 12

The case uses leads of -1 and 2, which put the snapshot 3 and 6 cycles
before the end of the wait. The check rests on the bank's fixed latency
from ``stat_done`` to the ports. A change of the RTL that moves that
latency moves the least spacing too, and the run then fails until the
case is measured again.

Release bench on the patched RTL
--------------------------------

The locked testbench ``tb/tb_bank.sv``, unchanged, was built on the patched
RTL with Verilator 5.046 (``-DFUNCTIONAL``, the kit's SRAM model) and run on
the nine release cases. It is not an extra bench of the sign-off
configuration, because it would repeat 17 seconds of runs in every mutant.

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Cycles
   * - ``workload``
     - BENCH PASS, 8.0000 cycles per payload word
     - 105,525
   * - ``config``
     - BENCH PASS
     - 38,825
   * - ``backpressure``
     - BENCH PASS
     - 112,025
   * - ``reset_sample``
     - BENCH PASS
     - 71,589
   * - ``reset_link``
     - BENCH PASS
     - 47,025
   * - ``reset_both``
     - BENCH PASS
     - 37,776
   * - ``markers``
     - BENCH PASS
     - 50,525
   * - ``cut``
     - BENCH PASS
     - 12,525
   * - ``bypass``
     - BENCH PASS
     - 38,897

SRAM probe
----------

The SRAM of a channel that is off cannot be seen at the ports, because the
partition's channels share the write strobe and address after synthesis and
only ``A_MEN`` keeps the write out. The probe in ``probe/`` wraps the
testbench, runs ``enable_blocks`` and reads the SRAM pins and contents
through the hierarchy. It opens a window at every block start of an IF and
closes it at the next, which holds every write of that block. A block is
off when the case has no record of it on that channel while another
channel completes it. In the window of such a block, ``A_MEN`` must be low
in every cycle with ``A_WEN`` high, the channel's 512 words must be the
same at both ends, and ``A_WEN`` must be high in at least 250 cycles, so
that the shared strobe is seen to run. A block aimed by a write that the
bench accepts sent or not is judged in the same way at the end of the run,
if it was not sent. On RTL with the register the probe also checks that
both aimed writes change the register at the edge of a block start. You
run it with::

   python3 eco/channel_enable/probe/run_probe.py

.. list-table::
   :header-rows: 1

   * - RTL
     - Result
   * - patched copy
     - PROBE PASS; 8 blocks off by the case, block 0 of channels (0, 0),
       (1, 1), (2, 2) and (3, 3) and block 1 of IF 3, and 4 aimed blocks
       not sent, block 2 of (1, 3), (2, 0) and (3, 1) and block 3 of (0, 2),
       each with ``A_WEN`` in 256 cycles, ``A_MEN`` low in each and its
       contents kept, so every channel that is off in the case is covered;
       both aimed writes at the edge of IF 0's block start
   * - release 1.0 (``--rtl rtl --expect-fail``)
     - PROBE FAIL A_MEN of channel (0, 0) is 1 with A_WEN at sample 969,
       while its block 0 is off

Faults planted in the patched RTL
---------------------------------

Each fault below was planted in a copy of the patched RTL, and the three
cases were run on it with the ECO bench (Verilator, seed 1).

.. list-table::
   :header-rows: 1

   * - Fault
     - First failure
   * - ``active`` never takes the enable
     - ``enable_blocks``: channel 0 sent block 0, which the model does not
       have
   * - ``active`` follows the enable in every cycle
     - ``enable_blocks``: channel 0 sent block 0, which the model does not
       have
   * - ``active`` takes the enable one cycle after the block start
     - ``enable_blocks``: aimed write 0 landed outside the block starts,
       all IFs took the new enable
   * - a block that is off is kept for sending
     - ``enable_blocks``: channel 0 sent block 0, which the model does not
       have
   * - a block that is off is counted as discarded
     - ``enable_pressure``: channel 10 discards 2, expected 1
   * - the enable register resets to ``16'hFFFE``
     - ``enable_pressure``: channel 0 discards 0, expected 2;
       ``enable_resets``: channel 0 block 0 never sent
   * - the register decodes only address bits 3:0
     - ``enable_resets``: channel 0 block 0 never sent
   * - ``A_MEN`` not gated by ``active`` (the release 1.0 form)
     - no case fails; the probe fails, as on the release 1.0 RTL
   * - the statistics reader of IF 3 waits 8 cycles after ``stat_done``
       instead of 16 (bit 3 of its timer inverted before the decrement)
     - ``enable_pressure``: statistics of IF 3 sent 17 cycles after the
       previous one, within the reader's wait of 20

Mutants that no case catches
----------------------------

Sign-off draws the same mutants from the patched RTL as from the release,
apart from the lines that the patch touched. Three of its survivors are
those of the release (the sample count saturating at ``32'hFFEFFFFF``,
``u_if2.reg_wdata_pin`` never reset and the statistics word register of the
arbiter), for the reasons given in "Test cases", section "Mutants that no
case catches". The release's fourth, bit 3 of the statistics timer of IF 3
inverted in ``timer[p] - 5'd1`` (``stats.sv`` line 187), shortens the
reader's wait to 8 cycles, and the statistics spacing check of
``enable_pressure`` now catches it ("statistics of IF 3 sent 17 cycles
after the previous one, within the reader's wait of 20"). One survivor is
new:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no case shows it
   * - ``A_MEN`` of the SRAM of channel (3, 0) stuck at 1
       (``sram_512x32.sv`` line 13)
     - The macro is then enabled in every cycle, so it writes whenever the
       shared ``sram_write`` is high, also while its channel's block is
       off. Those writes go to the half that the packer fills, at the
       address of the word being packed. That half is never read before
       the next enabled block has written all 256 of its words, because a
       block that is off is never made ready and the half only changes
       when a block is kept. A read in a cycle without a write reads the
       address that the arbiter drives, as the gated pin would, and the
       band multiplexer passes the word only when the arbiter selects the
       channel. Nothing reaches the ports. This is the hazard of the shared
       write strobe that the design review raised, and the SRAM probe
       checks it on every channel that is off in ``enable_blocks``, channel
       (3, 0) among them.
