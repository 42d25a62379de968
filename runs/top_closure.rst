Top closure runs R6 to R9
=========================

These runs took the fixes that run R4 and its sign-off called for
(:doc:`top_signoff`) into the top's flow, one stage at a time, each judged
at placement or global route before detailed routing. Figures of the
flow's own timing are at the slow corner in ``func`` with the wire
capacitance at sign-off's scale (below), unless a line says otherwise.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Finding in R4
     - Change
   * - four shorts, one LVS short and one M2.b where ``place_pins`` put
       configuration pins on the via stack from the top row's rail to a
       TopMetal1 strap
     - ``floorplan.tcl`` keeps every north and south pin 2.26 um off each
       strap's centre: the stack's Metal2 pad reaches 1.945 um either side
       (ten cuts and their enclosure), plus the pin's half width and the
       0.21 um Metal2 space. The scan inputs above ``u_if0``'s pins move one
       track where they would crowd a stack. After the floorplan the
       nearest pin lies 2.40 um from a strap's centre.
   * - NW.b1, 792 markers at the 1.0 um gaps between back-to-back SRAMs
     - ``sram_back_gap`` 1.84 um: the SRAMs' NWells reach their outlines,
       and 1.84 um keeps them on the horizontal track grid (R5's 2.0 um did
       not)
   * - setup -0.286 ns at sign-off where the flow read +0.068 ns; 22
       capacitance and four slew misses
     - the top's stages estimate wire capacitance at sign-off's scale
       (1.12 at the slow corner, 0.88 at the fast one, ``setup.tcl``);
       ``repair_design`` at global route keeps 10% slew and capacitance
       margins
   * - ``scan_out[0]`` unknown after reset in the four-state check
     - a probe of the four-state run showed only bit 0 unknown: chain 0
       ended on an SRAM read register, which loads the SRAM's output every
       cycle. ``scan_tail.tcl`` swaps each last flop whose value does not
       follow from its reset with the nearest flop on the same clock whose
       does (a reset flop whose data cone, through logic and two flop
       stages, holds no SRAM or partition output and no flop without a
       reset). In R8's placement chains 0 and 5 were changed.
   * - clock-pin slew 262 ps against 150 at 29 pins; skew 1.133 ns across
       both levels
     - leaf nets of 640 to 1,130 um: the west strip's 68 registers along
       the die's height, and nets across the SRAM field. The west strip
       gets a one-dimensional binary tree (12 buffers), clock wires over
       360 um are buffered, and a new balance stage (below) measures the
       branches on a global route.
   * - one antenna net at 219 against 200
     - a 10% ratio margin in the antenna repair before detailed route
   * - the routed ECO stopped with DRT-1010
     - see "Routed ECO" below

The clock balance stage
-----------------------

