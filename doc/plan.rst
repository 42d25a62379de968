Cattolica-DBBC channel bank
===========================

The channel bank is the digital baseband converter of the VLBI backend
chip. It takes four complex IF streams of 120 Msps from the ADC capture
block, splits each into eight 15 MHz subbands, tunes ``TUNERS`` channels of
7.5 MHz out of each IF, requantizes them to two bits, packs every channel
into 1 KB blocks and sends the blocks, with their time stamps and the
statistics, to the formatter on one 32-bit AXI4-Stream. It is built on IHP
SG13G2 with the approved subset of the standard cells, in two levels: the
IF partition ``dbbc_if``, hardened once and placed four times (``u_if0`` to
``u_if3``), and the top ``dbbc_bank``, which holds the sixteen SRAMs.

Ports, registers and packet formats are in :doc:`interface`. This document
gives the function, the numbers that verification needs, the floorplan and
the clocking.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TUNERS``
     - 4 (3 to 5 allowed)
     - tuner channels per IF
   * - channels
     - 4 x ``TUNERS`` = 16
     - one SRAM and one packer each
   * - ``smp_clk``
     - 120 MHz (8.333 ns)
     - sample clock, one sample per IF per cycle
   * - ``lnk_clk``
     - 62.5 MHz (16.0 ns)
     - configuration link clock, asynchronous to ``smp_clk``

Signal processing
-----------------

All arithmetic is two's complement integer arithmetic. ``floor(a / 2^k)`` is
an arithmetic shift right. ``sat(v, w)`` limits ``v`` to the range of a
``w``-bit signed word, ``[-2^(w-1), 2^(w-1) - 1]``. The reference model in
``model/`` computes exactly these formulas, and the RTL must match it bit
for bit.

Frames and markers
~~~~~~~~~~~~~~~~~~

A frame is eight consecutive input samples of one IF. The sample that
carries an epoch marker starts frame 0 and has branch index 0. Frames are
numbered ``m = 0, 1, 2, ...`` from the last restart, and the sample of
frame ``m`` with branch index ``b`` is ``x[8m + b]``, counted from the
marked sample. Samples before the marked sample keep their place in the
input stream (``x[-1]`` is the sample before it).

* The first marker after a sample-domain reset is a restart.
* A later marker whose sample has branch index 0 of an even frame, so a
  multiple of 16 samples after the last restart, is on phase. It ends an
  epoch and starts the next one without disturbing the frame.
* A later marker at any other place is off phase. It is a restart, and it
  is counted as a phase error.

A restart makes the marked sample branch 0 of frame 0, clears the halfband
delay lines of every tuner to zero, sets every NCO phase to zero, and drops
the statistics of the epoch that it cuts short (no snapshot is taken, see
Statistics). The frame that the restart cuts short yields no output.

Two markers must be at least 1,024 samples apart (the minimum epoch). A
shorter epoch is still processed, and its statistics may be lost as an
overrun. A marker that the next marker follows within seven samples leaves
no epoch behind: its frame 0 is cut short, so it takes no snapshot, adds
nothing to the epoch count and marks no channel sample, although it still
sets the frame and counts as a phase error if it was off phase itself. The
marker that cuts it is a restart, and a change taken at the cut marker
lands at the restart.

Polyphase filter bank
~~~~~~~~~~~~~~~~~~~~~

The prototype filter has 32 taps ``h[p]``, ``p = 0..31``, symmetric, so
``h[p] = h[31 - p]``. Its 16 programmable coefficients are
``coef[0..15]``, 12-bit signed, with ``h[p] = coef[min(p, 31 - p)]``.

For every input sample ``n`` (complex, ``x = xi + j xq``, 8-bit signed
parts) the filter makes one branch output, with ``b = n mod 8``::

   si[n] = sum over t = 0..3 of h[8t + 7 - b] * xi[n - 8t]
   sq[n] = sum over t = 0..3 of h[8t + 7 - b] * xq[n - 8t]
   yi[n] = sat(floor(si[n] / 2^9), 12)
   yq[n] = sat(floor(sq[n] / 2^9), 12)

The branch outputs ``y[8m + 0 .. 8m + 7]`` form frame ``m`` of the FFT
input. The coefficient set that frame ``m`` uses is the one active for that
frame (see Configuration). Input samples before the first sample after
reset are zero.

Reset values of ``coef[0..15]``::

   -5, -18, -38, -67, -100, -124, -117, -57,
   77, 295, 590, 942, 1310, 1648, 1907, 2047

