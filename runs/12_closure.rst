Closure pass: views with their wires, feeds from measured insertion, channel repeaters
=====================================================================================

This pass took on the misses that record 11 left. Runs 22 to 24 of ``runs/runs.csv`` belong to it. Run 24 is one ``make -j3 THREADS=7 signoff`` on commit 32af5ad, which built the top and signed off all three levels with ``--record``. Its partitions were built by ``make`` in the same build folder on the scripts of that commit, and the stages that the commit changed were run again by that make.

Causes
------

The partitions' timing views had no wires. The abstract stage ran ``extract_parasitics`` and then ``write_timing_model``, but the timer takes extracted parasitics only when they are written as SPEF and read back, so it saw pin loads alone. The tracker's slow view put its registers 136 ps after its clock pin, and the routed tracker of run 19 measured on its own parasitics puts them 228 ps after it (mean of 5,462 sinks, 217 to 249 ps). The top sized each partition's feed chain from that view, which is why run 21 clocked the tracker 64 ps after the top's registers and missed flat hold by 27 ps at FF.

The top's slew misses came from nets that no repair buffer could serve. The north-edge scan pins stand above the tracker, and far partition outputs run 100 to 120 um down a channel on the partition's own output buffer.

The tracker's two slew pins of run 19 came from the last full global route, which moves wires after repair has cleared them.

The top's DRC misses were the grids, as record 11 found.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - change
     - files
   * - the abstract stage reads the extraction back as SPEF, and writes the mean clock insertion delay of each partition at each corner
     - ``flow/stages/abstract.tcl``
   * - feed chains from the measured insertion by the derivation in the plan's clock section, buffers at the trunk root where a chain cannot be short enough, and a report of every feed on extracted parasitics
     - ``flow/dir_slice/cts.tcl``, ``flow/stages/eco.tcl``
   * - channel repeaters after repair at global routing, one chain for each direction of a net's far loads, placed, fixed and held
     - ``flow/dir_slice/groute.tcl``
   * - up to two more rounds of slew repair on the final global routes
     - ``flow/stages/groute.tcl``
   * - tracker macro straps of 0.12 um every 1.08 um, top M9 straps of 2 um every 6 um
     - ``flow/dir_tracker/settings.tcl``, ``flow/dir_slice/settings.tcl``
   * - the tracker loses ``req_attr`` and the unread bank results (review case C1)
     - ``rtl/dir_tracker.sv``, ``rtl/dir_slice.sv``, ``rtl/dispatch.sv``, ``rtl/evict_slots.sv``
   * - held cells may change flavor in the eco stage, and repeaters take plain names
     - ``flow/stages/eco.tcl``, ``flow/dir_slice/groute.tcl``

Runs that decided something
---------------------------

Run 22 was the tracker's first global route of this pass. It read -5.2 ps with ten pins at up to 348 ps of slew after repair had cleared nine of them on the incremental routes, and it was stopped during detailed routing. Built again from global routing with two more rounds of slew repair on the final routes, the tracker read +6.5 ps with no slew pin, and that build is the tracker of run 24.

Run 23 was a trial top on this pass's bank and an abstract of the tracker from its global-routed database, outside the build folder. It showed that a feed chain cannot reach the tracker in time without delaying the trunk (2 buffers for 47 ps), and it routed with 1,433 repeaters, setup +30.9 ps, hold +16.5 ps and one pin at 205 ps. Its eco stage found two faults, both fixed before run 24. The repeaters' names carried the database's escapes and broke the SPEF (STA-1670), and the eco stage could not swap a held repeater (ODB-0368).

A first top of run 24's make, on commit 4af8e59, was stopped before its sign-off, because its eco stage left ``u_tracker/cfg_wdata[0]`` at 272 ps and ``cfg_addr[4]`` at 223 ps. Those nets have far loads in both channels, and their one chain ran to the east channel while its end also drove the tracker's west pins 170 um away. Each direction now gets a chain of its own, and the top was built again from global routing.

Run 24
------

