Partition clock tree balance, runs K0, K1 and R10
=================================================

The partition's own clock spread, from its pin to its 7,279 registers,
took 0.346 ns of the 0.7 ns skew window across both levels. These runs
found where it came from on the routed database of R1 (run K0) and rebuilt
the tree from R1's placement with two changes (run K1). Insertion figures
are measured as the top reads them: wires extracted with the kit's deck,
capacitance times 1.12, slow corner, late derate, a ``sg13g2_buf_16``
driving ``smp_clk``.

Cause
-----

The tree builder makes an H-tree for the ungated registers and one for
the 91 clock gates, with a tree below each gate. On R1's placement a
register sits 10 to 13 buffers from the pin. On the estimates, the
ungated H-tree was balanced within 0.035 ns down to its last buffers. The
spread came from below them:

* The H-tree's bottom nets were not balanced. One bottom buffer at x =
  1,605 um drove leaves between x = 1,763 and 2,362 um. Its leaves were
  the latest registers, 2.08 ns, and 0.12 ns of their delay lay on that net::

     clkbuf_6_62_0_smp_clk_regs  (1605.1, 446.0) in 1.588 out 1.731 slew 0.120 fo 6
       clkbuf_leaf_245_smp_clk_regs (2213.3, 434.7) in 1.852 out 2.079
       clkbuf_leaf_248_smp_clk_regs (2265.6, 385.6) in 1.859 out 2.083

* Leaves with a single register and small gated branches sat one or two
  levels higher than the rest. These were the earliest registers, 1.74
  to 1.79 ns.
* Routing put 31% of the clock wire on Metal2 (2.5 ohm/um) and 59% on
  Metal3 (1.5 ohm/um). The tree had been built and judged on the
  platform's clock estimate of Metal4 and Metal5 (about 0.65 ohm/um).
  Against those estimates the routed registers came out 0.12 to 0.30 ns
  later, and the long nets were the latest. Routing alone widened the
  spread from 0.289 to 0.346 ns.

The tree builder's own remedies did not apply. ``-balance_levels`` is
obsolete in this OpenROAD, and ``-sink_clustering_levels 2`` built the
same tree. Smaller leaf buffers (``-sink_clustering_buffer``) widened the
spread, to 0.366 ns with ``sg13g2_buf_8`` and 0.503 ns with
``sg13g2_buf_4`` against 0.392 ns (all three on the Metal3 and Metal4
estimate).

Change
------

``cts.tcl`` estimates the clock wires on Metal3 and Metal4, and
``route.tcl`` routes the clock on those two layers only. The tree's own
nets then hold 7.6 mm of their 102 mm on Metal2. The rest of Metal2 is
pin access and the short register nets.

After the tree is built, ``cts.tcl`` balances its leaves (the cells that
drive registers) on these estimates. The latest leaf is the target. In
each round, every leaf that is early by more than 0.6 of a pad's delay
has its registers moved onto a new ``sg13g2_buf_4`` beside it. The pad
goes on the output side, so the leaf's parent keeps its load, and a leaf
that also drives buffers delays only its own registers. The pad's delay
is measured again after every round. Inserting pads ahead of the leaves
was tried first and rejected. It lightened the parent nets, so one pad
added 0.05 to 0.30 ns. Leaves nested below other leaves were also
delayed twice::

   flow: balance: 1093 leaves 2.158 to 2.545 ns
   flow: balance round 1: 1067 pads of 0.117 to 0.216 ns, leaves now 2.320 to 2.609 ns
   flow: balance round 2: 322 pads of 0.128 to 0.165 ns, leaves now 2.449 to 2.612 ns
   flow: balance round 3: 189 pads of 0.128 to 0.129 ns, leaves now 2.468 to 2.612 ns
   flow: balance: 1578 pads
   flow: clock arrival at 7279 register pins 2.461 to 2.684 ns, spread 0.223 ns

Results
-------

K1 was routed at four threads in 25 minutes with no overflow, no routing
violation and no antenna violation. Slack figures are from the routed
database, extracted with the kit's deck and timed at sign-off's
capacitance scales (1.12 slow, 0.88 fast). On R1 this method reads less
slack than sign-off did (+0.070 against +0.238 ns setup, +0.042 against
+0.069 ns hold), so read the columns against each other.

