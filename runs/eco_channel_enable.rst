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

R18, the ECO top's whole sign-off
---------------------------------

The ECO top's whole run gave ``SIGNOFF PASS dbbc_bank_eco1: 31 passed``
(``runs/signoff_dbbc_bank_eco1.txt``). Its ``[frozen]`` check found the
release 1.0 top's pins, outline and placement unchanged, ``equiv`` proved
the ECO netlist equal to the patched RTL synthesised afresh, and ``rtl``
matched it with the patched RTL. Run again from its stamps, the ECO wrote
the same final DEF and netlist byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top (R17, M3)
     - ECO top (R18)
   * - cells added, moved, resized, removed
     - -
     - 134, 0, 0, 0 (diodes and fill not counted)
   * - nets rerouted
     - -
     - 601
   * - setup, slow corner
     - +0.469 ns
     - +0.467 ns
   * - hold, fast corner
     - +0.062 ns
     - +0.063 ns
   * - port-register skew, clock-pin slew
     - 0.265 ns, 78 ps
     - 0.221 ns, 78 ps
   * - insertion delay and skew, flat, slow corner
     - 4.765 ns, 0.546 ns
     - 4.765 ns, 0.539 ns
   * - flat timing, kit's Liberty: setup, hold slow, hold fast
     - +0.001, +0.113, +0.034 ns
     - +0.001, +0.114, +0.034 ns
   * - IR drop, power
     - 0.212%, 316.7 mW
     - 0.212%, 316.9 mW
   * - scan bits shifted over the eight chains
     - 887,746
     - 888,690 (chains 0, 1, 3 and 4 longer by 12, 4, 13 and 3 flops)

The own checks on the ECO top (``make eco-flat-timing eco-clock-targets
eco-audit eco-scan-sim eco-xprop eco-outline``) all passed; the audit
counts 172 cells in the functional ECO's group (with the 38 diodes) and no
removed cell.

Worst paths of the ECO
----------------------

The worst paths of the ECO top as a whole are those of the release top
(``runs/paths_worst.txt``). ``make eco-paths`` reports the paths into the
new flops and through the new gates on R18's layout. The tightest setup
path through a new gate runs through a channel's kept-block AND into its
stamp clock gate, with 1.986 ns to spare::

   u_block_path.gen_part[0].gen_tuner[0].u_packer.sample_valid_reg/Q (sg13g2_sdfrbp_1)   5.172
   _26836_/X (sg13g2_and2_1)                                                           6.893
   _26929_/Y (sg13g2_nor2b_2)                                                          8.000
   eco_ce_kept_1/X (sg13g2_and2_1)                                                     8.431
   _26931_/X (sg13g2_or2_1)                                                            9.214
   u_block_path.gen_part[0].gen_tuner[1].u_packer.u_stamp_gate.u_cell/GATE             9.255
   1.986   slack (MET)

Into the new flops, the worst setup slack is +2.883 ns (recovery from the
sample reset) and +5.248 ns on data; the worst hold slack at the fast
corner is +0.130 ns, on the scan input of an enable flop stitched behind a
parser register, and +1.205 ns on removal.

The ECO on a rebuilt top (M4)
-----------------------------

In the release run M4 the release 1.0 top rebuilt differently from M3's
(run record "make signoff from a clean checkout"). The edit stage found
every object it queries on that top as well, added the same 120 cells,
touched 294 nets and moved no released cell. Its timing stage, as committed
in f1825f7, also repaired hold towards the release's 0.05 ns margin, since
the rebuilt top read +0.050 ns; it could not change the 275 released
endpoints under that margin, and after three rounds read the IF input
registers' reset recovery at -0.023 ns and four antenna violations, three
on new nets::

   eco: routed setup -0.023 ns, hold 0.052 ns with the test controls free, 1 slew or capacitance violations, antenna violations: 4
   eco: misses left after three rounds

The timing stage now repairs to sign-off's bars only, repairs antennas
after every reroute, and stops when a round changes no miss. It writes
R18's layout byte for byte on the workspace build. A trial on M4's
rebuilt top, at four threads, kept the recovery path met. Its antenna
repair went from 4 to 1 to 2 violations within its first round, and the
round then read only the two misses inherited from the release top::

   eco: routed setup 0.108 ns, hold 0.052 ns with the test controls free, 1 slew or capacitance violations, antenna violations: 1

The antenna miss left is ``scan_enable_tree_0_448_net`` and the capacitance
miss ``A_DOUT[3]``, both on released nets. The trial was not signed off.

