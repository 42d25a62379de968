Top pin access at the partitions' scan pins
===========================================

Run R2 (:doc:`top_route`) stopped detailed routing in pin access::

   [ERROR DRT-0073] No access point for u_if0/scan_out[0] (dbbc_if)

Diagnosis
---------

The earlier variants (obstruction opened, every obstruction removed, pins
widened or moved to Metal4) had all edited the partition's master inside
the top's database (``odb::dbBox_destroy`` and ``dbBox_create``) after the
abstract had been read. A reduced case shows that the router does not
follow such an edit, so these variants did not test what they were meant
to test.

The reduced case holds one ``dbbc_if`` on a 2,600 x 700 um die, the pin
nets to top ports, and ``pin_access``. Each run takes a few seconds:

.. list-table::
   :header-rows: 1

   * - Abstract read by ``read_lef``
     - Edit in the database
     - Pin access
   * - as written (obstruction on Metal1 to Metal5 from -0.22 to 544.54 um)
     - none
     - DRT-0073 at ``scan_out[0]``
   * - as written
     - pins moved to Metal3 or widened to 1.92 x 2.0 um, every obstruction removed
     - DRT-0073
   * - as written
     - ``ch_valid`` given the shape of ``scan_out[0]``
     - passes, so the edited shape is not what the router checks
   * - shapes of ``scan_out[0]`` and ``ch_valid`` swapped in the LEF text
     - none
     - ``scan_out[0]`` passes on the east edge; ``ch_valid`` fails at the south pin
   * - Metal2 obstruction removed in the LEF text
     - none
     - passes
   * - the top's copy (``pin_access.py``), Metal2 obstruction open 0.6 um each side of each north and south pin beyond the edge
     - none
     - passes

The cause is the abstract's Metal2 obstruction. It runs 0.22 um beyond
the north and south edges, so it covers the scan pins and the area in front
of them. The side pins on Metal3 end where that layer's obstruction ends,
at the east edge, and are reached.

Read from the start with the top's copy of the abstract, the full top
(the clock-tree database written to DEF and read back on that copy)
completes pin access::

   #macroNoAp             = 0
   [INFO DRT-0166] Complete pin access.

Is the opening true to the layout?
----------------------------------

The partition's GDS has no Metal2 below its south edge or above its north
edge within 0.9 um of any scan pin. Its nearest own Metal2 is 0.28 um to
the side and 0.32 um inside the edge. Below the edge it has only the
Metal1 rail, which reaches 0.22 um out. A top wire that runs into a pin
through the opening therefore meets no partition Metal2. Sign-off's DRC
on the merged GDS judges the result.

Fix
---

The top reads ``build/dbbc_bank/dbbc_if.lef`` (written by
``flow/dbbc_bank/pin_access.py``) from the floorplan on, and ``route.tcl``
no longer edits the master. Because that copy is an input of the floorplan
stamp, the change reruns the top from the floorplan.
