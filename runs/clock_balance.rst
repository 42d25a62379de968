Clock balance on the routed tree
================================

Until R9 the top balanced its clock branches on global-route parasitics, in
the balance stage and again in the routing stage, and corrected each kind
of branch by a bias: 0.30 ns for the field's register taps, 0.35 ns for the
clock gates, 0.10 ns for the west line tree and 0.09 ns for the partitions'
pins. The biases were read off R8's and R9's trees. This record finds the
cause of the gap, replaces the biases by a measurement on the routed
database, and gives the result.

Cause of the gap
----------------

R9's tree was read twice with the same cells: on the balance stage's global
route (``estimate_parasitics -global_routing``) and on the routed database
with the kit's extraction at sign-off's scale. Both at the slow corner, on
all 1,585 clock nets:

.. list-table::
   :header-rows: 1

   * - Clock nets of R9
     - Global route
     - Detailed route
   * - wire length (mm)
     - 269.9
     - 195.9
   * - Metal2, Metal3 (mm)
     - 136.2, 114.3
     - 95.0, 79.9
   * - Metal4, Metal5 (mm)
     - 16.1, 3.2
     - 17.5, 3.5
   * - vias
     - 17,110
     - 21,869

Layer assignment hardly differs: about 90% of the clock wire lies on Metal2
and Metal3. Global route is 38% longer. A fit over the nets gives about
6.4 um more per pin and 5% more per um: global route joins the centres of
the routing cells that hold the pins, not the pins, so a short leaf net with
eight flops gains about 50 um. Its wires are also timed with the platform's
layer table, which gives Metal2 and Metal3 2.5 and 1.5 ohm/um, against
0.49 ohm/um from the technology LEF. Along one path, from the clock port
to a field register:

::

   clock port -> trunk (10 buffers) -> delay line -> register tap -> 14 tree levels -> flop
   global route late by   0.000          0.161         0.178           0.182 ... 0.311

Each trunk buffer's long wire adds 10 to 40 ps, and each tree level 5 to
15 ps, of which about 6 ps is cell delay into the extra load. A branch thus
reads late in proportion to its depth and wire: the field's registers, 20
levels deep, by 0.32 ns on average (6,403 flops, from 0.08 to 0.46 ns), and
the partitions' pins, behind the trunk only, by 0.08 ns. The capacitance
scale is not the cause: both readings use sign-off's 1.12.

A cell-level model of this, per pin and per layer, would have to be fitted
again for every tree. The flow therefore keeps global route for a first,
rough balance, and measures the routed tree.

Clock ECO stage
---------------

The new stage ``6_clock`` (``flow/dbbc_bank/clock_eco.tcl``) runs on the
routed database, between routing and the timing ECO:

#. extract in a process of its own, and read the wires at sign-off's scale;
#. time every sink of ``smp_clk`` at the slow corner: the registers,
   grouped by the clock net that drives them, each SRAM clock pin, and each
   partition pin plus the partition's own insertion from its routed layout
   (minimum and maximum);
#. in the first round, balance the branches' means at their roots, as the
   balance stage does, on the extracted arrivals;
#. in later rounds, pad every group that starts more than 0.56 ns before
   the latest sink, as far as its own latest sink stays at or before it;
#. place the pads with every other cell locked, route them incrementally,
   repair antennas, and save the round;
#. repeat while the spread falls, at most three rounds, and keep the best
   round.

The 0.56 ns aim lies 40 ps inside the 0.60 ns aim across both levels, for
what sign-off's own extraction and the partition's flat wires can move.
The balance stage and the routing stage now take the global-route means as
they are, with no bias.

Trial on R9
-----------

The stage was first run on R9's routed database (with R9's balance, which
had the biases):

.. list-table::
   :header-rows: 1

   * - Round
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
     - Pads
   * - routed (R9)
     - 3.735
     - 4.362
     - 0.627
     - 
   * - 1, branch means
     - 3.736
     - 4.363
     - 0.627
     - 1
   * - 2, early groups
     - 3.825
     - 4.359
     - 0.534
     - 6

The stage's measure of R9, 0.627 ns, equals the flat check's figure of R9
to the picosecond. Round 2 padded four early leaf nets of the field and
two SRAM clock pins. Detailed route ended each round with no violation.

In the release run
------------------

In run M2 the balance stage took the global-route means as they are. The
routed top then read its sinks, with the partitions' own insertion, from
4.102 to 4.833 ns, a spread of 0.730 ns: the 0.1 to 0.3 ns that global
route had read the field late now showed as field registers early, and a
few leaves behind slow buffers late. The stage's first round hung 12 late
branches on earlier nets and padded two branch roots (0.587 ns); the
second gave three slow buffers a ``sg13g2_buf_16`` and padded one group
(0.528 ns). The flat check then read a skew of 0.545 ns across both levels
(4.219 to 4.764 ns) at the slow corner with sign-off's Liberty, within the
0.60 ns aim and the 0.7 ns limit, and an insertion of 4.764 ns against
5.1 ns. Fast hold over both levels stayed met (+0.062 ns).
