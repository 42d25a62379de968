make signoff from a clean checkout
==================================

``make signoff`` builds both levels from the committed files to GDS, runs
the whole ``signoff`` command on each level and then the project's own
checks (``flow/signoff.mk``). It was run from a fresh clone of the
repository, with an empty ``build/`` folder, at eight threads
(``make THREADS=8 signoff``), in a folder outside the workspace, so that
``signoff`` found no locked limits beside it and gave ``lock`` as not
applicable at both levels (in the workspace it passes).

First run, commit 1eab1a5
-------------------------

Both levels were synthesised, placed, given their clock trees and routed;
the partition's GDS was written. The top stopped at its GDS::

    [ERROR] LEF Cell 'RM_IHPSG13_1P_BITKIT_16x2_TAP' has no matching GDS/OAS cell. Cell will be empty.
    make: *** [flow/dbbc_bank/rules.mk:82: build/dbbc_bank/7_eco.gds] Error 1

The top's GDS rule was chosen by whether the partition's GDS existed when
make read its rules. In the workspace it always did; on a clean checkout
make took the other rule, a stream without the partition, which stops on
the SRAM's kit cells. The top's placement stamp found the partition's
chain file by the same kind of wildcard. Commit 0c2888f gives the GDS one
rule, which names the partition's GDS as a prerequisite, and names the
chain file in the stamp. Up to the failure, the run had taken 49 minutes,
and its top matched R9 at every figure that the log gives (balance target
4.139 ns with four pads, five late branches moved, routed setup +0.759 ns
and hold +0.039 ns before the ECO, nothing to repair).

Second run, commit 0c2888f
--------------------------

The whole target ran through in 102 minutes (498 minutes of processor
time) and ended ``signoff: PASS``, with every step passing:

.. code-block:: text

    SIGNOFF PASS dbbc_if: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS dbbc_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff:   signoff-if PASS
    signoff:   signoff-bank PASS
    signoff:   clock-slew PASS
    signoff:   flat-timing PASS
    signoff:   clock-targets PASS
    signoff:   partition-targets PASS
    signoff:   audit-final PASS
    signoff:   scan-sim PASS
    signoff:   xprop-final PASS
    signoff: PASS

The rebuilt partition's sign-off figures equal run R1's (setup +0.238 ns,
hold +0.069 ns, skew 0.326 ns, 35,121 placed cells, 874,243 um2), and the
rebuilt top's equal run R9's in every figure that sign-off records except
the RTL simulation's run time (setup +0.783 ns, hold +0.058 ns, skew
0.572 ns, wire length 2,460,419 um, IR drop 0.202%, 304 mW). Flat timing
(+0.070 ns setup, +0.058 ns hold at the slow corner) and the clock targets
(insertion 4.362 ns, skew 0.627 ns) read as on R9. At a fixed thread count
the flow repeats its layouts exactly, so R1 and R9 are what the committed
files build.

Release run M2, commit 4ef28e5
------------------------------

The release commit was cloned afresh into a folder beside the workspace,
so that ``signoff`` found the locked limits and judged ``lock``, and
``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in its empty build
folder. ``--record`` wrote the run's figures into ``runs/signoff.csv``,
which this release carries, so ``record`` reads not applicable. The run
took 151 minutes, while other jobs shared the machine:

.. code-block:: text

    SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff:   signoff-if PASS
    signoff:   signoff-bank PASS
    signoff:   clock-slew PASS
    signoff:   flat-timing FAIL
    signoff:   clock-targets PASS
    signoff:   partition-targets PASS
    signoff:   audit PASS
    signoff:   scan-sim PASS
    signoff:   xprop-final PASS
    signoff:   outline PASS
    signoff: FAIL (flat-timing)

Flat timing failed only in its run with the kit's cell Liberty, at the
slow corner in both modes::

    flat-timing: with the kit Liberty
    flat-timing:   func slow_1p08V_125C setup: WNS 0.001 ns, TNS 0.000 ns
    flat-timing:   func slow_1p08V_125C hold: WNS -0.035 ns, TNS -0.095 ns, below 0.000 ns

With sign-off's Liberty it passed (setup +0.164 ns, hold +0.028 ns at the
slow corner and +0.062 ns at the fast one). The six failing endpoints are
the top's IF input registers (``input_q[9]_reg`` and five more), whose
hold buffers were sized against the flow's estimate; the row stands in the
pending list. The clock targets read an insertion of 4.764 ns and a skew
of 0.545 ns across both levels, the partition's floorplan utilization was
58.40%, the audit found no removed cell in any stage group, and the
outline check found nothing past either die box. How the runs before it
went is in "Closure for hand-off".

Release run M3, commit 6c46fec
------------------------------

After the ECO change (record "Closure for hand-off", runs E1 to E4), the
new release commit was cloned afresh into the same place beside the
workspace, and ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran in
its empty build folder. It took 157 minutes; for its first 80 minutes
the trial E4 shared the machine:

