Scan enable in the flow's own mode
==================================

The flow repairs in one mode that leaves ``test_mode`` and ``scan_en`` free, so that shift paths are timed beside the functional ones. In the first tracker placement the partition budget (823 ps outside) applied to ``scan_en`` too, which then had 353 ps to reach all 6,200 SE pins. Repair started from the SE pins:

.. code-block:: text

   Iter | ... |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
     0* | ... | -151.420 |  -134019.1 |  -159615.4 |   5475 | u_txn_table/acks\[95\]$_DFFE_PP_/SE
   final| ... |  -29.672 |  -132664.3 |     -560.1 |    951 | u_txn_table/live_count\[5\]$_SDFF_PN0_/D

``scan_en`` switches only at shift speed, where the period is 10 ns, and the sign-off modes either hold it or time it at that period. In the flow's mode the SDC now gives ``scan_en`` and ``test_mode`` an input delay of 0, so they have the whole period, and the buffer tree on ``scan_en`` is built for slew rather than for a budget it never has to meet.

.. list-table::
   :header-rows: 1

   * - tracker, flow mode at SS
     - WNS
     - TNS
     - violating endpoints at the start of repair
   * - ``scan_en`` at 70% outside
     - -29.7 ps
     - -560 ps
     - 5,475
   * - ``scan_en`` over the whole period
     - -4.2 ps
     - -39.6 ps
     - none on SE pins

The two runs were on successive versions of the tracker RTL, so the figures compare the constraint, not the logic exactly.
