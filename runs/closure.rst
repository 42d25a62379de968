Closure for hand-off, runs R10 to R12 and the release run
=========================================================

After R1 and R9 both levels were signed off, but the top's straps reached
past the outline, the partition's abstract had no antenna figures, the
top's clock balance rested on biases, and twelve mutants survived. The
changes are recorded one by one in their own records (the outline, the
antenna figures and the cell audit in the review table, the clock in
"Clock balance on the routed tree" and "Partition clock tree balance",
flat setup in "Flat setup margin", the mutants in the test cases' notes).
This record follows the runs that put them together.

R10, the partition with inset rows
----------------------------------

The partition was built from its floorplan with the rows one row in from
the north and south edges, its clock tree routed on Metal3 and Metal4, and
the new clock stage on the routed database. Sign-off gave
``SIGNOFF PASS dbbc_if: 28 passed`` with ``lock`` and ``goals`` passing
(setup +0.227 ns, hold +0.076 ns, clock-pin slew 118 ps). Its insertion
from the pin read 2.006 / 2.088 / 2.215 ns, a spread of 0.209 ns.

CI then failed the partition's floorplan check on that floorplan::

   check_floorplan: FAIL: floorplan utilization 0.588 within 0.575..0.585

``initialize_floorplan`` moves a core inset to the row grid (IFP-0028), so
an inset of less than a row cost a row at each edge. The floorplan now lays
143 rows from one track (0.42 um) above the south edge, which keeps every
shape inside the outline and the floorplan utilization at 58.4%. R10 stands
superseded by the release run.

R11, the first top on R10
-------------------------

The top's routing stage ended its 45 passes with 21 shorts, all between
four nets and the corners of ``u_if3`` and ``u_if2`` at the east end of
the channel between them, and the clock stage and the ECO inherited them
(40 in the end). All 205 of global route's overflow lay in the same place,
x = 2,250 to 2,500 um, y = 500 to 650 um. Placement had put 277 cells in
the last 470 um of that channel, against 4 in R9, where the channel meets
the partitions' east pins and the spine. The floorplan now puts placement
blockages over the last 300 um of every channel between partitions.

R12, the top with the channel ends kept clear
---------------------------------------------

Four cells stood in that channel end, and detailed route ended with no
violation. The clock stage on the routed database read the sinks from
4.052 to 4.615 ns (0.564 ns) and left them at 4.056 to 4.613 ns (0.557
ns) after two rounds. Sign-off failed two checks::

   FAIL  routing   fail shorts: 1 shorts: VDD to VSS on Metal5 at 4.960 18.900 um
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 9 pins over; worst _20119_/A0 2.827 ns (at most 2.507)
                      fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout18440/X 441.2 fF (at most 300)

LVS reported the same short at a cell beside it. The Metal5 straps were
counted from the die's south edge at an odd number of rows, where a VDD
rail lay while the rows started at the edge. With the rows one row in, the
rail there is VSS, and the via stack from that rail to the VSS TopMetal1
strap at x = 4.96 um put its Metal5 pad inside the VDD strap. The straps
are now counted from the first row.

``fanout18440`` was inserted by the ECO's repair. The antenna repair after
it added three diodes to its net, and the rerouted net was never timed
again. The ECO now extracts, repairs and routes again while the extracted
wires show a slew, capacitance, setup, hold or antenna miss, up to three
rounds.

The antenna check covered the partition inputs with no note. R12's final
layout holds 146 antenna diodes, 15 of them on nets of partition pins,
against 567 in R9, of which 470 stood on such nets (472 had been placed at
partition pins before routing, whatever they needed).

Release run M2
--------------

The floorplan and the two top fixes above were committed as 4ef28e5, and
``make THREADS=8 signoff`` ran once on a fresh clone of it in an empty
build folder (record "make signoff from a clean checkout"). Its partition
is R13 and its top R14.

The partition laid 143 rows from 0.42 um and passed its floorplan check at
58.4%. Its routed clock stage took the registers from 1.976 to 2.329 ns
(0.354 ns) to 2.090 to 2.298 ns (0.208 ns) with 200 changes, then put 125
hold buffers and one larger cell into the timing that the pads moved.
``latency.tcl`` reads its insertion from the pin as 2.090 / 2.193 / 2.299
ns. Sign-off gave ``SIGNOFF PASS dbbc_if: 28 passed`` with ``lock`` and
``goals``: setup +0.138 ns, hold +0.067 ns, clock-pin slew 108 ps, IR drop
0.101%.

The top's routing ended with no violation. Its clock stage read the sinks
from 4.102 to 4.833 ns (0.730 ns). The first round hung 12 late branches
on earlier nets and padded two branch roots; the second gave three slow
buffers above the latest groups a ``sg13g2_buf_16`` and padded one group:

::

   0 4.102 4.833 0.730 -
   1 4.204 4.791 0.587 14
   2 4.258 4.786 0.528 4

The ECO found setup at -0.015 ns and hold at -0.048 ns on the extracted
wires, repaired 80 cells in one round and then found nothing left. The top
holds 230 antenna diodes, 11 of them on nets of partition pins. Sign-off
gave ``SIGNOFF PASS dbbc_bank: 30 passed`` with ``lock`` and both
``goals``: setup +0.431 ns, hold +0.015 ns, port-register skew 0.264 ns,
clock-pin slew 78 ps, IR drop 0.212%, 316.6 mW, and DRC, LVS, routing,
antennas and electrical clean.

Hold at the IF input registers with the kit's Liberty, E1 to E4
---------------------------------------------------------------

M2's flat check with the kit's cell Liberty (0.1.4) failed hold at the
slow corner at six of the top's IF input registers::

   flat_timing: func slow_1p08V_125C hold: WNS -0.035 ns, TNS -0.095 ns, below 0.000 ns
   input_q[9]_reg/D (sg13g2_sdfrbp_1)      4.37    4.34   -0.03 (VIOLATED)

Each of these paths runs from an IF input port through two or three
``sg13g2_buf_1`` to its register. The port's input delay counts from the
register whose clock arrival is nearest the mean of the top's registers
(``at_mean_arrival`` in the SDC), while the input registers, at the end
of the west strip's tree, are clocked 0.15 ns (fast) to 0.5 ns (slow)
after the mean. Their hold therefore follows the reference register's
arrival closely, and the readings of ``input_q[9]_reg`` at the slow corner
differed by where it was read:

.. list-table::
   :header-rows: 1

   * - Reading
     - Reference arrival (ns)
     - Register clock (ns)
     - Hold slack (ns)
   * - sign-off, top (R14)
     - 4.104
     - 4.527
     - +0.055
   * - flat, sign-off's Liberty (M2)
     - 4.077
     - 4.527
     - +0.028
   * - flat, the kit's Liberty (M2)
     - 4.038
     - 4.546
     - -0.035

At the fast corner sign-off read +0.015 ns at the same register, while
the ECO had ended its round at +0.054 ns. The ECO read the SDC before it
extracted the routed wires, so its reference register was chosen on wire
estimates; read again with the reference chosen on the extracted wires,
R14's layout gave -0.021 ns (fast) and -0.010 ns (slow) there. The ECO now
reads the SDC after the extraction, as sign-off does, and its hold
repair's margin of 0.05 ns then applies to the registers' real reading.

The routed database before the ECO then read hold at -0.163 ns. Three
trials from M2's clock-stage database looked first for a further margin
at the 90 registers that data input ports feed through buffers only, set
as a hold uncertainty on their clock pins:

.. list-table::
   :header-rows: 1

   * - Run
     - Extra margin (ns)
     - Hold buffers
     - Detailed route of the ECO
   * - E1
     - 0.08
     - 356
     - 10,263 violations, 2,542 at the end of its passes; stopped
   * - E2
     - 0.03
     - 242
     - 1,612 violations, 9 at the end of its passes, 18 after the
       antenna round; stopped
   * - E3
     - 0
     - 171
     - 1,074 violations, none after five passes

The buffers stand in the west strip, 30 um wide, beside the registers
and the port pins, and more of them no longer routed. E3's sign-off run,
stopped in its DRC, read a recovery slack of only +0.019 ns at
``input_i[17]_reg``: in E1 to E3 a clock pin's own
``set_clock_uncertainty -hold`` replaced the clock's setup uncertainty of
0.25 ns at those registers, so the ECO read that reset path at +0.235 ns
and left the inverter that M2's ECO had upsized. The extra
margin was therefore dropped (commit 6c46fec), and E4 ran the ECO as
committed: setup -0.015 ns and hold -0.163 ns before, 171 hold buffers and
193 cells new, resized or moved in one round, detailed route from 1,145
violations to none in six passes, and setup +0.343 ns, hold +0.049 ns
after. Its sign-off run, stopped in its DRC once the timing checks had
passed so that the release run had the machine, read setup +0.469 ns and
hold +0.183 ns (slow) and +0.062 ns (fast). Flat timing with the kit's
Liberty, run on its views by hand in the functional mode, read hold
+0.113 ns at the slow corner and +0.034 ns at the fast one.

Release run M3
--------------

Commit 6c46fec was cloned afresh and built with ``make THREADS=8
signoff`` (record "make signoff from a clean checkout"). Its partition,
R16, equals R13 (the same final DEF and netlist) and gave ``SIGNOFF PASS
dbbc_if: 28 passed``. The top's routing and clock stage equal M2's; its
ECO equals E4's and routed to the same DEF. Sign-off gave ``SIGNOFF PASS
dbbc_bank: 30 passed`` with ``lock`` and both ``goals``: setup +0.469 ns,
hold +0.062 ns at the fast corner (at an SRAM's pins, where R14 read
+0.015 ns at ``input_q[9]_reg``) and +0.183 ns at the slow one,
port-register skew 0.265 ns, clock-pin slew 78 ps, IR drop 0.212%,
316.7 mW, and DRC, LVS, routing, antennas and electrical clean. The top
holds 228 antenna diodes, 11 of them on nets of partition pins.

Flat timing with the kit's Liberty read hold +0.113 ns at the slow corner
(-0.035 ns in M2) and +0.034 ns at the fast one, and setup +0.001 ns, as
in M2; with sign-off's Liberty hold +0.173 ns and +0.062 ns, setup
+0.164 ns. Every own check passed and the run ended ``signoff: PASS``.