.. code-block:: text

    SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff:   signoff-if PASS
    signoff:   signoff-bank PASS
    signoff:   clock-slew PASS
    signoff:   flat-timing PASS
    signoff:   clock-targets PASS
    signoff:   partition-targets PASS
    signoff:   audit PASS
    signoff:   scan-sim PASS
    signoff:   xprop-final PASS
    signoff:   outline PASS
    signoff: PASS

Flat timing passed with both cell Liberties::

    flat-timing: with the signoff Liberty
    flat-timing:   func slow_1p08V_125C setup: WNS 0.164 ns, TNS 0.000 ns
    flat-timing:   func slow_1p08V_125C hold: WNS 0.173 ns, TNS 0.000 ns
    flat-timing:   func fast_1p32V_m40C hold: WNS 0.062 ns, TNS 0.000 ns
    flat-timing: with the kit Liberty
    flat-timing:   func slow_1p08V_125C setup: WNS 0.001 ns, TNS 0.000 ns
    flat-timing:   func slow_1p08V_125C hold: WNS 0.113 ns, TNS 0.000 ns
    flat-timing:   func fast_1p32V_m40C hold: WNS 0.034 ns, TNS 0.000 ns

The shift mode read the same hold figures. The clock targets read an
insertion of 4.765 ns and a skew of 0.546 ns across both levels, the
partition's floorplan utilization was 58.40%, the audit found no removed
cell in any stage group, the scan chains shifted 182,169 bits at the
partition and 887,746 at the top with no mismatch, the four-state run saw
no unknown at an output, and the outline check found nothing past either
die box. The partition's final DEF and netlist equal M2's, and the top's
final DEF equals E4's.

Release run M4, commit f1825f7
------------------------------

Release 1.1 was cloned afresh beside the workspace and ``make signoff``
ran with no argument in its empty build folder, from 21:35. The flow's
stages ran at the pinned eight threads, as M3's did.

The partition matched M3 through its routing stage and its first clock
round: synthesis netlist, placement, ``6_route`` and ``clock_eco_1`` DEFs
equal byte for byte, and the clock stage's log gave the same figures (200
changes, registers from 2.090 to 2.298 ns). Its final DEF then differed
from M3's in the wires of 51 of its 43,678 nets, with the same cells in
the same places and the same netlist; the incremental route after the
clock round is not repeatable. The partition's timing views moved by tens
of femtoseconds, and the top built on them differed from the first
repair on. One buffer of the top's placement was flipped, the routed
ECO's first reading was setup +0.219 ns and hold -0.153 ns where M3 read
-0.015 and -0.163 ns, and the ECO's three rounds ended with misses::

   eco: routed setup 0.187 ns, hold 0.052 ns with the test controls free, 1 slew or capacitance violations, antenna violations: 1
   eco: misses left after three rounds

The miss is the SRAM output ``u_block_path.gen_part[1].gen_tuner[3].u_sram.u_macro/A_DOUT[3]``
at 0.07 pF against its 0.06 pF limit, and one antenna violation on the scan
enable net ``scan_enable_tree_0_448_net``. Pinning the thread count is
therefore needed but not enough for the release to rebuild exactly, and
the rebuilt release top of M4 is not the one that M3 signed off.

The channel enable ECO ran on that rebuilt top as on M3's: the edit found
every object it queries, added its 120 cells and touched 294 nets, and
moved no released cell. Its timing stage then buffered the new nets, but
it also repaired hold towards the release's 0.05 ns margin (the rebuilt
top read +0.050 ns), found 275 endpoints it could not change, and ended
three rounds with the IF input registers' reset recovery at -0.023 ns in
its own reading and four antenna violations, three of them on new nets.

The partition's sign-off passed (``signoff-if: PASS``). The rebuilt release
top's and the ECO top's runs failed in ``antenna`` and ``electrical``,
while ``slack``, ``equiv``, ``frozen`` (ECO), ``clocks`` and the rest that
had reported by then passed::

   release | FAIL  antenna      0 of 1 items passed, 54 s
   release |         fail nets: 1 nets break an antenna rule: scan_enable_tree_0_448_net on Metal2 at u_block_path.gen_part[1].read_data[37]_reg/SCE (ratio 201.91, at most 200.00)
   release | FAIL  electrical   17 of 19 items passed, 85 s
   release |         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_block_path.gen_part[1].gen_tuner[3].u_sram.u_macro/A_DOUT[3] 69.43 fF (at most 64)
   eco | FAIL  antenna      0 of 1 items passed, 90 s
   eco |         fail nets: 4 nets break an antenna rule: scan_enable_tree_0_448_net on Metal2 at u_block_path.gen_part[1].read_data[37]_reg/SCE (ratio 201.91, at most 200.00), net18411 on Metal3 at eco_ce_active_select_13/A1 (ratio 368.68, at most 200.00), ...
   eco | FAIL  electrical   17 of 19 items passed, 111 s

