Halo on the bank's logic side
=============================

The plan asks for a 2 um halo on the sides of the register file block that face logic, while the 4 um pin channels keep 2 um of rows for buffers. ``tapcell`` cuts rows by one halo on every side, so the first version cut 1 um everywhere and added placement blockages for the extra band. Detailed placement then failed its own check:

.. code-block:: text

   [WARNING DPL-0004] Placed in rows check failed (307).
    PHY_EDGE_ROW_100_5_Left_1172
    ...
   [ERROR DPL-0033] detailed placement checks failed.

``tapcell`` ignores blockages, so it put endcaps and taps inside them. The floorplan now cuts the rows itself (``cut_rows`` in ``flow/dir_bank/floorplan.tcl``) on the three logic-facing sides before ``tapcell`` runs, and ``tapcell`` then ends each row with its own endcap. The floorplan check holds both bands (``keepout`` and ``keepout/logic``).

.. list-table::
   :header-rows: 1

   * - version
     - taps and endcaps
     - ``check_placement``
     - floorplan check
   * - blockages
     - 307 inside the band
     - failed
     - not reached
   * - rows cut
     - 1,566 endcaps and 172 taps, none in a band
     - clean
     - passed
