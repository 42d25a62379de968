Antenna ratios without diffusion credit
=======================================

The kit's antenna deck gives a gate the relaxed limit when its net reaches
diffusion on any layer, also when only a metal above the one being judged
joins the driver's drain. Sign-off and the kit's deck pass both levels. To
see how far that credit carries the layout, ``make antenna-strict`` runs a
copy of the kit's deck in which only a diode of more than 0.16 um2
protects a gate (``flow/checks/antenna_strict.py``, which writes the copy
into the build folder at run time). The copy is pessimistic in the other
direction: it also ignores a driver joined on a lower metal, and it sums
each layer over the whole net rather than over the part that is connected
when the layer is etched. It is a report, not part of sign-off.

Run A1 read the workspace's top (R20, both levels merged, 453,748
instances). The released top (R22) was laid out in a clone that is no
longer on the build machine, so it was not read.

.. code-block:: text

   antenna-strict: 8 gate shapes over 200, 2 over 220, largest ratio 227.1

.. list-table::
   :header-rows: 1

   * - Gate shapes at (um)
     - In
     - Ratio
   * - 3229.0, 728.4 to 731.0
     - SRAM (2,3)
     - 227.1
   * - 2759.4, 428.5 to 431.1
     - SRAM (3,0)
     - 213.8
   * - 3206.1, 154.1 to 156.7
     - SRAM (3,3)
     - 201.2
   * - 2480.5 to 2481.5, 1852.9 to 1855.4
     - top cell ``_20723_`` (``sg13g2_mux2_2`` of the register address)
     - 201.0

Each gate has two shapes. No gate inside a partition and no net that
crosses a partition's edge is among them, so the antenna figures that the
partition's abstract carries reached the top's repair. The three SRAM
gates lie 40 to 44 um inside the SRAM's pin edge, in line with its address
pins (``A_ADDR[5]`` and ``A_ADDR[6]``, beside their BIST twins); the deck
names no net, so the pins were not traced. The address nets that
several SRAMs share run along that edge on Metal2 for 100 to 350 um.
OpenROAD's own check, which judges each layer's connected part and credits
the driver from the layer on which it joins, found no violation on the
same database, and sign-off's ``antenna`` check passed it (R20).

Open: one gate lies 7 over the 220 that a strict reading may leave
standing. The released top was not read, and no diode was added for these
gates.