Both top runs ended in ``SIGNOFF FAIL``. Setup was met, but by less than
the runs that ``runs/signoff.csv`` records, so ``record`` failed too::

   release | SIGNOFF FAIL dbbc_bank (not signed off): 28 passed; failed: antenna, electrical, record; not applicable: frozen, rebuilt, faults
   release |         fail setup_slack_ns: 0.26348, recorded as 0.46911 (within 0.167)
   eco | SIGNOFF FAIL dbbc_bank_eco1 (not signed off): 29 passed; failed: antenna, electrical, record; not applicable: rebuilt, faults
   eco |         fail setup_slack_ns: 0.053315, recorded as 0.46706 (within 0.167)

The partition's run gave ``SIGNOFF PASS dbbc_if: 29 passed``, with ``lock``.

The ECO's timing stage was changed after M4 (commit 164e1ad): it repairs to
sign-off's bars, not the release's margins, repairs antennas after each
reroute, and stops when a round changes no miss. On the workspace build it
writes R18's layout byte for byte. A trial on M4's rebuilt top, at four
threads, did not repeat the recovery miss and left only the two misses
inherited from the release top (run record "Channel enable ECO"). The
misses stand in ``signoff/pending``. The run's own checks were still
running when this record was written, and are not recorded.


Release run M5, commits d6dac1e and bd6a0d6
-------------------------------------------

Release 1.2 was cloned afresh at d6dac1e beside the workspace, and ``make
THREADS=4 signoff SIGNOFF_FLAGS=--record`` ran in its empty build folder,
while the workspace built the same commit (R19, R20). The partition and the
top were built through the top's routed clock stage. The workspace's top
then failed ``electrical`` at two pins of 309 fF against 300 fF that its
routed ECO stage had left (run record "Release 1.2"), so the clone's run
was stopped at that stage, the clone was updated to bd6a0d6, which changes
only that stage's script among the build's inputs, and ``make`` was started
again. Every content stamp up to the top's ``6_clock`` read ``unchanged``,
and ``7_eco.stamp`` read ``changed``:

.. code-block:: text

   stamp: build/dbbc_bank/6_clock.stamp unchanged
   stamp: build/dbbc_bank/7_eco.stamp changed

The partition's final netlist equals the workspace's, and its routing
differs in 885 DEF lines, from its second routed clock round, whose
incremental route is not repeatable; its timing views differ in the fifth
digit. The top's placement then differed in the orientation of two detour
buffers. The top's routed ECO ended after two rounds with setup +0.370 ns
and hold +0.046 ns on the extracted wires and no slew, capacitance or
antenna miss (the workspace's: +0.346 and +0.043 ns).

.. code-block:: text

   SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's run is R21 and the top's R22; both wrote their figures to
``runs/signoff.csv``. R21's figures equal R16's and R19's to the fourth
digit (setup +0.138 ns, hold +0.067 ns). R22 met setup by +0.550 ns and hold
by +0.059 ns, with port-register skew 0.265 ns, clock-pin slew 73 ps, IR
drop 0.212% and 317.6 mW.

Every own check passed, and the run ended ``signoff: PASS``:

.. code-block:: text

   flat-timing: with the signoff Liberty
   flat-timing:   func slow_1p08V_125C setup: WNS 0.166 ns, TNS 0.000 ns
   flat-timing:   func slow_1p08V_125C hold: WNS 0.185 ns, TNS 0.000 ns
   flat-timing:   func fast_1p32V_m40C hold: WNS 0.059 ns, TNS 0.000 ns
   flat-timing: with the kit Liberty
   flat-timing:   func slow_1p08V_125C setup: WNS 0.003 ns, TNS 0.000 ns
   flat-timing:   func slow_1p08V_125C hold: WNS 0.160 ns, TNS 0.000 ns
   flat-timing:   func fast_1p32V_m40C hold: WNS 0.024 ns, TNS 0.000 ns
   clock_targets: insertion delay 4.539 ns at u_block_path.gen_part[0].gen_tuner[0].packed_word[2]_reg/CLK, limit 5.100 ns
   clock_targets: skew 0.560 ns (3.979 to 4.539 ns), limit 0.700 ns
   partition_targets: floorplan utilization 58.40%, target 58.00% within 0.50 points
   partition_targets: channel u_if1 to u_if0 29.82 um, limit 30.00 um
   audit: PASS, reports in build/checks/audit
   scan: 182169 bits compared over 8 chains, 0 mismatches
   scan: 888723 bits compared over 8 chains, 0 mismatches
   XPROP PASS
   outline: [   2.7 s] PASS: every shape lies inside its die box
   reset_sweep: PASS: no fault at any offset; link reset 0/1333 offsets faulty, sample reset 0/320, length 0/4; 1657 runs in 550 s
   signoff: PASS

The shift mode read the same hold figures. Flat setup with the kit's
Liberty is met by 3 ps (by 1 ps in M3), at the partitions' ``u_requant``
count paths.
