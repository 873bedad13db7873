Top placed on the partition abstracts
=====================================

The top was synthesized flat with the partitions as black boxes and placed on the abstracts of the placed partitions (LEF, and Liberty written one corner a session with no derate and no driver on the clock). It needed the fixes of record 03 first.

The die is 275.2 x 203.9 um. The strip along the south edge is 23.8 um tall, sized so that the top's 3,184 um2 of cells fill the strip, the two channels and the space above the banks to about 54%. The channels beside the tracker are 11.66 um, and the gap between a bank and the one above it is 6.75 um, because partition origins sit on the 8.64 um grid.

The first placement had ten chains for the top's 4,704 flops, and the floorplan check failed on their length:

.. code-block:: text

   WARNING: 4704 scan flops need 12 chains, the level has 10
   FAIL scan/length: longest of 50 chains holds 471 flops, at most 400

The stitch still builds the chains so that the level can be placed, and the check keeps the miss visible. With ``TOP_SCAN_CHAINS`` raised to 12 in the RTL the chains hold 392 flops and every check passes. That run also moved the worst path: the reset now comes from the north edge, next to the clock, and reaches the ingress registers at the west end of the strip, which take ``rst_n`` directly.

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_device_ingress.count[0]$_SDFF_PN0_
     44.7  514.7 ^ rst_n (in)
     42.6  557.3 ^ wire743/Y (BUFx12f_ASAP7_75t_R)
     62.3  619.7 ^ place2432/Y (BUFx3_ASAP7_75t_L)
    163.0  910.9 v _26281_/Y (INVx1_ASAP7_75t_R)
     79.6  995.8 v place2428/Y (BUFx2_ASAP7_75t_L)
     ...
    -28.1 1112.9   library setup time
                     32.4   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - top chains, longest
     - ``func`` and ``bist`` WNS
     - ``shift`` WNS
     - hold at FF
     - floorplan check
   * - first
     - 10, 471 flops
     - +133.4 ps
     - +5102 ps
     - +12.8 ps
     - ``scan/length`` failed
   * - ``TOP_SCAN_CHAINS = 12``
     - 12, 392 flops
     - +32.4 ps
     - +5106 ps
     - +12.9 ps
     - passed

Paths inside the partitions are not in these figures, since the top sees them through their abstracts, and nor is any of this with a clock tree. The reset path has an INVx1 driving seven loads across the strip, which repair left alone because it meets.
