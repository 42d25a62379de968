Runs
====

Every run that decided something, newest last. Slack figures are at the
slow corner (``slow_1p08V_125C``) in ``func`` with 250 ps uncertainty and
5% derates, from the flow's own timing unless the stage is sign-off. A dash
means the stage does not give the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - ``tuner_bank``
     - synthesis
     - -1.50
     - -
     - -
     - -
     - -
     - 202,763
     - :doc:`synth_adders`
   * - S2
     - ``tuner_bank``
     - synthesis, prefix adders
     - +3.21
     - 0
     - -
     - -
     - -
     - 211,165
     - :doc:`synth_adders`
   * - S3
     - ``dbbc_if``
     - synthesis, ``TUNERS`` 3 and 4
     - +2.72
     - 0
     - -
     - -
     - -
     - 608,000
     - :doc:`tuners`
   * - P1
     - ``dbbc_if``
     - placement
     - +1.25
     - 0
     - -
     - -
     - -
     - 789,839
     - :doc:`place_first`
   * - P2
     - ``dbbc_bank``
     - placement
     - +0.97
     - 0
     - -
     - -
     - -
     - 7,200,959
     - :doc:`place_first`
   * - C1
     - ``dbbc_if``
     - clock tree
     - +0.80
     - 0
     - -
     - -
     - -
     - -
     - :doc:`place_first`
   * - C2
     - ``dbbc_bank``
     - clock tree
     - -
     - -
     - -1.44
     - -
     - -
     - -
     - :doc:`place_first`

   * - R1
     - ``dbbc_if``
     - routed, GDS, SIGNOFF PASS
     - +0.238
     - 0
     - +0.069
     - 0
     - 0
     - 874,243
     - :doc:`partition_route`
   * - P4
     - ``dbbc_bank``
     - placement, 144-row partition
     - +0.92
     - 0
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - C4
     - ``dbbc_bank``
     - own clock tree
     - +0.75
     - 0
     - +0.05
     - -
     - -
     - -
     - :doc:`top_route`
   * - R2
     - ``dbbc_bank``
     - global route; detailed route stops (DRT-0073)
     - +0.09
     - 0
     - -
     - 292
     - -
     - -
     - :doc:`top_route`
   * - R3
     - ``dbbc_bank``
     - detailed route, 36 shorts on two scan wires across ``u_if3``
     - +0.144
     - 0
     - -0.04
     - 354
     - 36
     - -
     - :doc:`top_pin_access`, :doc:`partition_views`, :doc:`top_detours`
   * - R4
     - ``dbbc_bank``
     - routed, GDS, SIGNOFF OPEN (23 checks pass, 7 open)
     - -0.286
     - -
     - +0.001
     - 523
     - 793
     - 747,177
     - :doc:`top_signoff`
   * - R5
     - ``dbbc_bank``
     - stopped in detailed route (97 violations after 39 passes)
     - -0.087
     - -
     - -
     - 2,081
     - -
     - -
     - :doc:`top_signoff`
   * - R6
     - ``dbbc_bank``
     - global route; stopped with ``EST-0104`` after padding the clock
       branches between two global routes
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_closure`
   * - R7
     - ``dbbc_bank``
     - stopped in detailed route
     - -0.473
     - -2.608
     - -
     - 1,868
     - -
     - -
     - :doc:`top_closure`
   * - R8
     - ``dbbc_bank``
     - routed, ECO, GDS; SIGNOFF OPEN (routing, lvs, drc, electrical)
     - +0.287
     - 0
     - +0.043
     - 1,688
     - 2
     - -
     - :doc:`top_closure`
   * - R9
     - ``dbbc_bank``
     - routed, GDS; SIGNOFF PASS
     - +0.783
     - 0
     - +0.058
     - 0
     - 0
     - -
     - :doc:`top_closure`
   * - M1
     - both
     - ``make signoff`` from a clean clone of 0c2888f: both levels
       rebuilt to GDS, both whole sign-off runs PASS, every own check
       passes; figures equal R1's and R9's
     - +0.783
     - 0
     - +0.058
     - 0
     - 0
     - -
     - :doc:`make_signoff`
   * - K0
     - ``dbbc_if``
     - R1's routed tree measured from the pin
     - +0.070
     - -
     - +0.042
     - -
     - -
     - 874,243
     - :doc:`partition_clock`
   * - K1
     - ``dbbc_if``
     - clock tree on Metal3 and Metal4, leaves padded, routed
     - +0.037
     - -
     - +0.024
     - 0
     - 0
     - 893,601
     - :doc:`partition_clock`
   * - R10
     - ``dbbc_if``
     - rows inset, routed clock balance, GDS; SIGNOFF PASS
     - +0.227
     - 0
     - +0.076
     - 0
     - 0
     - 889,185
     - :doc:`closure`
   * - R11
     - ``dbbc_bank``
     - routed on R10; 40 shorts at a channel's east end
     - +0.084
     - -
     - -
     - 205
     - 40
     - -
     - :doc:`closure`
   * - R12
     - ``dbbc_bank``
     - channel ends kept clear, GDS; SIGNOFF FAIL (strap short, slew)
     - +0.450
     - -
     - -
     - -
     - 0
     - -
     - :doc:`closure`
   * - M2
     - both
     - ``make signoff`` from a clean clone of 4ef28e5: partition R13 and
       top R14 both SIGNOFF PASS; own checks pass but flat timing with
       the kit's Liberty (hold -0.035 ns)
     - +0.431
     - 0
     - +0.015
     - 0
     - 0
     - -
     - :doc:`make_signoff`, :doc:`closure`
   * - E1
     - ``dbbc_bank``
     - ECO from M2's clock stage, reference on extracted wires, 0.08 ns
       more hold margin at the port registers; stopped in detailed route
     - -
     - -
     - -
     - -
     - 2,542
     - -
     - :doc:`closure`
   * - E2
     - ``dbbc_bank``
     - as E1 with 0.03 ns; stopped in the antenna round
     - -
     - -
     - -
     - -
     - 18
     - -
     - :doc:`closure`
   * - E3
     - ``dbbc_bank``
     - as E1 with no extra margin; recovery +0.019 ns at sign-off, from
       the pin uncertainty
     - +0.197
     - 0
     - +0.050
     - -
     - 0
     - -
     - :doc:`closure`
   * - E4
     - ``dbbc_bank``
     - ECO as committed in 6c46fec; flat timing with the kit's Liberty
       hold +0.113 ns
     - +0.343
     - 0
     - +0.049
     - -
     - 0
     - -
     - :doc:`closure`
   * - M3
     - both
     - ``make signoff`` from a clean clone of 6c46fec: partition R16 and
       top R17 both SIGNOFF PASS; every own check passes
     - +0.469
     - 0
     - +0.062
     - 0
     - 0
     - -
     - :doc:`make_signoff`, :doc:`closure`
   * - F1
     - ECO top
     - channel enable ECO on M3's top, routed clean; its timing stage read
       6,303 drivers without parasitics (net and cell names shared in the
       SPEF)
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_channel_enable`
   * - F2
     - ECO top
     - the edit's antenna repair moved 18 released cells; the timing
       stage's check stopped it
     - +0.327
     - 0
     - +0.054
     - -
     - 0
     - -
     - :doc:`eco_channel_enable`
   * - F3
     - ECO top
     - the placer's fill covered the die a second time (172,759 fillers)
     - +0.333
     - 0
     - +0.054
     - -
     - 0
     - -
     - :doc:`eco_channel_enable`
   * - F4
     - ECO top
     - ECO as committed: 120 cells and 38 diodes from the edit, 14 repair
       buffers, no released cell moved
     - +0.341
     - 0
     - +0.054
     - -
     - 0
     - -
     - :doc:`eco_channel_enable`
   * - R18
     - ECO top
     - whole sign-off of F4: SIGNOFF PASS, 31 checks, ``frozen`` and goals
       (134 cells added, 0 moved)
     - +0.467
     - 0
     - +0.063
     - -
     - 0
     - 747,663
     - :doc:`eco_channel_enable`
   * - M4
     - all
     - ``make signoff`` from a clean clone of f1825f7: partition SIGNOFF
       PASS; its routed clock round gave 51 nets other wires than in M3,
       and the rebuilt release top and the ECO top failed ``antenna``,
       ``electrical`` and ``record``
     - +0.187
     - 0
     - +0.052
     - -
     - 0
     - -
     - :doc:`make_signoff`
   * - R19
     - ``dbbc_if``
     - whole sign-off, workspace build of release 1.2's first commit:
       SIGNOFF PASS, 29 checks
     - +0.138
     - 0
     - +0.067
     - -
     - 0
     - 896,573
     - :doc:`release_1_2`
   * - R20
     - ``dbbc_bank``
     - release 1.2 top laid out afresh, workspace build: 30 checks passed,
       ``record`` failed against release 1.0's figures (excepted endpoints
       12,733 against 12,923); its first layout failed ``electrical`` at
       two pins of 309 fF
     - +0.527
     - 0
     - +0.059
     - -
     - 0
     - 757,432
     - :doc:`release_1_2`
   * - M5
     - all
     - ``make signoff`` from a clean clone (d6dac1e, updated to bd6a0d6
       before the top's routed ECO): partition R21 and top R22 SIGNOFF
       PASS with ``--record``; every own check passed, the link's reset sweep
       included
     - +0.550
     - 0
     - +0.059
     - -
     - 0
     - 756,302
     - :doc:`make_signoff`
   * - T1
     - ``dbbc_bank``
     - RTL simulation of the port timing at ``TUNERS`` 3, 4 and 5
       (``make port-timing``)
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`port_timing`
   * - A1
     - ``dbbc_bank``
     - kit antenna deck with only real diodes as protection, on R20's
       merged layout (``make antenna-strict``): 4 gates over 200, largest
       ratio 227.1
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`antenna_strict`
   * - R23
     - ``dbbc_if``
     - whole sign-off within ``make signoff`` in the checkout at c97ecb7
       (M6), on the partition built there from an empty build folder:
       SIGNOFF PASS, 28 checks
     - +0.138
     - 0
     - +0.067
     - -
     - 0
     - 896,570
     - :doc:`release_1_3`
   * - R24
     - ``dbbc_bank``
     - whole sign-off within M6, the first top with diodes at the blocks'
       edges: 29 checks passed, ``drc`` failed NW.b at 16 gaps of two sites
       between diodes
     - +0.568
     - 0
     - +0.053
     - -
     - 16
     - 774,740
     - :doc:`release_1_3`
   * - A2
     - ``dbbc_bank``
     - strict antenna reading of R24's merged layout: no gate over 200
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`antenna_strict`
   * - R25
     - ``dbbc_bank``
     - whole sign-off (``make signoff-bank``) of the top of 3914d00, laid
       out in the checkout from its route stage on: SIGNOFF PASS, 30
       checks
     - +0.629
     - 0
     - +0.062
     - -
     - 0
     - 777,050
     - :doc:`release_1_3`
   * - A3
     - ``dbbc_bank``
     - ``make antenna-strict`` on R25's merged layout: FAIL, three top
       gates (six shapes) at 200.4 to 202.4, none at a block's edge
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`antenna_strict`
   * - R26
     - ``dbbc_if``
     - whole sign-off (``make signoff-if``) of the partition of ba5a500,
       laid out in the checkout with a setup margin of 0.1 ns and margin
       diodes: SIGNOFF PASS, 28 checks
     - +0.260
     - 0
     - +0.067
     - -
     - 0
     - 896,300
     - :doc:`release_1_3`
   * - R27
     - ``dbbc_bank``
     - whole sign-off (``make signoff-bank``) of the top of ba5a500, on
       R26's partition: SIGNOFF PASS, 30 checks
     - +0.579
     - 0
     - +0.047
     - -
     - 0
     - 775,876
     - :doc:`release_1_3`
   * - A4
     - ``dbbc_bank``
     - ``make antenna-strict`` on R27's merged layout: PASS, no gate in
       the deck's report
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`antenna_strict`

Areas of synthesis runs are cell areas from Yosys, those of placement are
the placed cell area with macros (the top counts its partitions and
SRAMs), and that of R1 is sign-off's cell area. R1's slack and DRC figures
are sign-off's, at the slow corner for setup and the fast corner for hold.
R3's slack is from the routed database with wires extracted by the kit's
deck in OpenROAD (setup at the slow corner in ``func``, hold at either
corner with the test controls free); its overflow is global route's before
repair. R4's slack, DRC count (NW.b1 792 and M2.b 1) and area (the top's
own cells) are from its second whole sign-off run; its overflow is global
route's before repair. R5's slack is OpenROAD's at global route after
repair. R7's slack is OpenROAD's at the second global route after
repair, its overflow the first global route's. R8's and R9's slack and DRC
count are from their whole sign-off runs, their overflow the routing
stage's first global route's. K0's and K1's slack is from the partition's
routed database extracted with the kit's deck, at sign-off's capacitance
scales and with the kit's Liberty. R10's figures are its whole sign-off
run's. R11's and R12's setup is OpenROAD's after their routed ECO, R11's
overflow and DRC count its routing stage's and its ECO's. E1 to E4 ran the top's
ECO alone on M2's clock-stage database: their DRC count is the ECO's
detailed route's at its end, and E3's and E4's slack OpenROAD's after the
ECO on extracted wires (hold at either corner with the test controls
free). M2's and M3's figures are their whole sign-off runs' (the top's).
F2 to F4's slack is the ECO timing stage's on extracted wires before (F2,
F3) or after (F4) its repair, hold at either corner with the test controls
free; their DRC count is the ECO's detailed route's at its end. R18's
figures are its whole sign-off run's, its area the top's own cells. M4's
slack is the rebuilt release top's routed ECO's at its end. R19's, R20's
and M5's figures are their whole sign-off runs' (M5's the top's, R22), their
areas sign-off's cell area of the level's own cells; so are R23's to R27's.