The clock tree stage balances the branches (west tap, spine tap, each
clock gate, the partitions' trunk) on placement estimates. On global-route
parasitics they come apart again. ``balance.tcl`` adds the partition pins'
antenna diodes, routes globally as the routing stage does, pads each early
branch at its root with ``sg13g2_buf_4`` cells (0.145 ns each) and moves
the latest leaf buffers, those more than 0.2 ns after the median register,
to earlier clock nets within 250 um (``rebalance.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Branch means at the routing stage's first global route (ns): west
       tap / spine tap / partitions / clock gates
     - What happened
   * - R6
     - 3.880 / 4.463 / 3.920 / 4.435 to 4.588
     - the padding ran inside the routing stage, between two global
       routes; the repair after the second stopped with ``[ERROR EST-0104]
       inconsistent parasitics state``
   * - R7
     - 4.314 / 4.629 / 4.375 / up to 4.778
     - padding at the end of the clock tree stage, before its hold
       repair, which read the branches 0.2 to 0.35 ns earlier than the
       routing stage did. After the first repair and the second global
       route setup read -0.473 ns: a path launched at 4.662 ns in the field
       and captured at 3.813 ns, through a ``buf_4`` on 478 fF. Stopped in
       detailed route.
   * - R8, first try
     - 4.280 / 4.540 / 4.370 / 4.55 to 4.70
     - the balance stage of its own; its pad on the spine tap moved the
       gates under it 0.2 ns past the target. Stopped.
   * - R8
     - 4.418 / 4.433 / 4.486 / 4.49 to 4.53
     - a tap's pads now stop where its latest gate would pass the target;
       17 pads and 54 leaves moved. Global route WNS +0.018 ns.

R7 was stopped during detailed route. A line of the routing log read
18,707 violations, which was taken for an antenna round after detailed
route, and the antenna ratio margin was moved before detailed route. The
log was shared by two runs at that moment (R8's first try had started in
the same build folder), and R8's own first detailed-route iteration later
ended on the same count, so the line was most likely R8's and the reason
given for that change is not shown. The margin before detailed route
stands on its own reason.

In R8 the routing stage repairs twice: after the first repair the second
global route read -0.219 ns; a second repair and a third global route
took it to -0.054 ns. Global route overflow was 1,688 (R4: 523), at the
inner edges of the two SRAM columns (x = 2,800 to 3,200 um) as in R4; why
it tripled is not found (the floorplan changed only the back-to-back SRAM
gap and the edge pins; more repair and hold buffers are the other
candidates).

Detailed route did not converge as R4's did. R8 as the make started it
ran without a pass limit; it fell to about 50 violations, nearly all
Metal5 shorts, by its 35th pass and stayed there, with passes of stubborn
tiles taking 8 minutes and more. It was stopped at the 61st pass, and the
routing stage now stops after 45 passes (10 in each antenna round). The
same stage with that limit, run on R8's balanced database at the same
thread count in a folder of its own and copied into the build folder with
its content stamp (its inputs and script are the committed ones), ended
with 50 violations after 45 passes; the one antenna round (35 nets, 67
diodes) then left 197 after its 10 passes: 188 shorts and 9 spacing
violations, on Metal5 for the most part, all within x = 2,700 to 3,100 um,
y = 1,200 to 1,400 um, where band 1's lower SRAMs have their pins towards
the column gap. Its routed WNS on global-route parasitics was +0.093 ns.

The ECO stage then read the routed database on extracted wires at
sign-off's scale: setup +0.114 ns, hold -0.064 ns with the test controls
free, 13 slew or capacitance violators, no antenna violation. It changed
112 cells and routed the changed nets in 10 passes.

Routed ECO
----------

DRT-1010 came from the extraction in the same session: ``extract_parasitics``
alters the routed wires in memory (sign-off notes that it drops the
router's patches). On R4's routed database, with the extraction in another
process and its SPEF read back, a setup repair resized two cells and the
incremental global route and detailed route ran through with 0 violations
in 3 minutes. ``eco_route.tcl`` now runs the extraction as a process of
its own, reads the SPEF at sign-off's scale per corner, and repairs slew,
capacitance, setup and hold before routing the changed nets again. A
trial of that stage on R4's routed database took setup from -0.390 ns to
+0.098 ns and hold to +0.05 ns, at sign-off's scale, with 43 cells new,
resized or moved. It still took the wires off the 80 changed nets before
routing, and detailed route left 7 shorts of one net with the SRAMs'
Metal5 straps. The stage now keeps those wires and lets the incremental
global route and detailed route reroute the changed nets, as in the first
trial.
``sta::max_fanout_violation_count`` crashed OpenROAD (signal 11) in that
stage, so the stage counts slew and capacitance violators from
``report_check_types``.

Sign-off of R8
--------------

Two whole runs read R8's final layout (``build/dbbc_bank/7_eco.*``). The
first still carried R4's pending rows, so antenna, slack and clocks failed
only on stale rows (``nothing fails under the pending row``); with the rows
replaced by R8's misses, the second run, recorded with ``--record``, is the
one in :download:`signoff_dbbc_bank.txt`.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R8
   * - setup, ``func``, slow
     - -0.286 ns
     - +0.287 ns
   * - hold, fast
     - +0.001 ns
     - +0.043 ns
   * - clock latency, skew (sign-off's measure)
     - 3.932 ns, 0.930 ns
     - 3.804 ns, 0.644 ns
   * - port-register skew (limit 0.5 ns)
     - 0.502 ns
     - 0.272 ns
   * - clock-pin slew, typical (limit 150 ps)
     - 262 ps
     - 77 ps
   * - antenna
     - one net
     - clean
   * - DRC
     - 793 (NW.b1 792, M2.b 1)
     - 2 (M2.b 1, M4.b 1)
   * - router violations, LVS shorts
     - 4 shorts, 1 LVS short at north-edge pins
     - 62 (32 shorts by sign-off's count) and 1 LVS short, at band 1's
       lower SRAMs
   * - electrical (slow corner)
     - slew 4, capacitance 22
     - slew 6, capacitance 10, fanout 4 (west strip's line tree)
   * - static IR drop (limit 2.0%)
     - 0.547%
     - 0.601%
   * - power, workload
     - 302 mW
     - 303 mW

The project's own checks on R8 and the partition's signed-off run
(``build/checks``, on a copy of the first run's outputs, which read the
same layout):

.. list-table::
   :header-rows: 1

   * - Check
     - R8
   * - flat timing
     - fails: ``func`` setup -0.210 ns at the slow corner (R4: -0.903 ns),
       on ``gen_part[3].u_timebase.sample_offset`` and, by 0.19 ns, the
       partitions' ``u_requant`` count paths; hold -0.006 ns at the fast
       corner in both modes at the partitions' ``reg_wdata_pin``
       registers; ``shift`` setup met
   * - clock targets
     - fails: skew 0.961 ns (R4: 1.133 ns), 3.829 to 4.790 ns; insertion
       4.790 ns within 5.1. The partitions' flops sit late (mean 4.58 ns)
       and the field's registers early (mean 4.14 ns): the balance stage
       took the partitions' insertion from their nominal-capacitance view
       and the top's branches from global-route parasitics, and both moved
       differently under extraction at sign-off's scale.
   * - partition targets, cell audit, clock-slew
     - pass
   * - scan shift simulation
     - passes at both levels, on R8's chains
   * - four-state simulation
     - passes: no unknown on any checked output in 4,000 cycles after reset
       (R4: ``scan_out`` unknown in all 3,997 samples); 470 words in 10
       packets came out

The R8 figures of flat timing and clock targets above were read with the
slow corner's capacitance scaled twice (see R9 below); they overstate the
misses.

Run R9
------

R9 took R8's findings into the flow (commit b6ba469) and was built from
the floorplan to GDS by ``make bank-gds`` at eight threads in 25 minutes.

.. list-table::
   :header-rows: 1

   * - Finding in R8
     - Change
   * - all 1,688 of global route's overflow, the router's 62 violations,
       the LVS short and both DRC markers at x = 2,780 to 3,010 um, in and
       beside the 30 um gap between the two SRAM columns
     - the gap held 924 cells (detour, repair and hold buffers, field
       logic) on 415 row pieces. Their pins sat in global-route cells that
       the SRAMs' edges leave without horizontal capacity, and the
       TopMetal1 straps at 2,985 and 3,005 um met the gap's rails there in
       via stacks. ``floorplan.tcl`` removes the rows in the gap, and
       ``pdn.tcl`` draws no Metal5 strap where no row lies, which nothing
       would join to the grid (``PSM-0069`` in the first try).
   * - fanout 20 on two leaves of the west strip's line tree
     - ``cts.tcl`` splits a span short enough for a leaf at its median
       register while it holds more than eight; the line tree now has 27
       buffers (12 before)
   * - the partitions' flops 0.44 ns after the field's registers in flat
       timing
     - three causes, each measured: the partition's insertion was counted
       from the far end of its clock pin's wire (1.753 ns; from the pin,
       1.901 ns, where flat timing read 1.94 ns from the trunk's last
       buffer), its views and latency were at nominal capacitance, and
       global route reads the top's branches later than extraction does,
       by different amounts per kind (field 0.30 ns, clock gates 0.35 ns,
       west line 0.10 ns, partition pins 0.09 ns on R8's tree). The views
       and ``clock_latency.txt`` now read the partition's SPEF at
       sign-off's scale, the latency counts from the pin, and
       ``rebalance.tcl`` takes each branch's mean less its kind's bias.
   * - 33 of 87 late leaves found no earlier net nearby
     - ``rehang_late_leaves`` also moves buffers higher in the tree, from
       the root down, leaving the subtree of a moved buffer alone; in R9
       it moved five, three of them with 275 to 282 registers each
   * - six slew and ten capacitance misses after the ECO
     - the ECO's ``repair_design`` keeps 10% margins, as at global route

.. list-table::
   :header-rows: 1

   * - Stage
     - R8
     - R9
   * - balance stage, branch means as extraction would read them
     - (uncorrected) 3.74 to 4.49 ns, partition 3.93 ns
     - spine tap 4.139, clock gates 4.060 to 4.128, partition 3.942
       (one pad), west 3.773 (two pads) ns
   * - first global route of the routing stage
     - overflow 1,688, WNS +0.018 ns
     - overflow 0, WNS +0.494 ns
   * - detailed route
     - 50 violations after 45 passes, 197 after the antenna round
     - 0 violations, antenna clean
   * - routed, extracted at sign-off's scale (ECO stage)
     - setup +0.114 ns, hold -0.064 ns, 13 slew or capacitance misses
     - setup +0.759 ns, hold +0.039 ns, none; the ECO had nothing to
       repair and the routed database is the final one

Sign-off of R9
~~~~~~~~~~~~~~

One whole run of ``signoff run signoff/dbbc_bank.toml --record`` with the
four dbbc_bank rows taken off the pending list gave ``SIGNOFF PASS``, 30
checks passed (:download:`signoff_dbbc_bank.txt`).

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9
   * - setup, ``func``, slow
     - +0.287 ns
     - +0.783 ns
   * - hold, fast
     - +0.043 ns
     - +0.058 ns
   * - clock latency, skew (sign-off's measure)
     - 3.804 ns, 0.644 ns
     - 3.868 ns, 0.572 ns
   * - port-register skew (limit 0.5 ns)
     - 0.272 ns
     - 0.203 ns
   * - clock-pin slew, typical (limit 150 ps)
     - 77 ps
     - 71 ps
   * - router violations, DRC, LVS
     - 62, 2, one short
     - 0, 0, clean
   * - electrical
     - 20 misses
     - clean
   * - static IR drop (limit 2.0%)
     - 0.601%
     - 0.202% (VSS), 0.168% (VDD)
   * - power, workload
     - 303 mW
     - 304 mW
   * - wire length
     - 2.62 m
     - 2.46 m

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the own checks on R9 failed flat setup by -0.192 ns on
the partitions' ``u_requant`` count paths, which the partition's own
sign-off times at +0.239 ns. The same path read 0.385 ns slower in flat
timing, with every net's capacitance 12% higher. Sign-off writes its corner
SPEF files with the corner's factor in their ``*C_UNIT`` line (1.12 PF at
the slow corner, 0.88 PF at the fast one), and ``flat_load.tcl`` scaled
those files again: flat timing and the clock targets had read 1.25 times
the slow corner's capacitance since they were written, R8's figures
included. ``flat_load.tcl`` now takes a file whose unit is the corner's
factor as it is, and ``scale_spef.py`` refuses a file whose unit is not
1 PF (seen to fail on sign-off's slow file). The flow's own scaling
(``eco_route.tcl``, the views, the latency) reads OpenROAD's SPEF files,
whose unit is 1 PF.

.. list-table::
   :header-rows: 1

   * - Check
     - R9
   * - flat timing
     - passes: ``func`` setup +0.070 ns at the slow corner, hold +0.058 ns
       (slow) and +0.039 ns (fast); ``shift`` setup +15.3 ns, hold as
       ``func``
   * - clock targets
     - passes: insertion 4.362 ns (limit 5.1), skew 0.627 ns (limit 0.7),
       3.735 to 4.362 ns. Means: partitions 4.050 ns (3.873 to 4.252), the
       top's registers 4.092 ns (3.759 to 4.362), SRAM clock pins 3.947 ns
       (3.735 to 4.157)
   * - partition targets, cell audit, clock-slew
     - pass
   * - scan shift simulation
     - passes at both levels, on R9's chains
   * - four-state simulation
     - passes: no unknown on any checked output in 4,000 cycles after
       reset; 470 words in 10 packets

On R9's tree, with the scale applied once, global route read the field's
registers 0.33 ns later than flat timing, the clock gates' registers
0.31 ns and the west strip 0.11 ns: the biases taken from R8 stand, and the
branches' flat means came within 0.04 ns of each other (partitions
4.050 ns, top 4.092 ns).
