Interface
=========

This is what you see at the ports of ``dbbc_bank`` and of the partition
``dbbc_if``, and in the registers behind them. The function behind the
ports is in :doc:`plan`. All sample-domain ports are sampled and driven on
the rising edge of ``smp_clk``, the link ports on the rising edge of
``lnk_clk``. Numbers are for ``TUNERS`` = 4 unless a formula is given.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``smp_clk``
     - in
     - 1
     -
     - sample clock, 120 MHz
   * - ``smp_rst_n``
     - in
     - 1
     - async
     - sample-domain reset, active low
   * - ``lnk_clk``
     - in
     - 1
     -
     - link clock, 62.5 MHz
   * - ``lnk_rst_n``
     - in
     - 1
     - async
     - link-domain reset, active low
   * - ``ifN_i``, ``ifN_q`` (N = 0..3)
     - in
     - 8 each
     - ``smp_clk``
     - IF sample, signed, one per cycle
   * - ``ifN_epoch``
     - in
     - 1
     - ``smp_clk``
     - epoch marker, high with the first sample of an epoch
   * - ``m_axis_tdata``
     - out
     - 32
     - ``smp_clk``
     - output stream data
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``smp_clk``
     - output stream valid
   * - ``m_axis_tlast``
     - out
     - 1
     - ``smp_clk``
     - last word of a packet
   * - ``m_axis_tready``
     - in
     - 1
     - ``smp_clk``
     - output stream ready
   * - ``cfg_data``
     - in
     - 16
     - ``lnk_clk``
     - configuration word
   * - ``cfg_first``
     - in
     - 1
     - ``lnk_clk``
     - first word of a configuration packet
   * - ``cfg_valid``
     - in
     - 1
     - ``lnk_clk``
     - configuration word valid
   * - ``cfg_ready``
     - out
     - 1
     - ``lnk_clk``
     - configuration word accepted
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test; bypasses the reset synchronisers
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

The IF inputs of sample ``n`` are registered in the top's input registers
and reach the partition one cycle later. The output stream follows the
AXI4-Stream rules: a word moves in a cycle with ``m_axis_tvalid`` and
``m_axis_tready`` both high, and once ``m_axis_tvalid`` is high,
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tvalid`` hold until that
cycle. The link uses the same rule: a word moves in a cycle with
``cfg_valid`` and ``cfg_ready`` high.

Configuration packets
---------------------

Packets are sequences of 16-bit words on the link. The first word of every
packet has ``cfg_first`` high, and every other word has it low.

