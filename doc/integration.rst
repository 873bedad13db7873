Integration notes
=================

The directory slice is delivered as one hard block, ``dir_slice``, placed once for each home agent next to its mesh stop. Inside it the four ``dir_bank`` copies and the ``dir_tracker`` are hardened partitions, and the chip sees only the top's abstract. These notes cover what the chip team needs to place it, connect it, constrain it and bring it up. The ports and their rules are specified in ``doc/interface.rst``, and the design in ``doc/plan.rst``.

Pins
----

All six channels sit on the south edge, in the mesh stop's order from west to east. Within a channel the flit comes first, bit 0 westmost, and its ``valid`` and ``credit`` follow just east of the flit's top bit.

.. list-table::
   :header-rows: 1

   * - order from west
     - pins
     - count
   * - 1
     - ``hreq_flit[0]`` to ``hreq_flit[79]``, ``hreq_valid``, ``hreq_credit``
     - 82
   * - 2
     - ``dreq_flit[0]`` to ``dreq_flit[79]``, ``dreq_valid``, ``dreq_credit``
     - 82
   * - 3
     - ``srsp_flit[0]`` to ``srsp_flit[39]``, ``srsp_valid``, ``srsp_credit``
     - 42
   * - 4
     - ``cmp_flit[0]`` to ``cmp_flit[47]``, ``cmp_valid``, ``cmp_credit``
     - 50
   * - 5
     - ``snp_flit[0]`` to ``snp_flit[71]``, ``snp_valid``, ``snp_credit``
     - 74
   * - 6
     - ``mreq_flit[0]`` to ``mreq_flit[63]``, ``mreq_valid``, ``mreq_credit``
     - 66

That is 396 pins on the south edge. The input channels therefore sit over the ingress at the west end of the logic strip, and the output channels over the egress at the east end.

The north edge carries the clock, the reset and the test pins. From west to east they are ``scan_in[0]`` to ``scan_in[51]``, ``scan_en``, ``clk``, ``rst_n``, ``test_mode``, and ``scan_out[0]`` to ``scan_out[51]``, 108 pins in all, with the clock and reset near the middle of the edge. Pins on the south and north edges are on M5 and M7. The block uses M1 to M7 for signals, and its power mesh takes M8 and M9.

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - pins
     - budget outside the slice
   * - channel inputs and outputs
     - 470 ps, counted from the mean clock arrival at the slice's registers, for an abutting mesh stop
   * - ``rst_n``
     - 470 ps, for a reset controller flop next to the slice
   * - test pins in scan shift
     - 4 ns at 100 MHz

The slice is closed at 1.176 ns at SS, 0.63 V, 100 C, with 5% OCV, 35 ps setup and 8 ps hold uncertainty, with hold also closed at FF. The mesh stop's flops on these channels must meet the same budgets from their side. No port is on a divided or generated clock.

Clock and reset
---------------

The slice has one clock, ``clk``, at 850 MHz in functional operation and BIST and at 100 MHz in scan shift. It has no other clock and no crossing inside. The clock must run while ``rst_n`` is low, since the reset is synchronous. The slice's own tree reaches the top's registers on average 558.6 ps after the ``clk`` pin at SS, 421.5 ps at TT and 342.6 ps at FF (sign-off of run 28 of ``runs/runs.csv``). Over every register of the slice, the partitions' included, the arrivals spread from 509.3 to 580.3 ps at SS and from 314.4 to 363.7 ps at FF (flat timing of run 28). Inside the partitions, each register file's read and write clocks pass a clock gate (ICGx4_ASAP7_75t_L) that opens only in a cycle that uses the port and stays shut while ``scan_en`` is high, so scan shift leaves the register files' contents as they were. The channel budgets count from the mean arrival at the top's registers, so the chip's tree should balance the slice's pin against the mesh stop's flops with that latency in mind.

``rst_n`` is active low and must come from a flop clocked by ``clk``, already synchronized. It must stay low for at least 8 cycles. The slice's mesh stop and every agent that caches lines of this slice must be reset together with it, because a reset drops every transaction and leaves the directory empty. After ``rst_n`` rises, the slice takes flits from the first cycle on, holds them in its input buffers while the directory initializes (about 132 cycles), and then serves them. No flit and no credit leaves the slice while ``rst_n`` is low.

