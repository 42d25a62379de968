Choice of TUNERS at first synthesis
===================================

The plan allows 3 to 5 tuner channels per IF and asks for the count that
comes nearest to 83,000 placed cells. The first synthesis of the partition
gave:

.. list-table::
   :header-rows: 1

   * - ``TUNERS``
     - Cells
     - Flip-flops
     - Clock gates
     - Area (um2)
   * - 3
     - 27,075
     - 6,204
     - 73
     - 558,000
   * - 4
     - 28,262
     - 7,198
     - 90
     - 608,000

A tuner costs about 1,200 cells, because the filter bank, the FFT and the
shared tuner arithmetic do not scale with the count. Four partitions and
the top (about 18,000 cells before placement) come to about 131,000 cells
at ``TUNERS`` = 4 and about 122,000 at 3. Neither comes near 83,000, and
three tuners would give up a quarter of the channels and four of the 16
SRAMs for 7% of the cells. ``TUNERS`` stays at 4, so the throughput limit
stays at 8.0 cycles per payload word and the floorplan keeps its 2 x 2 SRAM
bands.

The partition is 1.57 times the estimate of 18,000 cells, mostly in
flip-flops (the halfband delay lines, the state counters and their
snapshots). It stays under the planned ceiling of 36,000 cells.