These are a 32-tap Hamming-windowed sinc with its cut-off at one subband,
scaled to a peak of 2047.

FFT
~~~

Each frame of eight branch outputs ``y[0..7]`` (12-bit complex) gives eight
subband samples ``X[0..7]`` (12-bit complex), in three radix-2
decimation-in-frequency stages with a scaling of one half in each. For a
stage of span ``s`` (4, 2, then 1) and each pair ``(a, c) = (v[k], v[k+s])``
inside a group of ``2s``::

   top    = floor((a + c) / 2)                 (each part)
   d      = floor((a - c) / 2)                 (each part)
   bottom = sat(twiddle(d, r), 12)             (each part)

``r`` is the position of ``k`` in its group (0 to ``s - 1``), and the
twiddle is ``W8^(r * 4 / s)``:

.. list-table::
   :header-rows: 1

   * - exponent
     - ``twiddle(d)`` (real part, imaginary part)
   * - 0
     - ``(dr, di)``
   * - 1
     - ``(floor((dr + di) * 181 / 256), floor((di - dr) * 181 / 256))``
   * - 2
     - ``(di, -dr)``
   * - 3
     - ``(floor((di - dr) * 181 / 256), floor(-(dr + di) * 181 / 256))``

Here ``181 / 256`` stands for ``1 / sqrt(2)``. Products are exact before the
floor, so ``floor(v * 181 / 256)`` is ``floor((181 v) / 2^8)``. After the
third stage, position ``k`` holds subband ``bitreverse3(k)``. The FFT
returns the subbands in natural order, so ``X[k]`` is the subband at
``k`` x 15 MHz (``k = 4`` is the band at the Nyquist frequency).

Tuners
~~~~~~

Tuner ``t`` (``t = 0 .. TUNERS - 1``) has a subband select ``sel[t]`` (0 to
7), a 32-bit NCO frequency word ``freq[t]`` and a 32-bit phase
accumulator ``phase[t]``. In frame ``m`` it uses the phase ``phase_m`` and
then adds ``freq`` (modulo 2^32). A restart sets ``phase_0 = 0``. A
configuration change at an on-phase marker of frame ``M`` sets
``phase_M = 0`` for the tuners that the change restarts (see
Configuration). The other tuners go on with ``phase_M = phase_(M-1) +
freq_old``.

Sine table. ``Q[k] = floor(511 * sin(2 pi k / 256) + 0.5)`` for
``k = 0..64`` (``Q[0] = 0``, ``Q[64] = 511``). For an 8-bit phase ``p``
with quadrant ``p[7:6]`` and ``k = p[5:0]``::

   sin8(p) =  Q[k]        quadrant 0
              Q[64 - k]   quadrant 1
             -Q[k]        quadrant 2
             -Q[64 - k]   quadrant 3
   cos8(p) = sin8((p + 64) mod 256)

The mixer takes ``p = phase_m[31:24]``, ``C = cos8(p)``, ``S = sin8(p)``
(10-bit signed) and the selected subband sample ``X = X[sel]`` of frame
``m``::

   zi[m] = sat(floor((Xi * C - Xq * S) / 2^9), 12)
   zq[m] = sat(floor((Xi * S + Xq * C) / 2^9), 12)

The halfband filter has 15 fixed taps
``hb = (-4, 0, 18, 0, -70, 0, 312, 512, 312, 0, -70, 0, 18, 0, -4)``, and
decimates by two. Channel sample ``j`` of a tuner is made from frames up to
``2j``::

   ci[j] = sat(floor((sum over i = 0..14 of hb[i] * zi[2j - i]) / 2^10), 12)
   cq[j] = sat(floor((sum over i = 0..14 of hb[i] * zq[2j - i]) / 2^10), 12)

``z[m]`` for ``m < 0`` is zero, because a restart clears the delay lines.
Channel sample ``j`` is the first sample of its epoch when frame ``2j``
starts with a marker.

Requantizer
~~~~~~~~~~~

Each channel has an 11-bit threshold ``thr[t]`` (0 to 2047). Each part
``v`` of a channel sample gives a 2-bit code::

   code(v) = 0   if v < -thr
             1   if -thr <= v < 0
             2   if 0 <= v < thr
             3   if v >= thr

The channel's 4-bit sample is ``{code(ci), code(cq)}`` (I code in bits 3:2).
The codes are offset binary, from the most negative level (0) to the most
positive (3). The reset value of every threshold is 16.