Credits
-------

.. list-table::
   :header-rows: 1

   * - channel
     - at reset
   * - ``hreq``, ``dreq``, ``srsp``
     - the sender's counter starts at 8, the depth of the slice's input buffer
   * - ``cmp``, ``snp``, ``mreq``
     - the slice's counter starts at 8, so the receiver must hold 8 flits of each channel

A credit is a one-cycle pulse for each flit freed, in both directions. An output channel carries one flit a cycle while the receiver pulses each credit at most 6 cycles after its flit is on the pins. The receivers of ``cmp``, ``snp`` and ``mreq`` must return credits without waiting for the slice to take anything, or the slice can deadlock with them. The other rules that the agents and memory must keep are listed under system assumptions in the specification.

Bring-up
--------

Configuration packets go on ``hreq``, and each is answered on ``cmp``. A typical boot runs as follows:

1. Release ``rst_n`` after at least 8 cycles low, with the mesh stop and the agents reset too.
2. Write ``DEV_LIMIT`` (0x0008) and ``DEV_BASE`` (0x0004) with the device memory range, as values of line address bits 39 to 8, and wait for both CfgAck completions. Until then every line is host-homed.
3. If the SRAMs are to be tested, write 1 to ``BIST_CTRL`` (0x0010) and poll ``BIST_STATUS`` (0x0014) until done is set. Bit 2 of ``BIST_STATUS`` shows a failure, and ``BIST_FAIL0`` and ``BIST_FAIL1`` show which macro failed.
4. Start coherent traffic.

The home range must not change while any agent caches a line of this slice, since a line that moves to the other sub-table loses its record. Because BIST clears the directory, it may run only while no agent caches a line of this slice or has a GetS or GetM outstanding for one, at boot or after every agent has flushed. During BIST the slice refuses coherent requests with Err and keeps serving configuration packets.

Test
----

Scan has 52 chains, each at most 400 flops, and no chain crosses a partition edge except through the top. Bank ``b`` owns chains ``6b`` to ``6b + 5``, the tracker owns 24 to 39 and the top 40 to 51. Shift runs at 100 MHz with ``test_mode`` at 1 and ``scan_en`` at 1. The scan flops have only an inverted output. Every stage of a chain inverts, and a chain of odd length returns the complement of what was shifted in. The scan map delivered with the block lists the flops of each chain in order.

BIST is run from configuration packets and needs no test pin. It reports pass or fail for each of the 34 macros (numbered in the interface specification), and a run on an idle slice ends within 4,000 cycles.

Power
-----

