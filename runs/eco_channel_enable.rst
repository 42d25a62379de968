Channel enable ECO, runs F1 to F4 and R18
==========================================

Release 1.1 adds the channel enable register as a functional ECO on the
routed release 1.0 top (:doc:`../doc/plan`, "Release 1.1: channel enable").
The start database is ``build/dbbc_bank/7_eco.odb``, the top after its
routed ECO stage, rebuilt by make at the pinned eight threads. Its final DEF
equals run M3's. The ECO runs in two stages of ``flow/eco/channel_enable``:
``edit.tcl`` adds the cells, connects them, places them, stitches scan and
routes the touched nets (``8_1_edit.odb``, then ``8_2_route.odb``), and
``final.tcl`` times the result on extracted wires and repairs what misses
(``8_final.odb``).

What the ECO adds
-----------------

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where
   * - enable flops (``...u_packer.enable_reg``), each with a multiplexer
     - 16 + 16
     - beside the top's write data registers ``u_cfg_link.top_wdata``
   * - write decode of address ``0x09`` (two AND3, two NOR3) and two
       buffers for its sixteen loads
     - 6
     - beside ``u_cfg_link.top_wr_reg``
   * - ``active`` flops, each with a multiplexer
     - 16 + 16
     - beside each packer's ``fill_half_reg``
   * - AND gates on the kept block and on the discard
     - 16 + 16
     - beside the packer
   * - AND gates on the write request into ``sram_enable``
     - 16
     - beside each ``sram_enable_reg`` in the band channel
   * - clock leaf buffers
     - 2
     - on the tree nets above two full leaves next to the enable flops
   * - antenna diodes
     - 38
     - on the long new nets
   * - buffers on the long new nets
     - 14
     - along the enable and ``active`` nets

That is 172 cells, against 31,559 in the release top outside the fill
(0.55%). No released cell was moved, resized or removed, and 294 nets were
touched by the edit. The write enable of every channel is built from the
released block start (the AND of the packer valid and block start flops of
each partition) and the released kept-block net, which the script finds by
query and checks before it changes anything. The cells' neighbourhood is in
the picture below, with the new cells in red and the new nets' wires in
blue.

.. image:: pictures/eco_channel_enable_area.png

Trials F1 to F3
---------------

The ECO was first run on the release build of M3, whose databases the
pinned build repeats exactly.

F1 routed clean, but the timing stage read the extracted wires with 6,303
unannotated drivers::

   [WARNING STA-1652] .../eco_routed_slow.spef line 1573117, pin eco_ce_decode_low:22 not found.

The script had named each new net like the cell that drives it, and the
SPEF's name map then gave one index to both, so that the reader took the
net's inner nodes for pins of the cell. New nets now end in ``_net``.

F2's timing stage stopped on its own check::

   eco: released cell _18619_ is sg13g2_and2_1 at 3444960 1141560, was sg13g2_and2_1 at 3441120 1141560
   [ERROR FLOW-20] 18 released cells were moved, resized or removed

The edit stage's antenna repair had placed its diodes with every cell free
to move, and 18 released cells beside one packer moved by a site or a row.
Released cells are now locked around every legalisation, the antenna
repair's and the timing repair's included, and both stages check that none
changed.

F3 showed 172,759 fillers in the edited DEF, twice the release's 86,692.
The script put the released fillers back under their own names, but the
placer's own fill then ignored them and covered the die again. The script
now fills what the new cells leave of the removed fillers itself, widest
cell first.

F4, the ECO as committed
------------------------

The edit stage found a spare load on existing leaves for 30 of the 32 new
flops and hung the other two on two new leaf buffers, each driven from the
tree net above a full leaf next to them. The reset and scan enable came from
nearby nets of the same trees. Each new flop went into its chain ahead of
the nearest flop of the sample clock, 4 to 28 um away, and the chain file
``build/eco/channel_enable/scan_chains.txt`` records the new order.
Detailed routing of the touched nets ended clean in its fifth pass, and two
rounds of antenna repair added 38 diodes.

On the extracted wires the routed ECO read setup +0.332 ns and hold
+0.053 ns (both corners, test controls free), with 25 slew or capacitance
misses, all on the new flops' long nets to the packers and the SRAM gates.
One repair round buffered those 14 nets and sized one new cell, and the
second reading was clean::

   eco: routed setup 0.341 ns, hold 0.054 ns with the test controls free, 0 slew or capacitance violations, antenna violations: 0
   eco: no released cell moved, resized or removed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (M3)
     - ECO top
   * - setup, flow's reading on extracted wires
     - +0.469 ns (sign-off)
     - +0.341 ns
   * - insertion delay, flat
     - 4.765 ns
     - 4.765 ns
   * - skew, flat
     - 0.546 ns
     - 0.539 ns
