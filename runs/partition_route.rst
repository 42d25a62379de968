Partition to GDS and its first whole sign-off runs
==================================================

The partition was rebuilt at 144 rows (544.32 um by 2,438.88 um), with its
scan chains stitched after global placement, its tree rebuilt, routed,
filled with filler cells only and streamed, from commit 0a840ec.

Wire estimates
--------------

The first routed partition read +0.72 ns of setup in the flow and -0.949 ns
in sign-off. The worst path ran from ``u_requant.third_epoch_reg`` into
``count_i_reg[21]`` through weak cells driving 194 fF, and nine input
buffers drove 372 fF against their 300 fF limit. The flow's wire estimates
used the technology LEF's capacitance, about 0.09 fF/um, while the
platform's correlated figure is 0.169 fF/um. The estimates now come from
the platform's RC settings and ``repair_design`` runs again after global
route.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ns)
     - Sign-off setup (ns)
   * - technology LEF capacitance
     - +1.02
     - -0.949
   * - platform RC, repair after global route
     - +0.69
     - +0.326

Clock tree
----------

The 1.56 ns skew of the first tree was mostly a reporting artefact:
``report_clock_latency`` took the fast corner's minimum with the slow
corner's maximum, and ``report_clock_skew`` counted the clock gates' own
clock pins. The register arrivals at the slow corner spread over 0.32 ns.
Moving each gate to the centroid of its sinks made the spread worse (0.365
against 0.313 ns), so it was dropped. Buffer distances above 150 um left
small gated branches with one buffer for 16 or 32 loads, over the fanout
limit of 8, so the tree script now splits such loads in groups of eight.

.. list-table::
   :header-rows: 1

   * - Setting
     - Spread (ns)
     - Register arrivals (ns)
   * - 100 um buffer distance
     - 0.326
     - 2.05 to 2.38
   * - 150 um
     - 0.313
     - 1.84 to 2.15
   * - 200 um
     - 0.456
     - fanout of 32
   * - 150 um, ``buf_8`` and ``buf_16`` (kept)
     - 0.289
     - 1.75 to 2.04

Routing
-------

Global route had no overflow with layer adjustments of 0.65 on Metal2 and
0.15 on Metal3 and Metal4. Its repair took setup from -0.206 to +0.011 ns
and hold from -0.25 to +0.05 ns, with 1,305 hold buffers, most of them on
shift-mode scan inputs now that ``scan_en`` is left free in repair. Ten
nets stayed just over the antenna ratio (203 to 318 against 200) after one
repair at global route, whatever the margin, and a second repair after
detailed route cleared them. Detailed route ended with no violations.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``buf_4``/``buf_8`` tree
     - ``buf_8``/``buf_16`` tree (kept)
   * - setup slack, slow (ns)
     - +0.326
     - +0.238
   * - hold slack, fast (ns)
     - +0.054
     - +0.069
   * - clock latency, mean (ns)
     - 2.174
     - 2.051
   * - clock skew (ns)
     - 0.340
     - 0.326
   * - power (mW)
     - 57.4
     - 64.4
   * - final utilisation
     - 63.9%
     - 65.9%

Both runs passed every check but ``record``, which needs the first row of
``runs/signoff.csv``. The run with ``--record`` then failed ``mutants`` at 25
of 30, where the runs before had 26: with the top's routing on eight
threads beside it, one equivalence proof (``fft_stage.sv:59``, the
butterfly select stuck at 1) ran out of time and was counted as a
survivor. The four other survivors are registers without reset that load
a reset register in the first clock edge of any reset, so no bench can see
them. The mutation check of CI now runs alone before the other checks.

A last whole run on a quiet machine, against the recorded figures, gave::

   PASS  mutants      2 of 2 items passed, 203 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dbbc_if: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