.. code-block:: text

   SIGNOFF PASS dir_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dir_tracker: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack     fail hold/shift/SS: -0.036073 ns (at least 0), scan_en to u_cfg_decoder.cfg_valid[3]$_SDFF_PN0_/SE
   FAIL  clocks    fail slew/func/TT: 81.712 ps (at most 60), u_cfg_decoder.cfg_valid[3]$_SDFF_PN0_/CLK; 1 of 4694 pins over
   FAIL  routing   fail rules/Short/M6: 1 ... inst:u_bank2 and net4337 at 81.587 169.744 um
   SIGNOFF FAIL dir_slice (not signed off): 26 passed; failed: routing, slack, clocks

.. list-table::
   :header-rows: 1

   * - 
     - run 19, 20 or 21
     - run 24
   * - ``dir_tracker`` setup and hold at SS
     - +6.1 ps, +6.3 ps
     - +0.8 ps, +7.3 ps
   * - ``dir_tracker`` slew
     - 2 pins at 324 ps (limit 320)
     - none over
   * - ``dir_slice`` setup (func, SS) and hold (func, FF)
     - +152.6 ps, +15.9 ps, on views without wires
     - +12.3 ps, +16.8 ps
   * - ``dir_slice`` slew over 200 ps
     - 49 pins, worst 340 ps
     - none
   * - ``dir_slice`` DRC
     - M9.W.5 (49), M4.W.3 (44)
     - pass (108 of 540 windows)
   * - IR drop, top VDD / VSS, with the partitions' power
     - 1.73% / 1.14% (separate run)
     - 1.83% / 1.26% (same make); sum 2.23%
   * - tracker clocked after the top's registers, flat at SS
     - 64.3 ps
     - within the flat check's limit in every mode; feeds 13 to 38 ps early on the top's own extraction
   * - flat setup and hold, ``func`` at SS and FF
     - +6.1 ps, -27.0 ps
     - +15.0 ps, +2.5 ps
   * - flat hold, ``shift``
     - -27.0 ps at FF
     - -65.4 ps at SS, one register
   * - top cells
     - 32,289
     - 33,571, of which 1,412 channel repeaters on 622 nets

The top's eco stage reports each feed on its own extraction (``reports/eco_feeds.rpt``). At SS the partitions' registers come 13 to 38 ps before the top's mean of 550.7 ps, because the top's tree grew by 17 ps from its placement estimate to its extraction while the chains stayed as estimated. At FF they come 2 to 24 ps before the top's 336.3 ps. Flat timing finds no clock miss in any mode.

The top's sign-off run reads 258.7 mW at TT for the slice and a clock latency of 551, 414 and 336 ps at SS, TT and FF. The slice has 125,858 routed cells (four banks of 8,879, the tracker's 56,771 and the top's 33,571), fill and taps left out.

Still open
----------

Two faults of the top's layout, each first seen in run 24, fail three of its checks. A configuration register (``u_cfg_decoder.cfg_valid[3]``) was put by the global placer in the 6.75 um gap between banks 0 and 2, which the soft blockage over everything above the strip does not keep it out of. Its clock leaf stands in the strip 80 um away, so its clock pin sees 81.7 ps of slew at TT and its scan-enable hold misses in shift mode, -36.1 ps in the top's run and -65.4 ps flat. A hard placement blockage over the gaps between stacked banks is the planned fix. The other fault is one M6 wire that the top router ran 0.06 um inside bank 2's outline, where it touches the bank's pin ``lk_sharers[13]``. The likely cause, not yet confirmed in the abstract, is that the bank's bloated obstruction covers its occupied area, which stops short of its outline, so that the top router can use that sliver. An obstruction over each partition's whole outline on M1 to M6, with its pins cut out, is the planned fix. (Record 13 found this cause wrong: the obstruction reaches the outline, and the short came from an M7 approach over the bank's edge.)

Flat timing at FF finds the tracker's and bank 0's earliest inputs up to 24.6 ps before the 30 ps that their SDCs assume. Flat hold still closes (+2.5 ps), but those budgets must be set again from these figures, which rebuilds the partitions.

``make signoff`` ran from a build folder in which ``make`` had built the partitions on the same scripts, not from an empty one. No stage of run 24 was run outside make. The trial of run 23 was, in its own folder, and none of its figures stands in the README.
