Top repair cases
================

These cases test three repairs of the top on the bank's testbench, as the
patch ``tb.patch`` beside this folder changes it after the channel enable's
``tb.patch``: the epoch count that a statistics packet carries, the epoch
load register's replacement of pending bits, and an epoch load write that
meets a marker. They use the record format of the bank cases (see "Test
cases", section "Bank cases") and are generated from the reference model by
``eco/top_repairs/gen_cases.py``. After a change to the model or to a case,
you regenerate them with::

   python3 eco/top_repairs/gen_cases.py

A run reads its case with ``+test=NAME +cases=eco/top_repairs/cases``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``stats_epoch``
     - IF 0 takes its first marker at sample 800, an on-phase marker 1,200
       samples later, a second one 64 samples after that and an off-phase
       marker 8 samples later, then two on-phase markers 1,024 samples apart.
       IF 1 to 3 take their first marker only. The 64-sample epoch's
       snapshot is taken just after the packet of the epoch before it has
       released the snapshot, while the statistics reader still waits, and
       the off-phase marker then moves the time base on. Its packet must carry
       epoch count 1 and 4 channel samples. The case allows that packet to be
       lost as an overrun, and the next packet must then count it.
   * - ``load_replace``
     - The eight epoch presets (partition p: ``0x8000`` and ``0x1111 x
       (p + 1)``) and then ``0x000F``, ``0x0000`` and ``0x0002`` to ``0x08``
       are written back to back between two markers. Only IF 1 loads
       ``0x80002222`` at its next marker, and IF 0, 2 and 3 count on, in the
       statistics packets and in the headers of block 1.
   * - ``load_meeting``
     - Two epoch load writes aimed at the markers of the four IFs, which come
       one sample apart: ``0x000F`` with no load pending, and ``0x0000``
       with all four pending. Every IF loads other presets two markers after
       each meeting, so that the outcomes count on alike from there.
   * - ``link_replay``
     - A link reset alone while the FIFO is empty, after 13 words (modulo
       16) since the segment's start, the last eight of which are a write
       of ``0x0000`` to ``0x09``, a write of ``0xFFFF`` and two writes to the
       unused top address ``0x0B``. The second blocks, which start after the
       reset, must all be sent.
   * - ``enable_repairs``
     - ``load_meeting``, the two segments of the channel enable's
       ``enable_resets``, ``stats_epoch``, ``load_replace`` and
       ``link_replay`` in one run, with a sample reset between them, since
       sign-off takes at most twelve bench runs. ``load_meeting`` goes
       first, at the clock phases for which its lead was tuned; placed
       fifth, its writes landed outside the markers.

Epoch load meeting a marker
---------------------------

A marker that meets an epoch load write uses the bits as they were before
the write, and the written bits wait for the following marker. The ports
cannot show the cycle in which a write reaches the time base, so the case
aims each write into the four cycles in which the IFs' markers reach it,
and the testbench accepts either outcome on each IF under three rules:

* all snapshots of one IF that the write decides follow one outcome;
* an IF whose marker comes later never keeps the old bits when one whose
  marker came earlier took the new;
* at least one IF keeps the old bits and one takes the new, so the write
  landed among the markers.

The model takes the write after all four markers (the old bits). Record
``0D`` (words: group, IF, snapshot number, epoch count) gives the epoch
count of each snapshot that differs when the model takes the write before
all four markers (the new bits). The generator refuses an aimed write that
would change a block header, so only statistics packets carry the outcome.

The write is sent 40 samples after the marker of IF 1. The lead was tuned on
the testbench, whose clocks run at fixed phases: leads of 39 to 42 split the
IFs, 38 and less give all IFs the new bits and 43 and more the old. With a
lead of 40, both writes reach the time bases in the cycle of IF 0's marker,
which was confirmed once by printing the time base's write and marker inputs
in a copy of the repaired RTL. IF 0 then keeps the old bits and IF 1 to 3
take the new: IF 0 loads at the marker after the first meeting and at the
second meeting itself.

Testbench changes
-----------------

``tb.patch`` adds record ``0D``, the search of statistics packets for the
other epoch count, and the check of the outcomes at the end of a segment.
Cases without record ``0D`` run as before.

RTL before the repairs
----------------------

Each case was run on the channel enable RTL without the top repairs, with
Verilator 5.046 (``-DFUNCTIONAL``, the kit's SRAM model, seed 1).

.. list-table::
   :header-rows: 1

   * - Case
     - Before the repairs
     - After the repairs
   * - ``stats_epoch``
     - BENCH FAIL statistics of IF 0 epoch 2 not expected
     - BENCH PASS, 6,669 cycles
   * - ``load_replace``
     - BENCH FAIL statistics of IF 0 epoch -2147479279 not expected
       (``0x80001111``)
     - BENCH PASS, 72,861 cycles
   * - ``load_meeting``
     - BENCH FAIL aimed epoch load 1: landed outside the markers, all IFs
       took the old bits
     - BENCH PASS, 15,637 cycles

Before the repairs, the first meeting splits the IFs as after them, because
a write of 1 was already kept for the following marker. The second cannot
withdraw the pending loads, so every IF loads.

TUNERS 3 and 5
--------------

One testbench top cannot build the bank at more than one ``TUNERS`` value,
so ``tests/tuners/run_tuners.py`` builds the recorder in ``tuners/`` around
the bank at ``TUNERS`` 3, 4 and 5 with Verilator and checks the output
stream. You run it on the RTL folder of a patched copy::

   python3 tests/tuners/run_tuners.py --rtl DIR/rtl

The recorder drives white noise on every IF, on-phase markers every 1,024
samples and ``m_axis_tready`` high for 46,000 samples, and writes the
channel enable before the first marker when it is asked to. Every run must
send valid packets of the lengths that its ``TUNERS`` gives, and every
statistics packet must hold 64 channel samples, with each tuner's I and Q
state counts adding up to that.

.. list-table::
   :header-rows: 1

   * - ``TUNERS``
     - Write to ``0x09``
     - Check
   * - 3
     - ``0x000F``
     - data packets of tags 0, 1 and 2 only
   * - 3
     - ``0x0F0F``
     - data packets of tags 0, 1, 2, 16, 17 and 18 only
   * - 5
     - none
     - data packets of all twenty tags, and every block of tags 4, 12, 20
       and 28 with a payload that is not all zero
   * - 4
     - none, and ``0x5A5A``
     - the stream the same, word for word and cycle for cycle, as that of
       release 1.1 (the released RTL with the channel enable patch)

With ``--expect-fail`` the runner exits 0 only if a check fails. On the RTL
before the repairs it reports tags 0, 1, 2 and 8 for ``0x000F``, tags 0,
1, 2, 8, 18, 24, 25 and 26 for ``0x0F0F``, no blocks of tags 25 to 28,
all-zero payloads of tags 4, 12 and 20, and tuner 4's state counts at zero
in every statistics packet.

Mutants
-------

``link_replay`` was added for a survivor of sign-off's mutant draw: the first
stage of the synchroniser that brings ``lnk_rst_n`` into the sample clock
stuck at 1. The sample side then never takes a link reset alone, its read
pointer stays where it was while the link side's write pointer clears, and
it reads the FIFO's words past its read pointer once more. The FIFO's words
take no reset, so those are the last words that the link accepted. With 13
words since the start, three are read again: the write that turned every
channel off and the header of the one after it, so that every channel stays
off. On a copy of the repaired RTL with that stage stuck at 1 the run fails
with ``BENCH FAIL channel 0 block 1 (last sample 66327) never sent``; on the
repaired RTL it passes.

The other survivors of the draw are those of the earlier releases, with the
arguments given in "Test cases", section "Mutants that no case catches", and
in the channel enable's cases: the sample count saturating,
``u_if2.reg_wdata_pin`` never reset, the load condition of the arbiter's
statistics word, and ``A_MEN`` of the SRAM of channel (3, 0) stuck at 1.