The block has one supply pair, VDD and VSS, on an M8 and M9 mesh that covers the die. The slice's static IR analysis feeds that mesh at points on a regular grid that stands for the SoC's bumps, with each bump fed as several points along the straps under its pad. In that analysis each rail's bumps stand 50 um apart, the VSS grid offset from the VDD grid by half a pitch, each with a 16 um pad, and the chip's own bump pattern must be at least as dense. The slice drew 131.1 mW in the throughput workload at the typical corner (sign-off power of run 28, partitions included; 258.8 mW in release 1.0, before the register files' clocks were gated). The 3% static IR limit is split as 2.5% for the top's grid and 0.5% inside each partition. The chip's grid up to the slice's mesh is outside that budget. For IR, each 128x64 SRAM draws 2 mW and each 64x64 SRAM 1.5 mW, 67 mW for the 34 macros.

Hand-off views
--------------

``make views`` builds every view from a clean checkout into ``build/LEVEL/views`` and ``build/LEVEL/abstract``, and ``make maps`` and ``make budgets`` write the maps and budgets into ``doc/``. The README names the commit and run that the released views come from.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - target and file
   * - GDS
     - ``dir_slice`` (assembled), ``dir_bank``, ``dir_tracker``
     - ``make gds-LEVEL``, ``build/LEVEL/final.gds``; the assembled top contains the partitions
   * - LEF abstract
     - ``dir_slice``, ``dir_bank``, ``dir_tracker``
     - ``build/dir_slice/views/dir_slice.lef``, ``build/PARTITION/abstract/PARTITION.lef``
   * - Liberty at SS, TT and FF
     - ``dir_slice``, ``dir_bank``, ``dir_tracker``
     - ``build/dir_slice/views/dir_slice_CORNER.lib``, ``build/PARTITION/abstract/PARTITION_CORNER.lib``
   * - netlist and SPEF
     - each level
     - ``build/LEVEL/views/LEVEL.v`` and ``.spef``, final Verilog with scan, fill and taps left out
   * - SDC
     - each level in ``func``, ``bist`` and ``shift``
     - ``build/LEVEL/views/LEVEL_MODE.sdc``; the partitions' budgeted constraints beside the top's
   * - flat timing
     - both levels together
     - ``make flat-timing``, ``build/flat/MODE/CORNER``, with extracted parasitics, in every mode
   * - partition budgets
     - ``dir_bank``, ``dir_tracker``
     - ``make budgets RUN=n``, ``doc/budgets.rst``
   * - BIST map
     - all 34 macros
     - ``make bist-map RUN=n``, ``doc/bist_map.rst``
   * - scan map
     - all chains of every level
     - ``make scan-map RUN=n``, ``doc/scan_map.rst`` and a CSV of the flops of each level

Each Liberty view is written in a session with only its own corner loaded, from constraints without a driving cell on the clock port, so that it carries no clock-to-output of another corner, and with the parasitics read back as SPEF. Every timing figure through an SRAM is an estimate, because the SRAMs have a typical view only.

Slice abstract
~~~~~~~~~~~~~~

The chip places the slice as a hard block from its own abstract, which ``make views`` writes into ``build/dir_slice/views`` beside the netlist, SPEF and SDC. ``make abstract-dir_slice`` writes the abstract alone.

The LEF view (``dir_slice.lef``) describes one block the size of the die. Its 396 channel pins are on the south edge and its 108 clock, reset and test pins on the north edge, all on M5 and M7, in the order of the pin tables above. VDD and VSS have a pin on every M8 and M9 strap of the mesh. Every layer from M1 to M9 is obstructed over the whole block, so chip signals must not be routed across the slice, and the chip's grid joins it through the M8 and M9 pins. The grid generator makes supply pins on M9 only, and the abstract writer takes nothing but pins, so the views step copies the M8 straps into the supply pins before it writes the LEF. The floorplan check of the top reads the LEF back and fails unless its south pins are in the pin plan's order and both supplies have pins on M8 and M9.

The Liberty views (``dir_slice_slow.lib``, ``dir_slice_typical.lib`` and ``dir_slice_fast.lib``) hold one cell, ``dir_slice``. Each is written from the routed top in a session with only its own corner loaded, with the partitions' own timing views and the parasitics of the delivered SPEF.

.. list-table::
   :header-rows: 1

   * - pins
     - arcs
   * - channel inputs, ``cmp_credit``, ``snp_credit``, ``mreq_credit``, ``rst_n``, ``scan_in``, ``scan_en``
     - setup and hold to the rising edge of ``clk``
   * - channel outputs, ``hreq_credit``, ``dreq_credit``, ``srsp_credit``, ``scan_out``
     - clock to output, as a table over the load
   * - ``clk``
     - least and most insertion delay to the top's registers
   * - ``test_mode``, and the unused flit bits
     - none

The unused bits are ``hreq_flit[79:64]``, ``dreq_flit[79:56]`` and ``srsp_flit[39:15]``, which the slice ignores, and ``snp_flit[71:69]`` and ``mreq_flit[63:59]``, which it holds at 0. ``test_mode`` is static in every mode and is set by case analysis.

The views carry no derates, no uncertainty and no driving cell on ``clk``, because the chip applies its own OCV, uncertainty and clock drivers to the block's arcs. A driving cell on ``clk`` would be counted into every arc. The area in the Liberty is the sum of the cells' areas, not the footprint, which is the LEF's size. VDD and VSS appear in the Liberty as plain pins without supply groups.
