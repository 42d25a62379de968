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
hardened block's edge (``flow/lib/diodes.tcl``): each SRAM input (16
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
within 25 um. After detailed routing, the antenna rounds of both levels
(``flow/lib/antennas.tcl``) put a diode beside each gate pin that
OpenROAD's check reads at 190 or more of the cumulative limit of 200,
since the check and the strict deck read a ratio up to about 1.5% apart
(run A3 below).

In R24, the top of run M6, the route stage added 2,968 diodes and then 34
(5 SRAM, 22 partition, 7 gate), the clock stage 9 and the timing ECO 3, so
the top holds 3,014 of them, beside 146 that the router's antenna repair
added. Every one of the 2,968 gates had a diode within 25 um at the end
(``build/dbbc_bank/reports/edge_diodes_eco.rpt``). R27, the top of
ba5a500, holds 3,110 edge diodes, 11 margin diodes and 125 from the
router's repair; nine of the 2,968 gates, eight IF data inputs of
``u_if2`` and one hold buffer on ``stat_rdata[73]``, have their diodes
farther than 25 um away.

.. image:: pictures/dbbc_bank_sram_diodes.png
   :alt: Diodes (red) in the first three rows below the address and control
         pins of SRAM (1,1), 60 um by 50 um, with the Metal2 to Metal4 wires

The picture shows a 60 by 50 um window of R27's final DEF below SRAM (1,1),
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

Run A3: the first signed-off top with diodes (R25)
--------------------------------------------------

A3 is ``make antenna-strict`` at 3914d00 on the merged GDS of R25, the
top that sign-off passed (8,462,108 gate poly shapes read, about 21
minutes). Each gate has two shapes; one line of each pair is shown:

.. code-block:: text

   antenna-strict: gate shape (3491.28,1480.335;3491.28,1481.175;3491.41,1481.175;3491.41,1480.335) ratio 202.4 (Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
   antenna-strict: gate shape (3506.965,833.94;3506.965,834.58;3507.095,834.58;3507.095,833.94) ratio 201.0 (Ant.b_Metal2, Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
   antenna-strict: gate shape (3260.755,1431.18;3260.755,1431.82;3260.885,1431.82;3260.885,1431.18) ratio 200.4 (Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2)
   antenna-strict: 8462108 gate poly shapes read; 6 gate shapes in the deck's report, which lists those at or over a limit: 6 over 200, 0 over 220, largest ratio 202.4
   antenna-strict: FAIL: 6 gate shapes over the limit of 200

The gates lie in three top cells, found by their placement in R25's DEF:

.. list-table::
   :header-rows: 1

   * - Gate at (um)
     - Cell
     - Ratio
   * - 3491.3, 1478.8 to 1481.2
     - ``_22490_`` (``sg13g2_and3_1``), east of the SRAM field
     - 202.4
   * - 3507.0, 832.2 to 834.6
     - ``_24048_`` (``sg13g2_and2_1``), east of the SRAM field
     - 201.0
   * - 3260.8, 1429.4 to 1431.8
     - ``_19704_`` (``sg13g2_and2_1``), between two SRAM rows
     - 200.4

None is an SRAM gate, a partition gate or a top gate that a partition
drives: no gate of the kind that A1 found is left. The three are plain top
gates, like A1's mux at 201.0, which OpenROAD's check, sign-off's
``antenna`` check and the kit's deck pass. They lie within the 220 that
the sign-off guide lets a strict reading leave standing, but over the
LEF's 200, so the check failed.

OpenROAD's ``check_antennas -verbose`` on R25's database put the same
three gates at 199.79 (``_22490_/A``, Metal4), 199.57 (``_19704_/B``,
Metal3) and 199.09 (``_24048_/A``, Metal2), just under 200, with 16 more
gate pins of the top between 190 and 198. ba5a500 puts a diode at each
gate pin at 190 or more after detailed routing (:doc:`release_1_3`).

Run A4: the top of ba5a500 (R27)
--------------------------------

A4 is ``make antenna-strict`` at ba5a500 on the merged GDS of R27, the
top that sign-off passed (8,461,104 gate poly shapes read, about 21
minutes):

.. code-block:: text

   antenna-strict: 8461104 gate poly shapes read; 0 gate shapes in the deck's report, which lists those at or over a limit: 0 over 200, 0 over 220, largest ratio none reported
   antenna-strict: PASS: no gate shape over the limit of 200

The top's routing stages had left no gate pin at 190 or more in
OpenROAD's reading; the partition's clock ECO none either.