.. list-table::
   :header-rows: 1

   * - Packet
     - Word 0 (``cfg_first`` = 1)
     - Word 1
   * - WRITE
     - ``{4'h1, target[3:0], addr[7:0]}``
     - data
   * - ARM
     - ``{4'h2, target[3:0], 8'h00}``
     - none

.. list-table::
   :header-rows: 1

   * - ``target``
     - Meaning
   * - 0 to 3
     - partition ``u_if0`` to ``u_if3``
   * - 4
     - all four partitions
   * - 8
     - top registers (WRITE only)

The low byte of an ARM is ignored. A packet with another opcode or target, a WRITE that a new ``cfg_first``
cuts short, and any word after a complete packet and before the next
``cfg_first`` are discarded.

The parser handles one packet at a time, in order:

* WRITE to a partition: if the partition was armed since its last write,
  the parser first sends a cancel and waits until the partition reports
  neither armed nor in flight. Then it writes the shadow register.
* ARM: the parser arms the partitions. Each takes the arm at its next
  marker.
* While any partition has a change in flight, the parser reads no word
  from the link. The link goes on accepting words until the FIFO is full.

Each ARM and each cancel holds the parser for 16 sample cycles, the round
trip of the register bus, and the parser takes one cycle for each word it
reads.

Partition registers
-------------------

All are shadow registers, written by WRITE packets and taken at a marker
after an ARM (see :doc:`plan`, Configuration). Reads are not supported; the
statistics packets return the measurements.

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Register
     - Reset
   * - ``0x00 + k`` (k = 0..15)
     - 11:0
     - ``coef[k]``, filter bank coefficient, signed
     - see :doc:`plan`
   * - ``0x10 + 4t``
     - 2:0
     - ``sel[t]``, subband of tuner t
     - t
   * - ``0x11 + 4t``
     - 15:0
     - ``freq[t][15:0]``, NCO frequency, low half
     - 0
   * - ``0x12 + 4t``
     - 15:0
     - ``freq[t][31:16]``, NCO frequency, high half
     - 0
   * - ``0x13 + 4t``
     - 10:0
     - ``thr[t]``, requantizer threshold
     - 16
   * - ``0x30``
     - ``TUNERS-1``:0
     - restart mask; a 1 requests a phase restart of tuner t in the next
       change
     - 0

Unused bits are ignored, and writes to other addresses are dropped. A write
to the restart mask sets the bits that are 1 and leaves the others. A write
to either half of ``freq[t]`` also sets restart bit t. Restart bits are
cleared when a change is applied, and a cancel leaves them set. Shadow
values written before a cancel stay, and join the next change, which
copies the whole shadow set.

Top registers
-------------

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Register
     - Reset
   * - ``0x00 + 2p``
     - 15:0
     - epoch preset of partition p, low half
     - 0
   * - ``0x01 + 2p``
     - 15:0
     - epoch preset of partition p, high half
     - 0
   * - ``0x08``
     - 3:0
     - epoch load; a 1 in bit p loads the preset into the epoch count of
       the epoch that starts at partition p's next marker. The bit clears
       when it is used. A write replaces all four pending bits, so a 0
       withdraws a pending load. A marker that the next one cuts short
       leaves the load for the marker that cuts it
     - 0
   * - ``0x09``
     - 15:0
     - channel enable, bit ``4p + t`` for tuner t < 4 of partition p
       (added in release 1.1). With ``TUNERS`` = 5, tuner 4 of each
       partition has no enable bit and is always enabled. With ``TUNERS`` =
       3, bits ``4p + 3`` are unused
     - ``16'hFFFF``

Top registers take effect as soon as they are written. Writes to other top
addresses are dropped. The top registers are reset by the sample-domain
reset only, so a link-domain reset leaves the channel enables as they are.

Channel enable
~~~~~~~~~~~~~~

Release 1.1 adds the channel enable, so that an observation that records
fewer than sixteen channels can stop the others and lower the formatter's
data rate. Each channel takes its enable bit at the first channel sample of
every block, including the first block after reset and the block that
starts after a cut block (see :doc:`plan`, Blocks). The bit then holds for
that whole block:

* A block that starts enabled is filled, written and sent exactly as in
  release 1.0, even if its bit is cleared while it fills.
* A block that starts disabled is not written to the channel's SRAM, is
  not sent and is not counted as discarded, whether it ends normally or is
  cut short.

Block positions, sequence numbers, epoch counts and sample offsets keep
counting through disabled blocks. A channel that is enabled again starts on
the same 2,048-sample grid as the other channels of its partition, with the
correct epoch count and offset, and its sequence number shows how many
blocks were not sent. The statistics packets are not changed by the enable:
state counts and power accumulators cover every channel, and the discard
counts only count enabled blocks. With all sixteen bits set, and with no
write to ``0x09`` at all, the bank behaves exactly as release 1.0.

Output packets
--------------

Every packet is a header of five 32-bit words and a payload, with
``m_axis_tlast`` on its final word.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - sync pattern ``32'hDBBC_A55A``
   * - 1
     - ``{type[7:0], tag[7:0], length[15:0]}``, length in words including
       the header
   * - 2
     - sequence number
   * - 3
     - epoch count
   * - 4
     - sample offset

Data packet: type ``8'h01``, tag ``8p + t`` for tuner t of partition p,
length 261. The sequence number counts the channel's blocks since reset,
discarded ones included. Words 3 and 4 give the epoch count and the sample
offset of the block's first channel sample. The payload is the block's 256
words, sample ``8w + s`` of the block in bits ``4s+3:4s`` of payload word
``w``.

Statistics packet: type ``8'h02``, tag ``p``, length ``7 + 10 x TUNERS``
(47). The sequence number counts the partition's statistics packets since
reset. Word 3 is the count of the epoch whose statistics follow, and word 4
is zero.

.. list-table::
   :header-rows: 1

   * - Payload word
     - Contents
   * - 0
     - ``{phase_errors[15:0], overruns[15:0]}``, counted since reset
       (saturating) and frozen when the snapshot is taken
   * - 1
     - channel samples in the epoch (32 bits, saturating)
   * - ``2 + 9t + c`` (c = 0..3)
     - tuner t, I state count of code c
   * - ``2 + 9t + 4 + c`` (c = 0..3)
     - tuner t, Q state count of code c
   * - ``2 + 9t + 8``
     - tuner t, power accumulator
   * - ``2 + 9 TUNERS + t``
     - tuner t, blocks discarded since reset, counted up to the reading of
       the packet (16 bits, saturating)

Partition ports
---------------

Every port but ``smp_clk``, ``smp_rst_n``, ``test_mode`` and ``scan_en``
is registered inside the partition next to its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``if_i``, ``if_q``, ``if_epoch``
     - in
     - 8, 8, 1
     - west
     - IF sample and marker
   * - ``ch_data``
     - out
     - 4 x ``TUNERS``
     - east
     - requantized samples, tuner t in bits ``4t+3:4t``
   * - ``ch_valid``
     - out
     - 1
     - east
     - high for one cycle with each set of channel samples, every 16
       cycles
   * - ``ch_epoch``
     - out
     - 1
     - east
     - with ``ch_valid``: first channel sample of an epoch
   * - ``ch_restart``
     - out
     - 1
     - east
     - with ``ch_epoch``: the epoch began at a restart
   * - ``reg_wr``
     - in
     - 1
     - east
     - write ``reg_wdata`` to shadow register ``reg_addr``
   * - ``reg_addr``
     - in
     - 8
     - east
     - register address
   * - ``reg_wdata``
     - in
     - 16
     - east
     - write data; with ``reg_apply``, bit 0 is 1 to arm and 0 to cancel
   * - ``reg_apply``
     - in
     - 1
     - east
     - arm or cancel; never in the same cycle as ``reg_wr``
   * - ``reg_status``
     - out
     - 2
     - east
     - ``{in_flight, armed}``
   * - ``stat_addr``
     - in
     - 6
     - east
     - snapshot word address
   * - ``stat_rdata``
     - out
     - 32
     - east
     - snapshot word at ``stat_addr`` of two cycles before
   * - ``stat_valid``
     - out
     - 1
     - east
     - a locked snapshot is waiting to be read
   * - ``stat_done``
     - in
     - 1
     - east
     - one-cycle pulse: the snapshot has been read and is unlocked
   * - ``smp_clk``, ``smp_rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - east
     - clock, reset (raw, synchronised inside), test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - north, south
     - scan chains

``stat_valid`` rises two cycles after the ``ch_epoch`` of the marker that
took the snapshot, and falls within 16 cycles of ``stat_done``. The snapshot words at ``stat_addr`` have the layout of payload words 0 to
``1 + 9 x TUNERS`` of the statistics packet. Other addresses read zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - packer write and arbiter read on one SRAM in one cycle
     - the write is done, the read waits one cycle
   * - statistics packet and data blocks waiting when the arbiter has read
       the last word of the current packet into its output buffer
     - statistics first, partitions in order 0 to 3, then data in
       round-robin order
   * - two channels with complete blocks
     - round-robin order, starting after the last channel sent. Channels
       take turns in tag order, and after reset the turn starts at tag 0
   * - marker and arm in one cycle at ``if_align``
     - the arm is taken
   * - marker and cancel in one cycle
     - the arm is taken and the cancel is ignored
   * - shadow write and a change in flight
     - cannot meet: the parser stops while a change is in flight
   * - shadow write and an armed partition
     - the parser cancels first (see Configuration packets)
   * - marker and ``stat_done`` in one cycle
     - ``stat_done`` acts first, so the marker takes a new snapshot
   * - marker while the snapshot is locked
     - no snapshot, the overrun count goes up
   * - epoch load write and a marker in one cycle
     - the marker uses the load bits as they were before the write, and
       the written bits wait for the following marker
   * - channel enable write and a channel's block start in one cycle
     - the block takes the old bit, and the new bit acts from the next
       block (release 1.1)
   * - statistics packets of several partitions
     - in partition order among those waiting when the arbiter has read
       the last word of the current packet into its output buffer. From
       one such moment to the next, the order follows the markers
   * - ARM on the link and a marker
     - the marker takes the arm if it comes 7 or more cycles after the ARM,
       and not if it comes 5 or fewer cycles after it
   * - cancel on the link (a WRITE to an armed partition) and a marker
     - the cancel wins if the marker comes 7 or more cycles after the
       WRITE, and the marker takes the arm if it comes 5 or fewer cycles
       after it
   * - epoch load write (``0x08``) on the link and a marker
     - the write counts for the marker if the marker comes at most 46
       cycles before the write, or after it, and not if it comes 48 or
       more cycles before it
   * - channel enable write (``0x09``) on the link and a block start
     - the block takes the new bit if its first channel sample comes at
       most 41 cycles before the write, or after it, and the old bit if it
       comes 43 or more cycles before it

In the last four rows, a packet on the link is placed at the ``lnk_clk``
edge at which its last word is accepted, and a marker or a channel sample
at its input edge (see :doc:`plan`, Latency). Cycles are ``smp_clk``
cycles, counted with the link FIFO otherwise empty and the parser idle. Between the two
fixed outcomes either can happen, because the FIFO's pointer synchroniser
can take one cycle more. The figures are for ``TUNERS`` = 4. The ARM and
cancel rows hold at every ``TUNERS``. The epoch load and channel enable
windows are one cycle longer for each tuner more and one cycle shorter for
each tuner fewer. At ``TUNERS`` = 3 their edges are 45 and 47 cycles for
the epoch load and 40 and 42 cycles for the channel enable, and at
``TUNERS`` = 5 they are 47 and 49 cycles and 42 and 44 cycles (run T1, run
record "Port timing at each TUNERS").