Statistics
~~~~~~~~~~

For every channel sample, the requantizer adds one to the state counter of
its I code and to that of its Q code, and adds
``floor((ci * ci + cq * cq) / 16)`` to the channel's power accumulator.
State counters are 24 bits and the power accumulator 32 bits, all
saturating at their largest value. An epoch's counts start with the first
channel sample of the epoch and end before the first sample of the next.

At an on-phase marker, the counts of the epoch that ends are copied to the
snapshot registers, and counting restarts from zero. The snapshot is then
locked until the top signals that it has read it (``stat_done``). A marker
that arrives while the snapshot is locked counts as an overrun, and the
counts of the epoch that it ends are lost. A restart takes no snapshot,
counts no overrun and leaves a locked snapshot locked. The first marker
after reset starts counting.

The top releases the snapshot when it has read the last snapshot word
(payload word ``1 + 9 x TUNERS``) into its output buffer, so the snapshot
stays locked while its packet waits on a stalled stream. A marker is an
overrun if its input edge (see Latency) comes 49 or more cycles before the
release, and not if it comes 48 or fewer cycles before it. At ``TUNERS`` =
4 the release comes after the transfer of the packet's 14th-last word and
before that of its 5th-last word. Seen from the ports, a marker 49 or more
cycles before the transfer of the 14th-last word is therefore an overrun,
and a marker no more than 48 cycles before the transfer of the 5th-last
word, or later, is not.

Latency
~~~~~~~

Latency is counted at the partition's ports, from the cycle in which the
newest input sample of a channel sample (the last sample of frame ``2j``)
is in the partition's input register to the cycle in which its 4-bit
sample is on ``ch_data`` with ``ch_valid``. The filters' group delay is not
counted, because it lies in the formula. The limit is 64 cycles, and the
latency is the same for every channel, because all ``TUNERS`` channels of
one partition leave in the same cycle.

