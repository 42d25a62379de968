The top's routed layout and its first whole sign-off runs
=========================================================

Run R4 took the top from the floorplan to a routed database with every
fix of :doc:`top_pin_access`, :doc:`partition_views` and
:doc:`top_detours`, at commit 26ab647 plus the antenna settings below.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 557 scan connections and 105 others given detour buffers (1,346 in
       all); no connection left whose two L-shaped paths cross a partition;
       WNS +0.894 ns
   * - clock tree
     - skew 0.433 ns and insertion 3.721 ns at most on placement
       parasitics; 4,237 hold buffers; 7 connections detoured after repair;
       flat over both levels on the same parasitics: skew 0.405 ns,
       insertion 3.724 ns, hold +0.077 ns (slow) and +0.042 ns (fast) in
       both modes
   * - global route
     - overflow 523, almost all horizontal at the inner edges of the two
       SRAM columns (x = 2,950 to 3,050 um); WNS -0.053 ns, then +0.074 ns
       after repair
   * - antenna repair before detailed route
     - stopped at first with ``GRT-0232`` (congestion too high); with
       ``-allow_congestion``: 104, 35, 6, 2, 0 violations, 92 jumpers and
       72 diodes
   * - detailed route
     - 0 violations; three antenna rounds after it left one net,
       ``scan_enable_tree_2_1154_net``, at a ratio of 219 against 200
   * - routed timing, kit's deck, nominal RC (OpenROAD)
     - setup +0.068 ns, hold -0.035 ns with the test controls free

The timing ECO on the routed database stopped in detailed route::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2469.12, 299.46) end=(2476.8, 299.88), layer Metal2 on net reg_addr\[27\]

on 77 nets, each ending on a port, a partition pin or an SRAM pin. The DEF
of the database has no such segment, and a detailed route of the unchanged
database, or after only one of the ECO's steps, read it without this error
up to its first pass. After the incremental global route, detailed route
assigned tracks to every net again (102,059 vertical wires) and met the
error in its first pass. The cause is not found, so ``eco_route.tcl``
copies the routed files as the final ones (``ECO_REPAIR=1`` runs the
repair round for study).

Sign-off, first whole run
-------------------------

The first whole run (``build/signoff_full_bank``) read a final database
that the ECO stage had written after ``extract_parasitics``. Sign-off's
note::

   no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

That database broke the minimum-area rule 8,856 times on Metal2, 828 on
Metal3 and 225 on Metal4. The ECO stage now copies the routed files, which
were written before any extraction. Its other findings:

* Pending rows written before the top was routed stood for checks that
  now pass (placement, structure, macros, grid, parasitics, corners,
  gatesim, power), and each such row fails the check.
* ``ir``: the feed points lay beside the straps, since the generator
  assumed ``VDD`` first. ``flow/dbbc_bank/power_sources.py`` now writes
  them from the final DEF (``VSS`` centred at 4.96 um, ``VDD`` at 24.96 um,
  then every 120 um).
* ``crossings``: the write pointer's Gray register is named after the
  synchroniser's input, the read pointer's top Gray bit is its binary
  count's, and the reader's ready flag was not listed. With those entries
  the check passes.
* ``equiv`` and ``rtl``: the partitions' 32 scan inputs, tied in the
  synthesised netlist and joined to the chains after placement, are held
  at 0 for the comparison (``[[inserted]]``), since the partitions read
  them only while ``scan_en`` is 1. With that, ``equiv`` passes.
* Real misses, listed in ``signoff/pending``:

  - setup -0.286 ns at the slow corner in ``func``, three endpoints of the
    32-bit epoch counter in ``gen_part[0].u_timebase``. Sign-off scales the
    deck's capacitance by 1.12 at the slow corner; the flow's nominal
    extraction read +0.068 ns.
  - port-register skew 0.502 ns against 0.5 (``input_epoch[2]_reg`` at
    3.429 ns, mean 3.932 ns), and clock-pin slew at the typical corner up
    to 262 ps against 150 ps at 29 pins, on leaf nets of the west tap and
    of the register tree.
  - slew on four ``scan_en`` tree inputs (2.82 ns against 2.507) and
    capacitance on 22 drivers (up to 385 fF against 300).
  - four shorts of ``VDD`` with ``cfg_data[9]``, ``cfg_valid``,
    ``cfg_first`` and ``cfg_ready``: the pins on the north edge lie on the
    via stack from the top row's rail to a TopMetal1 strap (also the one
    LVS short).
  - one antenna net, ratio 219 against 200.

Passed in that run: lock, design, bench (12 of 12), coverage, mutants, size,
constrained, exceptions, sdc, and on the routed layout placement,
structure, macros, grid, parasitics, corners and gatesim apart from their
stale rows.

Sign-off, second whole run
--------------------------