.. list-table::
   :header-rows: 1

   * - Figure
     - K0 (R1's tree)
     - K1
   * - insertion from the pin, min / mean / max (ns)
     - 1.741 / 1.901 / 2.088
     - 1.987 / 2.118 / 2.249
   * - spread over the registers (ns)
     - 0.346
     - 0.262
   * - spread at the clock tree stage, Metal3 and Metal4 estimate (ns)
     - 0.392
     - 0.223
   * - setup, slow, ``func`` (ns)
     - +0.070
     - +0.037
   * - hold, slow / fast, ``func`` and ``shift`` (ns)
     - +0.159 / +0.042
     - +0.119 / +0.024
   * - setup, ``shift`` (ns)
     - +31.737
     - +31.704
   * - flow's routed WNS, nominal extraction (ns)
     - +0.011
     - +0.003
   * - hold buffers, clock tree stage / routing stage
     - 225 / 1,305
     - 970 / 79
   * - clock buffers (cell area, um2)
     - 1,520 (68,904)
     - 3,097 (91,763), of which 1,578 pads
   * - clock wire, Metal2 / Metal3 / Metal4 (um)
     - 212,278: 65,685 / 125,365 / 21,228
     - 230,061: 54,780 / 133,942 / 41,339
   * - cell area (um2), utilisation
     - 874,243, 65.9%
     - 893,601, 67.0%
   * - worst clock slew, slow (ns)
     - 0.274
     - 0.272

The spread falls by 0.084 ns. The mean insertion rises by 0.217 ns, so the
top must read the partition's new latency and balance against it again.
With R9's 4.362 ns that would give about 4.58 ns of insertion across both
levels, against the limit of 5.1 ns.

On the final floorplan (R10)
----------------------------

R10 built the partition from the floorplan with its rows one row in from
the north and south edges, so its placement differs from R1's. The same
tree stage then read the leaves from 2.150 to 2.480 ns and padded 1,054 of
1,088 leaves, to 2.400 to 2.581 ns on its estimates. Routed, the spread did
not fall, and it did not rise by much either: 1.892 to 2.249 ns (0.357 ns,
against R1's 0.346 ns). The 285 registers on the 34 leaves left unpadded
were now the earliest, 0.14 ns before the rest, because a routed pad adds
about 0.136 ns where the estimate gave less. The latest were leaves whose
registers spread over 200 um (``clkpad_532``, from x = 1,956 to 2,172 um).
Balancing on the estimates cannot see either.

The partition therefore got a stage of its own on the routed database,
``flow/dbbc_if/clock_eco.tcl``, between routing (now ``6_route``) and the
final database. It extracts in a process of its own, reads the wires at
the slow corner's 1.12 and times each leaf from the pin as
``latency.tcl`` does. Every leaf that starts more than 0.24 ns before the
latest register gets a ``sg13g2_buf_4`` pad on its output side, as far as
its own latest register stays at or before the latest of all. The drivers
of the leaves within 30 ps of the latest get the next larger buffer. The
change is placed with every other cell locked, routed incrementally and
extracted again. If the spread does not fall, the routed database stands.
Last, setup and hold are repaired on the extracted wires, with the test
controls free for hold, and routed in.

::

   clock_eco: 1088 leaves, registers from 1.892 to 2.249 ns, spread 0.357 ns
   clock_eco: 229 changes, registers from 2.005 to 2.215 ns, spread 0.210 ns
   clock_eco: balanced setup -0.077 ns, hold 0.031 ns
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.

The 229 changes are 225 pads and four drivers resized from
``sg13g2_buf_4`` to ``sg13g2_buf_8``. Detailed route ended with no
violation and no antenna violation. ``latency.tcl`` then reads R10's
insertion from the pin as 2.006 / 2.088 / 2.215 ns (min, mean, max), a
spread of 0.209 ns against R1's 0.347 ns, with the mean 0.187 ns higher.
Sign-off's figures for R10 are in the run table.

Open points
-----------

* The tree stage's own balance still pads 1,054 leaves on estimates that
  the routed stage then corrects. The pads add clock power, which was not
  measured separately. R1's clock power was 20.3 mW at sign-off.
* The worst clock slew at the slow corner was 0.272 ns in K1, at
  ``clkbuf_leaf_249_smp_clk_regs/A``, over the tree's 0.20 ns target as in
  R1 (0.274 ns). Sign-off's clock-pin slew at the typical corner is judged
  against its own 150 ps limit.
* The 0.24 ns aim of the routed stage leaves the remaining spread to the
  registers within each leaf and to leaves that can take no pad without
  passing the latest register.
