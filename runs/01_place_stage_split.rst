Scan stitching and repair in one session
========================================

The first place stage ran global placement, stitched the scan chains by editing the database, and went straight on to ``estimate_parasitics`` and ``repair_design`` in the same OpenROAD session. It stopped at the first estimate, and with the estimate moved after the stitch it crashed in the resizer instead:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: place.tcl, 20 EST-0104

   Signal 11 received
    2# sta::dbNetwork::net(sta::Term const*) const
    3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
    4# rsz::RepairDesign::repairDriver(...)

The stitch disconnects each ``scan_out`` port from its tie net and connects it, and the scan inputs, through odb calls that the timer's network does not follow for ports. We split the stage in two. ``global`` places and stitches and writes ``global.odb``, and ``place`` reads that database in a fresh session and repairs. A second benefit is that repair can be run again without the placement, which takes most of the time on the tracker.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - place and stitch and repair in one session
     - EST-0104, then a crash in ``repair_design``
   * - ``global`` and ``place`` as two sessions
     - repair and legalization complete, ``check_placement`` clean