With the routed files copied as the final ones, the feed points on the
straps, the crossing and comparison entries corrected and the pending list
holding the real misses only, the second whole run
(``make signoff-bank SIGNOFF_FLAGS=--record``, excerpt in
:download:`signoff_dbbc_bank.txt`) ended::

   SIGNOFF OPEN dbbc_bank (not signed off): 23 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, ``func``, slow / typical / fast
     - -0.286 / +2.477 / +3.146 ns
   * - hold, ``func`` and ``shift``, fast / typical / slow
     - +0.001 / +0.083 / +0.149 ns
   * - setup, ``shift``, slow
     - +15.220 ns
   * - clock latency, skew (sign-off's measure, partitions by their views)
     - 3.932 ns, 0.930 ns
   * - port-register skew
     - 0.502 ns (limit 0.5)
   * - clock-pin slew, typical
     - 262 ps (limit 150)
   * - static IR drop
     - 0.547% (6.56 mV), limit 2.0%
   * - DRC
     - 793 (NW.b1 792, M2.b 1); no minimum-area miss once the routed files
       are the final ones
   * - router violations, LVS
     - 0; one short (``VDD`` with ``cfg_first`` and ``cfg_ready``)
   * - power, workload
     - 302 mW, 259 mW of it in the SRAMs and partitions as macros
   * - cells placed at the top, utilisation
     - 32,379, 83.2% of the free core (the partitions and SRAMs take most
       of the die)
   * - mutants, coverage
     - 90% and 85% (control); lines 98.8%, branches 97.2%

The drop, the mutants, the bench, equivalence and the RTL comparison, the
crossings, the grid, the macros and the power all pass at the top, and
``levels`` confirms the partition's own whole run on this GDS and RTL.

The project's own checks on this run and the partition's signed-off run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing (both netlists and sign-off's SPEF, capacitance scaled
       as sign-off scales it)
     - fails: ``func`` setup -0.903 ns at the slow corner (the top's epoch
       counters, and the partitions' ``u_requant`` count paths by
       0.19 ns); hold +0.082 ns (slow) and +0.007 ns (fast) in both
       modes; ``shift`` setup met
   * - clock targets
     - fails: skew 1.133 ns (3.661 to 4.794 ns); insertion 4.794 ns
       within 5.1
   * - partition targets
     - passes: floorplan 58.00%, final 65.91%, channels 29.82 um
   * - cell audit of both final netlists and DEFs
     - passes: no removed cell
   * - clock-pin slew in the SDC
     - passes: no SDC limits it
   * - four-state simulation of both final netlists
     - fails: ``scan_out`` unknown in all 3,997 functional samples after
       reset. The chains now end, near the scan outputs under the SRAM
       field, on data flops without reset (``read_data``, ``band_data``,
       FIFO ``storage``). ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tdata`` with valid and ``cfg_ready`` stay known; 470 words
       in 10 packets came out of the 4,000 cycles.
   * - scan shift simulation
     - the partition passes; the top's run passed, but the next placement
       rewrote the chain file while it ran, so it is no valid run on R4's
       netlist and stays to be repeated

Flat timing read nominal parasitics at both corners until this pass; it
now scales a copy of each SPEF by 1.12 (slow) and 0.88 (fast), as sign-off
does (``flow/checks/scale_spef.py``, which stops on a line it cannot
parse, as it did on a test file with a five-field capacitance line).

What the next pass needs, in order: pins on the north and south edges kept
off the straps' via stacks, a 2.0 um gap between back-to-back SRAMs, a
routed ECO that does not meet DRT-1010 (or repair before detailed route on
capacitance scaled as sign-off scales it), and with it the epoch
counters' setup, the leaf clock slews, the west tap's port skew, the
``scan_en`` tree's slew, the 22 capacitance misses and the last antenna
net; then the flat skew, which the tree script balanced on placement
parasitics (0.405 ns) and which routing took to 1.133 ns.

Run R5, stopped
---------------

A rerun from the floorplan tried the first fixes together: the north and
south pins kept 2.6 um off every TopMetal1 strap centre, a 2.0 um gap
between back-to-back SRAMs, tree clusters of at most 80 um, and repair at
global route with a 0.3 ns setup margin, 20% slew and capacitance margins
and an antenna ratio margin of 10.

.. list-table::
   :header-rows: 1

   * - Stage
     - R4
     - R5
   * - placed WNS
     - +0.894 ns
     - +0.630 ns
   * - WNS after the tree, estimated skew
     - +0.805 ns, 0.433 ns
     - +0.324 ns, 0.433 ns
   * - global route overflow
     - 523
     - 2,081, again at the inner edges of the SRAM columns
   * - WNS at global route after repair
     - +0.074 ns
     - -0.087 ns (the repair found no miss within the margin before the
       second global route, which then lengthened the detours)
   * - detailed route
     - 0 violations
     - 97 after 39 of 64 passes, falling by a few a pass

It was stopped after 39 passes, and the flow stays as it built R4. The
overflow grew where the SRAM pins meet the top's tracks: the wider gap moved
every SRAM by 0.5 um, off the 0.42 um Metal3 pitch that the 1.0 um gap kept
them on. The next pass should take a gap of 1.84 um (two tracks more) and
add the other fixes one at a time, judged at global route.
