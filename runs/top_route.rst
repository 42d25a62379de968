Top clock tree and the stop at pin access
=========================================

The top was rebuilt on the 144-row partition's views at 3,756.00 x
2,347.38 um, from commit 41b3cc4.

Power grid
----------

Metal5 straps in the core grid stopped pdngen with PDN-0179 ("unable to
repair all channels"), or stalled it for 30 minutes. Drawing the Metal5
straps outside the macros after pdngen, and joining them to the TopMetal1
straps in a second pass over the existing shapes, gave a grid that
``check_power_grid`` finds connected on both nets.

Scan enable
-----------

``repair_design`` had turned ``scan_en`` into a chain of 980 buffers. The
place stage now removes them and builds a bisection tree of 1,170
``buf_4`` in four levels over the 6,407 loads.

Clock tree
----------

The stock tree clocked the SRAMs 1.4 ns late and ran hold repair out of
buffers. The own tree has a ``buf_16`` trunk every 350 um from the west
pin through the channel between ``u_if1`` and ``u_if2`` to a spine with
equal branches to the four partition pins; the registers hang on two taps
built with ``clock_tree_synthesis -clk_nets``, each gated branch is padded
until its mean arrival meets the others, and the SRAMs hang 0.15 ns early.

.. list-table::
   :header-rows: 1

   * - Run
     - Insertion (ns)
     - Skew (ns)
     - Fault and fix
   * - stock register tree, ``buf_8`` trunk every 150 um
     - 7.92
     - 1.57
     - hold repair ran out at 4,782 buffers
   * - two taps
     - 4.11
     - 1.45
     - gated registers 1.1 ns early, so each gate's branch is padded
   * - gates padded
     - 5.43
     - 1.36
     - padding overshot and raised the target
   * - fixed target, new views
     - 3.59
     - 0.813
     - one pad in the trunk overshot by 0.36 ns
   * - each group learns its pad step
     - 3.59
     - 0.693
     -

These figures use placement parasitics. After the tree, setup slack was
+0.748 ns and hold +0.05 ns with 4,334 hold buffers. The project's flat
check over the routed partition and this tree found a skew of 0.876 ns,
because routing added 0.24 ns inside the partition after the top was
balanced to its clock-tree views, and a shift-mode hold of -2.890 ns on the
``lnk_clk`` to ``smp_clk`` paths into the FIFO's first stages.

Routing
-------

Global route with adjustments of 0.3, 0.2 and 0.1 left an overflow of 292
and a setup slack of +0.086 ns after repair. Detailed routing then stopped
in pin access::

   [ERROR DRT-0073] No access point for u_if0/scan_out[0] (dbbc_if)

Only the partitions' north and south scan pins on Metal2 are affected; the
side pins on Metal3 are reached. Opening the abstract's obstruction in
front of the pins, removing every obstruction, stretching or widening the
pins and moving them to Metal4 each still failed, and disconnecting the
scan pins let pin access finish. The cause is not found yet, so the top has
no routed database, no GDS and no whole sign-off run. Every item that needs
them stands in ``signoff/pending``.
