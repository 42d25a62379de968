Partition views without wires, and the partition's insertion delay
==================================================================

Flat timing over both levels, with the routed partition and the top's
clock-tree database, placed the partitions' flops 0.6 ns later than the top
had balanced them (clock_targets on the tree of run C4: top registers 2.94
to 3.41 ns, partition flops 3.75 to 4.13 ns, skew 1.23 ns). The top had
balanced them with the clock-tree arcs of the partition's slow view, 1.16
to 1.45 ns.

Diagnosis
---------

``abstract.tcl`` called ``extract_parasitics`` and then wrote the views.
``report_parasitic_annotation`` in that state::

   Found 42397 unannotated drivers.

``extract_parasitics`` fills the database but does not annotate the timer,
so every arc of the three views was computed with pin loads only. The
clock-tree path of the view shows it: 14 stages of ``buf_16`` at about
0.10 ns each, where flat timing with extracted wires gives 0.12 to 0.16 ns.
The partition's own route report has the same defect (``route.tcl`` ends
with ``extract_parasitics`` and reports timing), so its final timing report
in the build folder is not a figure with wires. No record or table cites
it; the partition's figures come from sign-off, which extracts on its own.

Fix
---

``flow/lib/parasitics.tcl`` extracts with the kit's deck, writes the SPEF,
reads it back and stops unless every driver of a loaded net has
parasitics. Outputs without a net (the unused ``Q_N`` pins, 6,681 of them)
are counted apart. Run on the routed partition with the SDC read and no
SPEF, it failed as it should::

   [ERROR UKN-0073] parasitics: 35654 drivers of loaded nets have none, such as if_epoch ...

The views are written through it, each corner in a session of its own. The
LEF did not change. Clock to output and clock-tree arcs grew:

.. list-table::
   :header-rows: 1

   * - Arc, slow view
     - Without wires (ns)
     - With wires (ns)
   * - ``max_clock_tree_path``
     - 1.45 to 1.49
     - 1.86 to 1.93
   * - ``min_clock_tree_path``
     - 1.16 to 1.25
     - 1.51 to 1.55
   * - ``ch_valid`` clock to output, smallest load
     - 1.72
     - 2.38

``flow/dbbc_if/latency.tcl`` measures the partition's insertion delay
from its clock pin, with the partition's late derate, a ``buf_16`` driving
the pin, and the kit's extraction: 1.591 to 1.920 ns, mean 1.753 ns, over
7,279 registers (``build/dbbc_if/clock_latency.txt``). The top's tree
script now balances the partition branch with these figures.
