Integration notes
=================

These notes are for the chip team that places ``dbbc_bank`` between the ADC
capture block and the formatter. The ports and their protocols are in
:doc:`interface`, the function in :doc:`plan`.

Views
-----

``make all`` followed by the GDS targets of both levels writes the views
under ``build/``. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Partition ``dbbc_if``
     - Top ``dbbc_bank``
   * - GDS
     - ``build/dbbc_if/6_final.gds``
     - ``build/dbbc_bank/7_eco.gds``
   * - LEF
     - ``build/dbbc_if/dbbc_if.lef``
     - ``build/dbbc_bank/dbbc_bank.lef``
   * - Liberty
     - ``build/dbbc_if/dbbc_if_{slow,typ,fast}.lib``, each written in a
       session with one corner
     - ``build/dbbc_bank/dbbc_bank_{slow,typ,fast}.lib``, each written in
       a session with one corner
   * - netlist
     - ``build/dbbc_if/6_final.v``
     - ``build/dbbc_bank/7_eco.v``
   * - SPEF
     - ``build/dbbc_if/abstract_{slow,typ,fast}.spef``
     - ``build/dbbc_bank/dbbc_bank_{slow,typ,fast}.spef``
   * - SDC
     - ``flow/constraints/dbbc_if_{func,shift,common}.sdc``
     - ``flow/constraints/dbbc_bank_{func,shift,common}.sdc``

Placement and pins
------------------

The outline is 3,756.00 x 2,347.38 um, north up. IF inputs enter on the west
edge, each beside its own partition, in partition order from the north. The
output stream leaves on the east edge. The configuration link and
``lnk_clk`` enter on the north edge above the SRAM field, the scan inputs on
the north edge above the partition column, and the scan outputs on the
south edge below the SRAM field, where the chains end among the top's own
flip-flops. ``smp_clk`` enters on the west edge, level with the
channel between ``u_if1`` and ``u_if2``, with ``smp_rst_n``, ``test_mode``
and ``scan_en`` beside it.

Signals use Metal1 to Metal5. Nothing of the bank is drawn on TopMetal2,
which belongs to the chip.

Power
-----

The bank's grid ends in vertical TopMetal1 strap pairs, 4 um wide and
40 um apart, across the whole die: ``VSS`` straps centred at x = 4.96 um
plus multiples of 40 um, ``VDD`` straps 20 um east of each. Your TopMetal2
grid must feed them: the IR-drop figures of the top assume horizontal
TopMetal2 straps every 100 um from y = 50 um that join every third
TopMetal1 pair (120 um apart), 736 feed points a net
(``flow/dbbc_bank/power_sources.py`` writes them into the sign-off
configuration from the final DEF). The top's share of the 3% static IR-drop limit is 2.0%, and each
partition's is 1.0%.

Clocks and timing
-----------------

``smp_clk`` reaches every flip-flop and SRAM clock pin of the bank within
5.1 ns of the port, with a skew of at most 0.7 ns at the slow corner, so
the port-side blocks can balance against that insertion. ``lnk_clk`` has a
small tree of its own in the north strip.

Every top port but the clocks and resets starts or ends at a register next
to its pin buffer. The budgets, counted from the mean clock arrival at
those registers, are 3.3 ns on the IF inputs, 3.75 ns on ``m_axis_tdata``,
``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tready``, and 8.0 ns on the
configuration link. Inputs are assumed to be driven by ``sg13g2_buf_4`` and
outputs to carry 20 fF.

Resets
------

Both resets are asynchronous and active low. Hold each low for at least 8
``lnk_clk`` cycles (128 ns). ``cfg_ready`` stays low until both domains
are out of reset.

Test
----

In scan shift, hold ``test_mode`` and ``scan_en`` at 1 and run both clocks
at 25 MHz in phase. Chain k runs from ``scan_in[k]`` through the four
partitions and the top's own flip-flops to ``scan_out[k]``; chain 7 ends
with the ``lnk_clk`` flip-flops behind a lockup latch, so ``scan_out[7]``
is timed against ``lnk_clk`` and the other seven against ``smp_clk``. The chains are 4,437
or 4,438 elements long.

Hand-off views
--------------

``make handoff`` builds both levels and copies their views into
``build/handoff/dbbc_if`` and ``build/handoff/dbbc_bank``: GDS, netlist,
abstract LEF, Liberty at the slow, typical and fast corners, SPEF and the
mode SDCs, and for the top also its functional SDC as the routed database
wrote it. The Liberty views carry the functional mode's clocks with the
test controls free (so the scan arcs are there) and no arc on the raw
resets. The kit's extraction deck has one nominal model, so the SPEF of
each corner holds the same nominal values; sign-off times the slow corner
with the capacitance times 1.12 and the fast one times 0.88, and the
Liberty views of both levels take their delays at that scale. The top's
TopMetal1 straps end 0.63 um beyond its north edge, so its LEF reaches
that far past the outline.