An input sample's input edge is the ``smp_clk`` edge at which it is on the
bank's IF pins, and a channel sample's input edge is that of its newest
input sample. With the stream idle, a data packet's first word is valid on
the stream 58 cycles after the input edge of its block's last channel
sample, and a statistics packet's first word 66 cycles after the input edge
of its marker, in every partition. These figures are for ``TUNERS`` = 4.
Both latencies are one cycle longer for each tuner more and one cycle
shorter for each tuner fewer, so they are 57 and 65 cycles at ``TUNERS`` =
3 and 59 and 67 cycles at ``TUNERS`` = 5 (run T1, run record "Port timing
at each TUNERS").

Configuration
-------------

Every configuration register has a shadow copy, which the link writes, and
an active copy, which the datapath uses. A change is made in three steps:

1. The station writes the shadow registers.
2. It arms the partition with an ARM packet.
3. At the partition's next marker, ``if_align`` takes the arm and sends an
   apply bit down the pipeline with the marked sample. Each stage copies
   its shadow registers to its active ones as the apply bit passes it, so
   the change takes effect exactly at the marked sample: from frame 0 for
   the filter bank and the tuners, and from the epoch's first channel
   sample for the requantizer.

The arm is sampled only in the cycle of a marker. While a change is in
flight, the parser reads no more words from the link, so no shadow register
changes while a change moves through the pipeline. The partition reports
the change in flight on ``reg_status`` until the apply bit has left
``requant``, 55 cycles after the marker's input edge at ``TUNERS`` = 4,
54 cycles at ``TUNERS`` = 3 and 56 cycles at ``TUNERS`` = 5 (run T1). If
the next marker cuts the marker's frame short, these cycles count from the
input edge of the marker that cuts it.

A change is applied whole or not at all. Before the first shadow write to
a partition after an ARM, the parser sends a cancel to that partition and
waits until its status shows neither armed nor in flight. Either the
cancel came first and the arm is dropped, or the marker came first and the
change has fully left the pipeline. The station arms again after its
writes.

A change restarts the NCO phase of tuner ``t`` only if it contains a write
to ``freq[t]`` (either half) or a write of 1 to bit ``t`` of the restart
register. Other tuners keep their phase running.

Top
---

Blocks
~~~~~~

Each channel packs eight 4-bit samples into a 32-bit word, the first
sample in bits 3:0. A block is 256 words (2,048 channel samples, 1 KB). A
channel's SRAM holds two blocks: words 0 to 255 and 256 to 511. The packer
fills one half while the arbiter sends the other. A half counts as sent once
the arbiter has read its last word into the output buffer.

* After reset, a channel's first block starts with the first channel sample
  of its partition's first epoch.
* A block is started by its first sample. It carries the epoch count and
  the sample offset of that sample, and the channel's block sequence number, which counts every
  block started since reset, including discarded ones.
* When a block is complete and the other half has not been sent yet, the
  complete block is discarded and counted, and the next block is written
  into the same half. With ``m_axis_tready`` high no block is discarded.
* A restart of a partition discards the partly filled blocks of its
  channels (counted as discards; an empty block is not counted) and starts new blocks at the first channel
  sample of the new epoch.
* From release 1.1, a channel takes its bit of the channel enable register
  at the first sample of each block (see :doc:`interface`, Channel
  enable). A block that starts disabled still counts in the sequence
  numbers and the block grid, but it is not written, not sent and not
  counted as a discard, and a restart that cuts it counts no discard
  either.

Epochs and time stamps
~~~~~~~~~~~~~~~~~~~~~~

``timebase`` keeps, for each partition, the epoch count and the sample
offset (channel samples since the first sample of the epoch). The first
epoch after reset has count 0, and every marker adds one. A write to the
epoch preset registers with the load bit set makes the epoch that starts at
the partition's next marker take the preset value.

Arbitration
~~~~~~~~~~~

The arbiter sends one packet at a time, and packets never interleave. It
takes the next packet when it has read the last word of the current one
into its 8-word output buffer, up to nine words before that word leaves on
the stream. A statistics packet waiting then goes first (partitions in
order 0 to 3), then the data channels with a complete block in round-robin
order, starting after the last channel sent. Channels take turns in tag
order, and after reset the turn starts at tag 0. If no packet waits, the
first packet to become ready goes next.

Rates
~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - payload rate, ``TUNERS`` = 4
     - 16 x 7.5 Msps x 4 bit = 480 Mbit/s, one word per 8 cycles
   * - block period
     - 2,048 channel samples = 32,768 cycles
   * - throughput limit
     - 32 / ``TUNERS`` cycles per payload word
   * - minimum epoch
     - 1,024 input samples

The throughput is measured over whole block periods with
``m_axis_tready`` high, as cycles per payload word.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchroniser in its own domain. The configuration FIFO and the packet
framing take their own side's reset at once. The other domain's reset
reaches them through a two-flop synchroniser, so it asserts and releases
there on an edge of that side's clock. The FIFO's words take no reset, so
that after a link reset alone the sample side reads only words that the
link accepted until its own reset arrives. ``test_mode`` bypasses the
synchronisers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``smp_rst_n``
     - Every sample-domain register returns to its reset value, including
       the configuration, the time base and the packers. Blocks in progress
       are dropped. ``m_axis_tvalid`` is low during the reset. The
       configuration FIFO is emptied on both sides. Alone, it makes
       ``cfg_ready`` fall within 3 ``lnk_clk`` cycles, and words that the
       link takes in between are dropped with the packet in progress.
   * - ``lnk_rst_n``
     - The configuration FIFO is emptied on both sides and a packet in
       progress is dropped. A packet whose last word the parser has read is
       completed, and one of which it holds only the first word is dropped.
       The datapath and the configuration it holds are not touched.

``cfg_ready`` stays low until both domains are out of reset. After either
reset the parser discards words until one with ``cfg_first``. A port
accepts no transfer while the logic behind it is in reset. Samples and
markers on the first two rising edges of ``smp_clk`` after ``smp_rst_n``
rises are ignored. A release close to an edge can move this by one edge.

Each reset must be held low for at least 8 ``lnk_clk`` cycles (128 ns).
A link reset reaches the sample side in three ``smp_clk`` edges at most,
and a sample reset reaches the link side in three ``lnk_clk`` edges at
most (48 ns), so the FIFO and the framing are cleared on both sides before
either reset ends, with margin.

Floorplan
---------

The bank is a landscape rectangle of aspect ratio 1.6, north up. The four
partitions stand in a column along the west edge (``u_if0`` north to
``u_if3`` south), each facing its band of four SRAMs across the spine
strip. Samples move west to east through every partition, so the IF pins
face the west strip and the channel pins face the spine.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
     - Size
   * - west strip
     - IF port buffers and input registers, the clock pin
     - 30 um
   * - partition column
     - ``u_if0`` to ``u_if3``, 30 um channels between them
     - partition width
   * - spine strip
     - clock spine, register bus drivers, the 16 packers beside the
       ``ch_`` pins
     - 100 um
   * - SRAM field
     - one band per partition: the north pair R0 with pins facing south,
       the south pair MX with pins facing north
     - 2 x 416.64 + 30 um
   * - band channel
     - SRAM input and read-data registers only, 40 um free along each pin
       row
     - band pitch minus 2 x 191.34 um
   * - east strip
     - arbiter, statistics, output FIFO, next to the ``m_axis_`` pins
     - the rest of the width, at least 300 um
   * - north strip
     - configuration FIFO and parser, next to the ``cfg_`` pins
     - 40 um

The sizes follow from the partition. Its width is its synthesised cell
area, scan flops included, at 58% utilisation over its height. At 1.6:1 the
partition column, not the SRAM bands, decides the die width, so a taller and
narrower partition makes the die smaller. With the partition 144 rows of
3.78 um high (544.32 um) and a 30 um channel, the band pitch is 574.32 um,
which leaves 191.64 um between the pin rows of a band. The die height is the
larger of the SRAM bands (4 x 574.32 um, the 40 um north strip and a 7.56 um
south margin) and the width that the west strip, the partition column, the
spine, the SRAM field and an east strip of at least 300 um need, divided by
1.6. The die width is 1.6 times the height. Near 143 to 144 rows the two
limits meet and the die is smallest.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - partition, ``dbbc_if``
     - 2,438.88 x 544.32 um (2,436.96 um of core, 769,249 um2 of cells)
   * - band pitch, channel between partitions
     - 574.32 um, 29.82 um
   * - top outline, ``dbbc_bank``
     - 3,756.00 x 2,347.38 um, 8.817 mm2
   * - east strip, north strip
     - 323.8 um, 42.5 um

The first estimate was 3,300 x 2,060 um, for partitions of 18,000 cells.
The measured partition holds about 28,900 cells, two thirds of its area in
flip-flops.

The requirements estimate the bank at about 83,000 placed cells. The
corrected planned size is about 128,000 cells at ``TUNERS`` = 4: sign-off
counts 127,753 logic cells over both levels (four partitions of 27,900 and
the top's 16,153). The difference is the partition. Its halfband delay
lines, state counters and snapshots make it 1.6 times the 18,000 cells of
the estimate, and a tuner costs only about 1,200 cells, because the filter
bank, the FFT and the shared tuner arithmetic do not scale with the count.
No allowed ``TUNERS`` value therefore comes near 83,000. At synthesis,
three tuners give about 122,000 cells and 12 SRAMs, and four give about
131,000 cells and 16 SRAMs. Three would give up a quarter of the channels
and four SRAMs to save 7% of the cells, so ``TUNERS`` stays at 4
(run record "Choice of TUNERS at first synthesis").

The RTL is frozen at commit 62a9b44. The top outline above, 3,756.00 x
2,347.38 um, follows from the partition synthesised from that RTL, and is
fixed with it.

Partitions route signals on Metal1 to Metal4 and carry their supply pins on
Metal5. The top routes signals on Metal1 to Metal5, and its grid is on
Metal5 and TopMetal1. Nothing of the bank is drawn on TopMetal2.

Power
-----

Metal1 and Metal5 run horizontally and Metal4 and TopMetal1 vertically, so
each grid has a vertical layer to reach the rails.

* Partition: Metal1 rails, vertical Metal4 straps of 2 um every 50 to 100
  um, and horizontal Metal5 straps, which are its supply pins. Its share of
  the static IR-drop limit is 1.0%.
* Top: Metal1 rails, vertical TopMetal1 straps across the die, horizontal
  Metal5 straps outside the partitions and across each SRAM's Metal4
  supply pins. The TopMetal1 straps cross the partitions' Metal5 pins and
  join them there. Its share of the limit is 2.0%, since the drops of the
  two levels add.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Modes
     - Source
   * - ``smp_clk``
     - 8.333 ns
     - ``func``
     - port on the west edge
   * - ``lnk_clk``
     - 16.0 ns
     - ``func``
     - port on the north edge, asynchronous to ``smp_clk``
   * - every clock
     - 40.0 ns
     - ``shift``
     - scan shift at 25 MHz

Setup is judged at the slow corner (1.08 V, 125 C) with 5% OCV and 250 ps
of uncertainty, hold at the slow and the fast corner with 50 ps.

Each partition has its own clock pin in the middle of its east edge and its
own balanced tree. Its insertion delay is written into its timing views.
At the top, the tree starts at ``smp_clk`` on the west edge, level with the
channel between ``u_if1`` and ``u_if2``, runs east through that channel to a
north-south spine between the partition column and the SRAM field, and
feeds the partition pins, the SRAM bands and the east strip from there. The
branches to the partitions are shorter by the partitions' own latency, and
the SRAM clock pins take the early side of the skew window, which helps the
6.4 ns read path of the SRAMs. The west strip's registers, in a line along
the die's height, hang on a one-dimensional binary tree from a tap beside
the clock pin, with at most eight registers on a leaf. The branches (the
west tap, the spine tap, each clock gate and the partitions' trunk) are
balanced on placement estimates in the clock tree stage and once more on a
global route's parasitics before routing, with each kind of branch
corrected by how much later global route reads it than sign-off's
extraction, and the partitions counted with their insertion from the
clock pin at sign-off's capacitance scale; there the latest branches of
the register trees also move to earlier nets nearby. Across
both levels the insertion delay is at most 5.1 ns to every flip-flop and
SRAM clock pin and the skew at most 0.7 ns, at the slow corner.

The only crossings are the configuration FIFO's Gray pointers and its
words, and the resets. Each crossing path is bounded by one ``smp_clk``
period with ``set_max_delay -ignore_clock_latency``, and its hold check is
removed.

Registers that change rarely (coefficients, thresholds, shadow and active
configuration, snapshots, block stamps) and state that changes once per
frame sit behind ``clock_gate``, whose test enable is ``scan_en``.

Test
----

Every flip-flop is a scan flop. Each partition has eight chains from its
north pins to its south pins. At the top, chain k runs from a top register
behind ``scan_in[k]`` through ``u_if0`` to ``u_if3`` and the top's own flops
to a top register before ``scan_out[k]``. A chain that changes clock passes
a lockup latch, and no chain ends on the first stage of a synchroniser.
SRAM outputs are observed through their read registers. The SRAMs' BIST
pins are tied inactive and ``A_DLY`` is tied to 1.

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift``, both are 1.

Cell list
---------

Yield engineering approved a subset of the standard cells. The script
``flow/lib/cell_list.py`` reads the installed Liberty and removes:

* full- and half-adder cells, found by function (this library has none);
* combinational cells with four logic inputs (NAND4, NOR4, AND4, OR4 and
  the two-by-two AOI and OAI). Flip-flops, latches and clock gates are not
  combinational and stay, so the scan flops with D, SCD, SCE and RESET_B
  stay;
* drive-1 NAND, NOR, AOI, OAI and mux cells;
* delay cells.

On this library that is 23 cells. Synthesis, repair, the clock tree, hold
fixing, fill and every ECO read the same list, and an audit of each level's
final netlist must find no removed cell.

Releases 1.1 and 1.2
--------------------

Release 1.1 added the channel enable register (``0x09``, see
:doc:`interface`), and release 1.2 repairs four faults of the top:
the epoch count of a late-noticed statistics snapshot, the replacement of
pending epoch loads, the channel enable numbering and ``TUNERS`` at the
partitions, and the configuration link's reset crossing. The partition is
not touched. The release 1.0 RTL and testbench stay as they are, and each
change is a patch under ``eco/`` that make applies, release 1.1 first, to a
copy of the RTL and the testbench under ``build/``. The top is laid out
from that copy.

Each packer has an ``active`` flop, which takes the channel's enable bit
at every block start (the cycle of the block's first channel sample, which
the partition's ``timebase`` already marks) and resets to 1. ``active``
gates the block's completion inside the packer, so that a disabled block
does not swap the SRAM halves, is not made ready and starts no stamp load,
and it gates the discard pulse, so that neither a full nor a cut disabled
block is counted. Block positions, sequence numbers and stamps keep
counting.

The SRAM write of a disabled block is stopped only at the channel's own
``sram_enable`` register (the macro's ``A_MEN``), through one gate beside
it. Synthesis gives ``write_request``, ``sram_write`` and the word address
the same inputs in all four packers of a partition and merges them into one
set of flops that drives four SRAMs. Gating any of those would either
change the other three channels or need about 120 cloned flops and new
wires to 110 SRAM pins in the pin-access strips. The shared registers
therefore keep their release 1.0 function: a disabled channel's SRAM still
sees ``A_WEN`` and the address move, with ``A_MEN`` low.
