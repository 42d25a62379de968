Synthesis: prefix adders against ripple carries
===============================================

The first synthesis of ``tuner_bank`` at the slow corner missed the period
by 1.5 ns. Its worst path was the 32-bit NCO phase add, mapped as a chain
of ``a21o`` cells at about 0.21 ns a bit::

   _11909_/X (sg13g2_a21o_1)   0.207   1.941
   _11922_/X (sg13g2_a21o_1)   0.207   2.148
   ...
   _12105_/Y (sg13g2_a21oi_2)  0.153   6.146

Yosys maps ``$alu`` to a Brent-Kung tree, but the default ABC script for
Liberty mapping rewrites the network for area (``dc2``) before it computes
choices, and folds the tree back into a ripple carry. A changed ``-D``
target did not help, because the structure was already gone.

The flow now maps adders with the Kogge-Stone choices of Yosys and runs ABC
with a delay script that computes choices on the structural network
(``&st; &dch; &nf``), then buffers and sizes with the input constraints in
``flow/synth/abc.constr``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Recipe
     - Cells
     - Area (um2)
     - Worst register-to-register (ns)
   * - ``tuner_bank``
     - default script
     - 9,024
     - 202,763
     - 7.43
   * - ``tuner_bank``
     - prefix adders, delay script
     - 9,554
     - 211,165
     - 4.62
   * - ``dbbc_if``
     - prefix adders, delay script
     - 28,262
     - 608,000
     - 5.16

Figures are from Yosys and OpenSTA at ``slow_1p08V_125C`` with 250 ps
uncertainty and 5% derates, ideal clocks, plain reset flops and no wires,
so scan and placement will take some of the margin. The reset recovery
paths were not buffered in these runs and are left out.
