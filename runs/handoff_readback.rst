Hand-off read-back
==================

The hand-off package of both levels was written by ``make handoff`` and
read back by ``make handoff-check`` as a chip integrator would read it:
the checksums, each level's LEF against its GDS in KLayout, and each
level's netlist, SPEF and SDC in OpenSTA against the whole sign-off runs
R1 (``build/signoff_full_if``) and R9 (``build/signoff_full_bank``). The
package was last written at commit cfcb5c6, with uncommitted changes in the
tree. Its manifest reads both runs and finds every level's GDS and netlist,
and the partition's three Liberty views, identical to the files that the
runs judged::

    manifest: R1 build/signoff_full_if: SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    manifest: R9 build/signoff_full_bank: SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    manifest: 22 files match manifest.json (commit cfcb5c6, written 2026-12-26 04:28:05 UTC)

The views themselves were not rebuilt. ``make handoff`` would have rebuilt
the partition's abstract and the top from its balance stage on, because
commit 1eab1a5 changed ``flow/checks/scale_spef.py`` and
``flow/dbbc_bank/rebalance.tcl`` after the views were built, which changes
those stages' content stamps, and later commits change more stages. The
package was therefore written from the existing views with
``make -o dbbc_if -o bank-gds -o bank-views handoff``, and checked with
``make -o handoff handoff-check``.

Package
-------

Two views changed, so that the package reads without the project's tools:

.. list-table::
   :header-rows: 1

   * - View
     - Before
     - After
   * - SPEF
     - the nominal extraction, the same file under each corner's name
     - each corner's extraction at sign-off's capacitance scale (1.12 slow,
       0.88 fast), the file that the corner's Liberty view was written from
   * - SDC
     - the committed mode and common files, which call the sign-off tool's
       helpers, and the top's functional SDC as its routed database wrote it
     - one file for each level and mode, written by
       ``flow/checks/handoff_sdc.tcl``, with the port delays on a named
       register clock pin
   * - manifest
     - none
     - ``MANIFEST``, ``manifest.json`` and ``SHA256SUMS``; the target fails
       unless the views are the signed-off ones

Layout
------

``flow/lib/stream_gds.py`` streams the DEF through the kit's layer map, so
a pin is a shape on datatype 2 of its metal with a text label on
datatype 25, and the outline is a box on 189/4. The read-back reads the
LEF with KLayout's LEF reader through the same map, and compares shape for
shape on each pin layer:

.. code-block:: text

    readback_layout: boundary agrees: (0,0;3756,2347.38)
    readback_layout: note: the layout reaches 0.630 um beyond the south edge of the outline, in the GDS and the LEF alike
    readback_layout: note: the layout reaches 0.630 um beyond the north edge of the outline, in the GDS and the LEF alike
    readback_layout: 146 pins agree by name, layer and shape; 332 GDS pin figures, 186 of them without a label of their own (supply straps, matched by position only)
    readback_layout: PASS dbbc_bank

The partition passes alike with 126 pins, and reaches 0.22 um beyond its
north and south edges, where the Metal1 rails of its edge rows are
centred on the outline. The top's ``VSS`` straps reach 0.63 um beyond the
south edge as its ``VDD`` straps do beyond the north edge.

Timing
------

Each session reads the cell and SRAM Liberty that sign-off read, as its
timing script names them, then the package's netlist, the corner's SPEF,
the mode's SDC and, at the top, the partition's Liberty view of the
corner. It enables recovery, removal and clock-gating checks as sign-off
does and takes the worst slack of the setup and of the hold checks. The
cell Liberty that sign-off read is the flow platform's copy, revision
0.1.3, and not the kit's installed revision 0.1.4.

The tolerance is 10 ps. Paths between registers agree to the picosecond,
since the scaled SPEF gives the same slack as sign-off's own extraction
(+0.2379 ns in the partition with either file). A path from or to a port
moves by the offset of its SDC reference register from sign-off's mean
arrival, which each session prints:

.. code-block:: text

    readback_timing: port delays of smp_clk on u_block_path.gen_part[2].u_timebase.sample_index[2]_reg/CLK, arrival 3.8664 ns, sign-off mean 3.8681 ns (-1.7 ps)
    readback_timing: dbbc_bank func slow hold: +0.1629 ns at input_i[13]_reg/D, sign-off +0.1645 ns, difference -1.6 ps, PASS

