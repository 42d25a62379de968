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
