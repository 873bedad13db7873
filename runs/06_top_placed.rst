Top placed on the partition abstracts
=====================================

The top was synthesized flat with the partitions as black boxes and placed on the abstracts of the placed partitions (LEF, and Liberty written one corner a session with no derate and no driver on the clock). It needed the fixes of record 03 first.

The die is 275.2 x 203.9 um. The strip along the south edge is 23.8 um tall, sized so that the top's 3,184 um2 of cells fill the strip, the two channels and the space above the banks to about 54%. The channels beside the tracker are 11.66 um, and the gap between a bank and the one above it is 6.75 um, because partition origins sit on the 8.64 um grid.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS at SS
     - TNS
     - hold at FF
   * - ``func``
     - +133.4 ps
     - 0
     - +12.8 ps
   * - ``bist``
     - +133.4 ps
     - 0
     - +12.8 ps
   * - ``shift``
     - +5102 ps
     - 0
     - +12.8 ps

The worst path runs from the tracker's memory request queue counter to the memory request egress register, 979 ps of 1112. Paths inside the partitions are not in these figures, and nor is the wire from the far banks as flat timing would see it.

The floorplan check passes everything at the top except the chain length:

.. code-block:: text

   WARNING: 4704 scan flops need 12 chains, the level has 10
   FAIL scan/length: longest of 50 chains holds 471 flops, at most 400

The top has 4,704 flops, against 10,000 cells planned for the whole top, so ``TOP_SCAN_CHAINS`` must be at least 12. The stitch still builds the ten chains so the level can be placed, and the check keeps the miss visible.