The offsets reach 7.5 ps at the fast corner, so setup at fast is printed
and not compared. Setup is compared at slow, hold at slow and fast, in both
modes:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Check
     - Read-back (ns)
     - Sign-off (ns)
     - Difference (ps)
   * - ``dbbc_if``
     - ``func``
     - slow
     - setup
     - +0.2379
     - +0.2379
     - 0.0
   * - ``dbbc_if``
     - ``func``
     - slow
     - hold
     - +0.1799
     - +0.1799
     - 0.0
   * - ``dbbc_if``
     - ``func``
     - fast
     - hold
     - +0.0694
     - +0.0694
     - 0.0
   * - ``dbbc_if``
     - ``shift``
     - slow, fast
     - setup, hold
     - +31.9049, +0.1799, +0.0694
     - the same
     - 0.0
   * - ``dbbc_bank``
     - ``func``
     - slow
     - setup
     - +0.7831
     - +0.7831
     - 0.0
   * - ``dbbc_bank``
     - ``func``
     - slow
     - hold
     - +0.1629
     - +0.1645
     - -1.6
   * - ``dbbc_bank``
     - ``func``
     - fast
     - hold
     - +0.0579
     - +0.0579
     - 0.0
   * - ``dbbc_bank``
     - ``shift``
     - slow, fast
     - setup, hold
     - +15.3678, +0.1629, +0.0579
     - +15.3678, +0.1645, +0.0579
     - 0.0, -1.6, 0.0

With the kit's cell Liberty, revision 0.1.4, the same views read slower.
These figures are recorded and not compared:

