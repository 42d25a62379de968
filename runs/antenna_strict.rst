Antenna ratios without diffusion credit
=======================================

OpenROAD's ``check_antennas`` and sign-off's ``antenna`` check judge the
top's nets from the LEF views: an SRAM input by the Metal2 stub that the
SRAM's LEF gives it, a partition pin by the figures of the partition's
abstract. Neither sees the rest of the metal inside a block, and the kit's
antenna deck gives a gate the relaxed limit when its net reaches
diffusion on any layer, also when only a metal above the one being judged
joins the driver's drain. ``make antenna-strict``
(``flow/checks/antenna_strict.py``) runs a copy of the kit's deck in
which a driver's or diode's diffusion counts only from the metal that
joins it, on the top's merged GDS, with the metal and gates inside the
SRAMs and partitions. The copy is written into the build folder at run
time. The step fails on any gate at a cumulative ratio over 200, the
technology LEF's limit; it is a step of ``make signoff`` and takes about
20 minutes. The deck's report lists only the gates at or over its limits,
so a clean run reports no ratio.

The diodes
----------

The top's route stage puts an ``sg13g2_antennanp`` beside every gate at a
hardened block's edge (``flow/dbbc_bank/diodes.tcl``): each SRAM input (16
SRAMs, 156 inputs each), each partition input, and each top gate that a
partition output drives, 2,968 gates in all. Each diode stands on the free
site nearest its gate and is FIRM, so that no legalisation moves it away:
those of an SRAM in the rows of the keepout along its pin edge, 2.5 um or
more from the SRAM and within 6 um of the pin's x, with the hard blockage
opened at each diode; the others within 10 um and four rows of the gate,
else 25 um and eight rows, else 60 um and sixteen rows, and never one or
two sites from another cell (NW.b, see :doc:`release_1_3`). The stage adds them
on the balance stage's legal placement, before its first global route, and
again, after its repairs, for each gate that a repair moved to a new net;
the clock and timing ECO stages do the same after their placement.
``report_edge_diodes`` lists each gate that no diode on its net serves
within 25 um.

In R24, the top of run M6, the route stage added 2,968 diodes and then 34
(5 SRAM, 22 partition, 7 gate), the clock stage 9 and the timing ECO 3, so
the top holds 3,014 of them, beside 146 that the router's antenna repair
added. Every one of the 2,968 gates had a diode within 25 um at the end
(``build/dbbc_bank/reports/edge_diodes_eco.rpt``).

.. image:: pictures/dbbc_bank_sram_diodes.png
   :alt: Diodes (red) in the first two rows below the address and control
         pins of SRAM (1,1), 60 um by 50 um, with the Metal2 to Metal4 wires

The picture shows a 60 by 50 um window of R24's final DEF (run M6) below SRAM (1,1),
where its address and control pins lie closest together (``flow/lib/picture.py
--window 3190 1490 3250 1540 --mark sg13g2_antennanp``).

Run A1: the workspace's release 1.2 top, before the diodes
----------------------------------------------------------

Run A1 read the workspace's top R20 (both levels merged, 453,748
instances), laid out before the diodes were added.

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

Each gate has two shapes. The three SRAM gates lie 40 to 44 um inside the
SRAM's pin edge, in line with its address pins (``A_ADDR[5]`` and
``A_ADDR[6]``); sign-off, the kit's deck and OpenROAD passed all four.

Run A2: the first top with the diodes (R24)
-------------------------------------------

A2 ran ``make antenna-strict``'s script of c97ecb7 on the merged GDS of
R24, the top of run M6 (8,460,944 gate poly shapes read, 20 minutes). The
deck's report held no gate:

.. code-block:: text

   antenna-strict: 0 gate shapes in the deck's report, 0 over 200, 0 over 220, largest ratio 0.0
   antenna-strict: PASS: no gate shape over the limit of 200

That script printed a largest ratio of 0.0 when the report held no gate;
it now prints 'none reported', and fails when the deck's log shows no gate
poly read or a cumulative metal rule not run. R24 failed sign-off's
``drc`` at 16 gaps between diodes, so it is not the released top.
