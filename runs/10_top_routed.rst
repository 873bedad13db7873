Top routed, first full sign-off and flat timing
===============================================

The top was built on the routed partitions' abstracts: placement as in record 06, its own clock tree stage, global routing and detailed routing, and the GDS with the partitions' GDS merged in. Then ``signoff run signoff/dir_slice.toml`` and ``make flat-timing`` ran on it (run 18 of ``runs/runs.csv``). This pass was meant to show what is left, and it shows a great deal.

Clock tree
----------

Left to itself, the tree builder gave the five partition clock pins a tree of their own with two buffers, 113 ps from the root at FF, while the top's 4,704 registers sat at 315 ps behind six levels. The top's stage now takes the partition pins off the clock net while the tree is built, then gives each one a BUFx12 fed from the branch above its nearest leaf whose arrival, with the partition's insertion delay from its timing view, comes nearest the top's mean. At SS that put the banks at 211 to 217 ps plus 93 ps of insertion and the tracker at 179 ps plus 136 ps, against the top's 331 ps. Flat timing later found the tracker and banks 1 and 3 about 130 ps later than the top's registers, because the branches to them are long wires that the placement estimate undercounted.

The top's own tree is poor. Its registers lie in the south strip, the two channels and the region above the tracker, and their arrivals spread from 182 to 442 ps at SS. Keeping buffers off the partitions (``-obstruction_aware``) changed little.

Routing
-------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold at FF
     - note
   * - placed
     - +192.0 ps
     - 
     - ideal clock
   * - clock tree
     - +99.1 ps
     - +14.6 ps
     - 2,339 hold buffers
   * - global routing, clock on M2 to M7
     - -704.6 ps
     - -197.9 ps
     - trial on the tracker's tree-stage view (run 16)
   * - global routing, clock on M5 to M7
     - -548.9 ps
     - -79.5 ps
     - before repair (run 17)
   * - global routing, no repair
     - -531.5 ps
     - -83.8 ps
     - run 18
   * - detailed routing
     - 0 violations
     -
     - 29 minutes at 8 threads

The paths that fail after global routing join cells that the placer spread into the channels and above the tracker with cells in the south strip, 80 um and more apart, and some long nets were driven by small gates (an OR4x1 after an OA21x2 on 78 fF took 860 ps). Repair after global routing ran for over 30 minutes with setup and hold, and again for over 40 minutes with hold alone, without finishing, so both runs were stopped by hand and the top was routed without it. The top's placement needs regions for the strip's units and its channels, and its tree a structure of its own.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   570 pins over the 0.2 ns slew limit at SS, worst u_bank1/cfg_wdata[16] 1.491 ns
   FAIL  slack        setup -0.669 ns at SS, u_bank0/cfg_rdata[7] to u_cfg_decoder.reply_flit[23];
                      hold -0.048 ns at SS, -0.066 ns at TT, -0.076 ns at FF
   FAIL  crossings    100 crossings from partition outputs that their views leave without arcs
   FAIL  clocks       port_skew 0.130 ns at SS (at most 0.0588), 153 of 370 port registers over
   FAIL  ir           VDD: a feed point lies on no wire of VDD; VSS 12.868 % at (139.4, 25.4)
                      (with the points on the straps: VDD 9.12 %, VSS 12.87 %)
   FAIL  lvs          u_bank1 and u_bank3 (MY) are not at their place in the GDS
   FAIL  drc          49 of 51 items fail where the misplaced banks overlap the top's cells
   PASS  lock design placement grid size structure macros equiv bench parasitics corners
         coverage routing gatesim exceptions constrained power sdc mutants rtl goals

The crossings are the partitions' constant outputs (configuration read data above bit 15, reserved flit bits). Their timing views have no arc to them, so sign-off takes them as asynchronous inputs of the top's registers. The feed points were generated four per bump along the straps under the pad, and the lowest ones fell below the ends of the M9 straps. With them kept on the straps, ``signoff run signoff/dir_slice.toml --only ir`` (``build/signoff/top_ir``) gives 9.12% on VDD at bank 3 and 12.87% on VSS in the south strip, so the top's grid, or its joints to the partitions' M6 pins, carries the current far worse than planned. The mirrored banks (MY, origin at 187.92 um) are flipped about their origin in the GDS rather than within their outline, so their shapes land a bank width west of their place, over the east channel. The RTL check passed. DRC fails 49 of 51 items, nearly all where the misplaced mirrored banks overlap the top's cells in the east channel (ACTIVE.S.2A, 950 markers near x = 180 um). ``levels`` fails because the tracker has not passed, and ``record`` because the top has no row in ``runs/signoff.csv`` yet. The verdict: ``SIGNOFF FAIL dir_slice (not signed off): 21 passed; failed: crossings, ir, drc, lvs, slack, clocks, electrical, levels, record``.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the three levels' final netlists and extracted parasitics from their sign-off runs, each bank copy and the tracker by their own path, and times the whole slice in one mode at one corner.

.. code-block:: text

   flat func slow: setup -724.2 ps, hold -48.2 ps, 6 budget and clock misses
   flat func fast: setup -140.5 ps, hold -78.3 ps, 8 budget and clock misses
   flat bist slow: setup -724.2 ps, hold -48.2 ps, 6 budget and clock misses
   flat bist fast: setup -140.5 ps, hold -78.3 ps, 8 budget and clock misses
   flat shift slow: setup 5016.8 ps, hold -48.2 ps, 2 budget and clock misses
   flat shift fast: setup 5346.9 ps, hold -78.3 ps, 5 budget and clock misses

   partition     mean_ps    input_max    input_min   output_max     (func, SS)
   u_bank0         386.1        360.9        -31.6         37.7
   u_bank1         489.3        464.8         23.4         46.2
   u_bank2         410.7        359.9          3.8         47.9
   u_bank3         469.3        430.4         16.1         41.5
   u_tracker       483.4        468.4       -110.1         -0.8
   top registers: mean insertion 351.9 ps
   all registers: 277.4 to 522.9 ps, skew 245.5 ps

The budgets hold on the late side everywhere but one tracker output (0.8 ps). The early side fails where the partition's clock is late against the top's: an input from the top can change 110 ps before the tracker's registers sample it, against the 30 ps the tracker was built for. ``make flat-timing-bad`` runs the same script with the clock cut to 900 ps, and must fail.