.. list-table::
   :header-rows: 1

   * - Level, ``func``
     - Setup slow (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - ``dbbc_if``
     - +0.0595 (-178.4 ps)
     - +0.1272 (-52.7 ps)
     - +0.0390 (-30.4 ps)
   * - ``dbbc_bank``
     - +0.7589 (-24.2 ps)
     - +0.1072 (-57.3 ps)
     - +0.0390 (-18.9 ps)

The partition's worst setup path moves to ``u_requant`` state counters.

Faults
------

``make handoff-check-faults`` feeds both read-backs a fault on the
partition's real views, and passes only because both fail. An SDC with a
9 ns period::

    readback_timing: dbbc_if func slow setup: +0.9049 ns at stat_rdata[2]_reg/D, sign-off +0.2379 ns, difference +667.0 ps, FAIL

and a LEF with ``scan_out[0]`` one track east::

    readback_layout: FAIL: Metal2: 1 LEF pin shapes not drawn as pins in the GDS, such as (152.54,0;152.74,0.6)
    readback_layout: FAIL: Metal2: 1 GDS pin shapes not in the LEF, such as (152.06,0;152.26,0.6)
    readback_layout: FAIL: label scan_out[0] on Metal2 at (152.160, 0.300) lies on no LEF shape of scan_out[0]

The partition read with its nominal SPEF instead of the slow one gives
+0.4709 ns of setup, 233 ps off, and fails as well. The unit tests
``tests/unit/test_readback_*.py`` hold the layout read-back, the manifest
and the table generators to failing inputs that need no build.

Open
----

* ``make handoff`` was not run through its prerequisites, for the reason
  above. After the next whole runs the package must be written again, and
  the run names ``IF_RUN`` and ``BANK_RUN`` in the Makefile renewed.
* The supply straps are matched by position only, since the GDS labels one
  strap of each net.
* Neither LEF carries antenna figures on its pins.
* Setup at the fast corner and the kit's Liberty revision are reported and
  not judged.

Release run M2
--------------

The package was written again from the release run's views, in its clone
of 4ef28e5, with ``make THREADS=8 handoff handoff-check IF_RUN=R13
BANK_RUN=R14``. Both targets passed. The manifest ties the views to the
two whole sign-off runs::

    manifest: R13 build/signoff_full_if: SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    manifest: R14 build/signoff_full_bank: SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

In KLayout the outlines match the LEF sizes, and every pin matches by name,
layer and shape (126 at the partition, 146 at the top); both LEFs now
carry antenna figures and nothing of either lies past its outline. In
OpenSTA, with sign-off's Liberty, the slacks agree with sign-off within
the 10 ps tolerance:

.. code-block:: text

    handoff-check:   dbbc_if    func   slow    signoff  setup  0.1376    0.1376      0.0            PASS
    handoff-check:   dbbc_if    func   slow    signoff  hold   0.2363    0.2363      -0.0           PASS
    handoff-check:   dbbc_if    func   fast    signoff  setup  3.3750    3.3760      -1.1           not compared
    handoff-check:   dbbc_if    func   fast    signoff  hold   0.0669    0.0669      0.0            PASS
    handoff-check:   dbbc_if    shift  slow    signoff  setup  31.8046   31.8046     -0.0           PASS
    handoff-check:   dbbc_if    shift  slow    signoff  hold   0.2363    0.2363      -0.0           PASS
    handoff-check:   dbbc_if    shift  fast    signoff  setup  35.0420   35.0430     -1.1           not compared
    handoff-check:   dbbc_if    shift  fast    signoff  hold   0.0669    0.0669      0.0            PASS
    handoff-check:   dbbc_bank  func   slow    signoff  setup  0.4311    0.4311      -0.0           PASS
    handoff-check:   dbbc_bank  func   slow    signoff  hold   0.0535    0.0546      -1.1           PASS
    handoff-check:   dbbc_bank  func   fast    signoff  setup  3.1244    3.1339      -9.5           not compared
    handoff-check:   dbbc_bank  func   fast    signoff  hold   0.0238    0.0152      8.6            PASS
    handoff-check:   dbbc_bank  shift  slow    signoff  setup  14.1358   14.1358     0.0            PASS
    handoff-check:   dbbc_bank  shift  slow    signoff  hold   0.0535    0.0546      -1.1           PASS
    handoff-check:   dbbc_bank  shift  fast    signoff  setup  17.4173   17.4173     0.0            not compared
    handoff-check:   dbbc_bank  shift  fast    signoff  hold   0.0238    0.0152      8.6            PASS

With the kit's Liberty the views read slower again, recorded and not
compared. The top's hold then reads -0.010 ns at the slow corner and
-0.013 ns at the fast one, and the partition's setup -0.030 ns, the same
Liberty gap that the pending row of flat timing records:

.. code-block:: text

    handoff-check:   dbbc_if    func   slow    kit      setup  -0.0297   0.1376      -167.3         not compared (kit Liberty)
    handoff-check:   dbbc_if    func   slow    kit      hold   0.1737    0.2363      -62.6          not compared (kit Liberty)
    handoff-check:   dbbc_if    func   fast    kit      setup  3.3424    3.3760      -33.6          not compared (kit Liberty)
    handoff-check:   dbbc_if    func   fast    kit      hold   0.0278    0.0669      -39.1          not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   slow    kit      setup  0.3050    0.4311      -126.0         not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   slow    kit      hold   -0.0102   0.0546      -64.7          not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   fast    kit      setup  3.0342    3.1339      -99.7          not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   fast    kit      hold   -0.0133   0.0152      -28.6          not compared (kit Liberty)

Release run M3
--------------

The package was written again from M3's views, in its clone of 6c46fec,
with ``make THREADS=8 handoff handoff-check`` (``IF_RUN=R16`` and
``BANK_RUN=R17`` by default). Both targets passed. The manifest names the
commit as ``6c46fec (dirty)``: the only change in that clone was
``runs/signoff.csv``, which the run's ``--record`` wrote. It ties the
views to the two whole sign-off runs::

    manifest: R16 build/signoff_full_if: SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    manifest: R17 build/signoff_full_bank: SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record

KLayout found the outlines and all pins in agreement at both levels. In
OpenSTA, with sign-off's Liberty, the slacks agree with sign-off within
the 10 ps tolerance; the partition's figures are those of M2:

.. code-block:: text

    handoff-check:   dbbc_bank  func   slow    signoff  setup  0.4691    0.4691      0.0            PASS
    handoff-check:   dbbc_bank  func   slow    signoff  hold   0.1832    0.1832      0.0            PASS
    handoff-check:   dbbc_bank  func   fast    signoff  setup  3.1244    3.1338      -9.5           not compared
    handoff-check:   dbbc_bank  func   fast    signoff  hold   0.0624    0.0624      -0.0           PASS
    handoff-check:   dbbc_bank  shift  slow    signoff  setup  14.1358   14.1358     0.0            PASS
    handoff-check:   dbbc_bank  shift  slow    signoff  hold   0.1832    0.1832      0.0            PASS
    handoff-check:   dbbc_bank  shift  fast    signoff  setup  17.4173   17.4173     -0.0           not compared
    handoff-check:   dbbc_bank  shift  fast    signoff  hold   0.0624    0.0624      -0.0           PASS

With the kit's Liberty, recorded and not compared, the top's hold now
reads +0.151 ns at the slow corner and +0.051 ns at the fast one (-0.010
and -0.013 ns in M2). The partition alone still reads -0.030 ns of setup:

.. code-block:: text

    handoff-check:   dbbc_if    func   slow    kit      setup  -0.0297   0.1376      -167.3         not compared (kit Liberty)
    handoff-check:   dbbc_if    func   fast    kit      hold   0.0278    0.0669      -39.1          not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   slow    kit      setup  0.3431    0.4691      -126.1         not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   slow    kit      hold   0.1514    0.1832      -31.8          not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   fast    kit      hold   0.0514    0.0624      -11.0          not compared (kit Liberty)

Release 1.2, run M5
-------------------

``make handoff handoff-check`` ran in M5's clone after its ``make
signoff``, with the run names R21 and R22 given on the command line (the
clone's commit, bd6a0d6, still named the workspace's runs). Both layouts
read back (``readback_layout: PASS`` for both levels), the 22 files
matched their checksums, and every compared slack equalled sign-off's
within 0.1 ps. The manifest marks the commit dirty, because the clone's
tree carried the ``runs/signoff.csv`` that the run had just recorded:

.. code-block:: text

    handoff-check:   dbbc_bank  func   slow    signoff  setup  0.5498    0.5498      0.0            PASS
    handoff-check:   dbbc_bank  func   slow    signoff  hold   0.1847    0.1847      0.0            PASS
    handoff-check:   dbbc_bank  func   fast    signoff  hold   0.0589    0.0589      -0.0           PASS
    handoff-check:   dbbc_if    func   slow    kit      setup  -0.0297   0.1376      -167.3         not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   slow    kit      setup  0.3696    0.5498      -180.2         not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   fast    kit      hold   0.0443    0.0589      -14.6          not compared (kit Liberty)
    handoff-check: PASS

The partition alone still reads -0.030 ns of setup with the kit's Liberty,
recorded and not compared. The clock and scan tables of the integration
notes were written again from this package (``make handoff-doc``).

Release 1.3, runs R26 and R27
-----------------------------

``make THREADS=4 handoff-check`` ran in the checkout at ba5a500 after R26
and R27, with the run names R26 and R27 set in the Makefile (uncommitted
at the time, so the manifest marks the tree dirty). make wrote the top's
fast and typical views, which were missing, and the package. Both layouts
read back (``readback_layout: PASS`` for both levels), the 22 files
matched their checksums, and every compared slack equalled sign-off's
within 0.1 ps:

.. code-block:: text

    manifest: R26 build/signoff_full_if: SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    manifest: R27 build/signoff_full_bank: SIGNOFF PASS dbbc_bank: 30 passed; not applicable: frozen, rebuilt, faults, record
    handoff-check:   dbbc_if    func   slow    signoff  setup  0.2600    0.2600      0.0            PASS
    handoff-check:   dbbc_if    func   fast    signoff  hold   0.0669    0.0669      -0.0           PASS
    handoff-check:   dbbc_bank  func   slow    signoff  setup  0.5789    0.5789      0.0            PASS
    handoff-check:   dbbc_bank  func   fast    signoff  hold   0.0468    0.0468      0.0            PASS
    handoff-check:   dbbc_if    func   slow    kit      setup  0.0845    0.2600      -175.5         not compared (kit Liberty)
    handoff-check:   dbbc_if    func   fast    kit      hold   0.0293    0.0669      -37.6          not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   slow    kit      setup  0.4813    0.5789      -97.6          not compared (kit Liberty)
    handoff-check:   dbbc_bank  func   fast    kit      hold   0.0206    0.0468      -26.2          not compared (kit Liberty)
    handoff-check: PASS

The partition alone now meets setup with the kit's Liberty by +0.085 ns,
where release 1.2's read -0.030 ns. The clock tables of the integration
notes were written again from this package (``make handoff-doc``); the
scan table did not change.
