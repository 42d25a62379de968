Flat setup margin
=================

On R9 the flat timing check over both levels read setup +0.070 ns at the
slow corner in ``func``, against +0.238 ns in the partition's own sign-off
(R1). The worst flat paths are the partitions' status read paths, from
``stat_addr_pin[4]_reg`` to ``stat_rdata[2]_reg``, just ahead of the
``u_requant`` count paths (+0.09 ns).

Cause
-----

The same path in both reports, at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Partition sign-off (R1)
     - Flat, R9
   * - launch clock at ``stat_addr_pin[4]_reg/CLK``
     - 2.272
     - 4.149
   * - capture clock at ``stat_rdata[2]_reg/CLK``
     - 2.065
     - 3.694
   * - clock reconvergence pessimism
     - 0.176
     - 0.412
   * - clock cost (launch less capture less pessimism)
     - 0.030
     - 0.043
   * - data path, clock pin to D
     - 7.488
     - 7.643
   * - slack
     - +0.238
     - +0.070

The clock side costs 13 ps more in the flat run. The top's part of the clock
path is common to launch and capture, and reconvergence pessimism gives its
derate back. The rest, 0.155 ns, lies in the data path, and every stage
shows it as a higher load on the same wires:

::

   partition sign-off            flat, R9
   104.2 fF  _30316_/X           107 fF
    31.0 fF  place9282/X          34 fF
    60.5 fF  place9280/X          67 fF

The flat check read the kit's cell Liberty (revision 0.1.4, the one the
flow's stages read). Sign-off reads the flow platform's copy (revision
0.1.3), as the ``read_liberty`` lines of its timing scripts show. The newer
revision gives many input pins a capacitance range, for example 2.25 to
2.83 fF where the older one gives 2.51 fF, and the timer takes the upper end
for setup. The parasitics, the derates and the clock tree were the same in
both runs. The candidates named before the analysis, the clock's arrival
and slew at the partition pin, the pessimism on the top's clock path and
the capacitance scale, account for 13 ps together.

Fix
---

``flow/checks/flat_load.tcl`` now reads the cell and SRAM Liberty that the
top's sign-off run read for the same mode and corner, from that run's own
timing script, and fails if the script names no such file. With
``LIBERTY=kit`` it reads the kit's files as before. ``make flat-timing``
runs both, and both must pass, so the margin against the newer Liberty
stays visible. ``make clock-targets`` measures with sign-off's Liberty.

Result on R9's layouts:

.. list-table::
   :header-rows: 1

   * - Flat, ``func``
     - Kit Liberty 0.1.4 (before)
     - Sign-off Liberty 0.1.3 (after)
   * - setup, slow corner (ns)
     - +0.070
     - +0.238
   * - hold, slow corner (ns)
     - +0.058
     - +0.128
   * - skew across both levels, slow corner (ns)
     - 0.627
     - 0.622

With sign-off's Liberty the flat worst path has the partition's own slack,
+0.238 ns, to the picosecond. The hierarchy itself costs nothing at setup.
The figures of the current layouts are in the run table.
