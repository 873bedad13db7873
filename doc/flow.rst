Physical flow
=============

Each level is synthesized by OpenROAD-flow-scripts (Yosys) and then taken through our own OpenROAD stages: floorplan, pins, supply grid, scan swap, global placement with scan stitching, repair with legalization, clock tree, global routing with repair, detailed routing with fill, setup repair by threshold swaps on the extracted routed database, and the GDS. The partitions are built first. Their routed databases give the abstracts (LEF, and Liberty at SS, TT and FF) that the top is built with. Every stage writes a database under ``build/LEVEL/`` and keeps a stamp of its inputs' content, so ``make`` runs a stage again only when a script, a setting, the RTL or an earlier stage has really changed.

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``synth-LEVEL``
     - ``build/LEVEL/synth/LEVEL.v`` and the cell statistics beside it
   * - ``floorplan-LEVEL``, ``pins-LEVEL``, ``grid-LEVEL``, ``scan-LEVEL``
     - ``build/LEVEL/floorplan.odb`` and so on
   * - ``global-LEVEL``
     - global placement, then the scan chains stitched by placement
   * - ``place-LEVEL``
     - ``build/LEVEL/place.odb``, repaired at SS and FF and legalized
   * - ``report-LEVEL``
     - placed timing in ``func``, ``bist`` and ``shift``
   * - ``cts-LEVEL``
     - ``build/LEVEL/cts.odb``, the clock tree with setup and hold repaired
   * - ``groute-LEVEL``
     - ``build/LEVEL/groute.odb``, global routing with repair on its parasitics
   * - ``route-LEVEL``
     - ``build/LEVEL/route.odb``, detailed routing and fill
   * - ``eco-LEVEL``
     - ``build/LEVEL/eco.odb`` and ``eco.def``, the final database: setup repaired on extracted parasitics by threshold swaps alone
   * - ``gds-LEVEL``
     - ``build/LEVEL/final.gds``
   * - ``abstract-LEVEL``
     - a partition's LEF and Liberty for the top, from its final database
   * - ``check-floorplan-LEVEL``
     - the floorplan and scan checks below
   * - ``image-LEVEL``
     - ``runs/LEVEL.png``

Synthesis
---------

We use the SS corner for mapping and the LVT, RVT and SLVT libraries, in that order, so flops and clock buffers come from LVT. The adder map is left empty and ABC runs once, from the flow's own script (``SYNTH_ARGS = -noabc``), which maps for delay. DFFHQx4 is barred on make's command line, because the platform's configuration would overwrite it and it has no scan twin. The partitions keep their larger modules as hierarchy, and the top is synthesized flat with the partitions as black boxes.

Constraints
-----------

There is one SDC for each level, ``flow/LEVEL/LEVEL.sdc``, in ps and fF. It reads the mode from ``SIGNOFF_MODE``. The modes ``func``, ``bist`` and ``shift`` are the sign-off modes. The flow itself places and repairs in a fourth mode, ``flow``, which leaves every mode pin free at the functional clock. That way one repair covers functional, BIST and scan paths, and the scan enable is given the whole period because it only switches at shift speed.

.. list-table::
   :header-rows: 1

   * - mode
     - period
     - held by case analysis
   * - ``func``
     - 1176 ps
     - ``test_mode``, ``scan_en`` (and at the top ``scan_in``) at 0
   * - ``bist``
     - 1176 ps
     - as ``func``, and the BIST select flop set
   * - ``shift``
     - 10000 ps
     - ``test_mode`` at 1

Cells and nets are derated by 5%, early and late. The register files have a typical view only, so they get 10%, both on their delays and on their own setup and hold checks (``-cell_check``). A cell-delay derate reaches only the arcs through a macro, and would leave a register file pin's 50 ps of setup and hold at the typical figure. For the checks the early factor is 1.10 as well, because OpenSTA scales the hold requirement itself with it (55 ps at 1.10, 45 ps at 0.90). The top has no register file of its own, and its SDC gives the same derates to any it finds, which happens only in flat timing.

The BIST select flops map to cells with only an inverted output, so ``bist`` holds their QN at 0. At the top, ``scan_out`` has a false path in ``func`` and ``bist`` because the tester samples it only in shift.

Partition budgets
~~~~~~~~~~~~~~~~~

A partition input gets 70% of the period outside (823 ps of 1176) and an output 75% (882 ps), both counted from the mean clock arrival. That leaves 353 ps inside for an input and 294 ps for an output. A path between two partitions then has 294 + 353 = 647 ps inside the blocks, 35 ps of uncertainty and about 490 ps for the top's wire and buffers. The longest such wire runs from a far bank down the channel to the egress, about 320 um, which buffered takes well under that. Every partition output comes from a flop, so the output budget is ample, and the input budget is set by the bank's lookup, which reaches the register file address through the BIST mux in the same cycle. The tracker's victim inputs fan out to all sixteen evict slots, and at 70% they missed by 27 ps after global routing. Every tracker output comes from a flop, so the tracker's budget moves 5% of the period from its outputs to its inputs (65% outside an input, 412 ps inside, and 80% outside an output, 235 ps inside). A bank-to-tracker path then has 294 + 412 ps inside the blocks, and the 12 um channel between them needs far less than the remaining 435 ps.

Release 1.1 gates the register files' clocks, and the bank's lookup and BIST inputs reach the gates' enables in the same cycle. A gate's clock leads the register file's by the gate's own delay, and the gate checks its enable with about 70 ps of setup at SS. With the register files clocked at the registers' mean, that check comes about 110 ps before the registers' edge. In the first trial bank at the tree, at release 1.0's 70%, a lookup missed its gate by 107 ps before any repair. Run 26's flat timing at SS gave the arrivals: lookups reached the banks at most 225 ps after the bank's mean, and the BIST commands from the top's sequencer at most 469 ps. The tracker's lookup register drove its outputs at most 216 ps after the tracker's mean, inside its 235 ps. In ``func`` and ``bist`` a bank's lookup input now gets 35% of the period outside (412 ps) and a BIST input 50% (588 ps), while ``shift`` keeps 70%. The tracker's BIST inputs reach its payload register files' gates in the same way. They missed by 13 ps at the tree in run 28 at 65%, and in run 26 they arrived at most 387 ps after the tracker's mean, so they get 50% as well. The tracker's lookup outputs keep their 80% (235 ps inside), since they leave straight from the lookup register. The pair then leaves 412 - 235 = 177 ps for the top's wire and the feeds' offset, where run 26 needed about 10 ps. ``flat_timing.tcl`` holds the flat design to the same split.

The earliest input is budgeted at 0 ps after the mean arrival. Every partition input comes from a flop in a peer or in the top, but that flop's clock may lead the receiver's by the spread of the partition feeds, and its clock-to-output at FF is about as short: in run 24's flat timing a bank's result reached the tracker 5.4 ps after the tracker's mean arrival, against the 30 ps that runs 15 to 24 budgeted. The partitions repair hold to the earlier bound, and the flat timing script holds the top to both bounds. ``doc/budgets_history.rst`` lists each change of the split.

Floorplan
---------

A partition's core is sized from its synthesized cell and macro area at 54% utilization. The bank is square, and the tracker is twice as tall as it is wide so that it faces both banks on each side.

In the bank the eight register files stand in four columns of two at the west edge, way ``w`` in column ``w``, host sub-table below and device sub-table above. The columns are MY, R0, MY, R0 from the west, so each pair's pin edges face one 4 um channel. The halo is 1 um on the channel sides, leaving 2 um of rows in each channel for buffers, and 2 um on the sides that face logic. All bank pins are on the east edge on M4 and M6, with the flits to the egress lowest, then results, victims and lookups, then clock, configuration, BIST and test pins.

The tracker's two payload register files sit at its south end as a mirrored pair around one channel. Its results, victims and lookups face each bank at the heights of the bank's own pins, banks 0 and 2 on the west edge and banks 1 and 3 on the east. Requests, responses, clock and bank credits use the south edge on M5.

The top places the tracker in the middle on the strip, banks 0 and 2 west of it in R0 and banks 1 and 3 east of it in MY. Partition origins are on an 8.64 um grid, where the rows and the M4 and M6 tracks meet, so every partition pin lands on a top track. The channels beside the tracker are 11.5 um before rounding and at most 12 um. The strip is sized so that the top's own cells fill it to about 54%. A soft placement blockage covers everything above the strip, so the global placer keeps every top cell in the strip, while buffers that repair adds later may still be legalized in the channels. On the first top the placer had put a third of the top's registers in the channels and between the stacked banks, and paths between them and the strip missed by up to 670 ps after routing (``runs/10_top_routed.rst``).

Supply grid
-----------

Partitions have M1 and M2 rails and M5 and M6 straps (0.12 um at 5.4 um, and 0.288 um at 5.4 um), with their supply pins on M6. Each register file has a grid of its own, M5 straps joined to its M4 rails: 0.12 um at 2.16 um in the bank, and 0.216 um at 1.08 um over the tracker's payload pair, which draws the most current per area. Those wider straps leave M4 shapes on the register files' pins that break M4.W.3 (found by the top's DRC in run 21) and are to be redrawn. The top repeats the rails and straps in its own area, adds M7 straps (0.544 um at 10.8 um) that join the partitions' M6 pins, and an M8 and M9 mesh (2 um at 6 um on M8, 4.4 um at 10.8 um on M9) with the supply pins on M9. The M9 width breaks the kit's 2 um limit (M9.W.5 in run 21) and is to be redrawn. Over each bank the M7 straps are 2.7 um apart and centered on the bank, since the IR analysis draws a bank's current from the middle of its pin strips. The tracker's halo is halved on its south side, because its obstructions reach its edge and a full halo stopped the strip's M5 straps one row short of the top rail. The M6 to M7 and M8 to M9 via arrays use cut pitches of 0.078 and 0.114 um, which the kit's spacing rules need. No feed points are set in the flow. ``scripts/power_sources.py`` writes them for sign-off (``signoff/dir_slice.power.toml``) from the final top DEF, and ``make power-sources`` runs it.

Scan
----

After the floorplan every DFFHQN is rebuilt as the SDFH of the same drive and flavor with SE on ``scan_en``. After global placement the flops are ordered along a serpentine of 10 um bands and cut into as many chains as the level has free ``scan_in`` ports, and the last flop of each chain takes over its ``scan_out`` port from the RTL's tie. SDFH has only QN, so every link inverts. At the top the ports that already lead to a partition are left alone, so no chain crosses a partition edge except through the top's pins.

Clock tree
----------

The tree is built from LVT buffers (BUFx4 to BUFx12) with the clock wires estimated at M5's resistance, since the platform's default clock wire is three times as resistive. The balancing dummy loads are left out because the tree builder cannot find their cell in the database (CTS-0118).

Each register file clock pin (``rclk``, ``wclk``) is driven by its own clock gate, ICGx4_ASAP7_75t_L, which the RTL instantiates (``rtl/clock_gate.sv``). Left on the clock net, the gates would be balanced as leaves, and each register file would be clocked a gate delay after the registers. So the stage (``flow/stages/cts.tcl``, with ``flow/stages/macro_clocks.tcl``) works in these steps:

1. Before the tree, every register-file clock pin must be driven by a gate of its own whose clock input is on the clock net. The stage stops, naming each pin, if any is on the clock net itself, behind another cell, or shares a gate (``make check-macro-clocks-bad`` plants both faults in the placed bank). The gates' clock inputs then come off the clock net, and the tree is built for the registers alone.
2. Each register file gets a BUFx6f of its own beside its clock pins, fed from the tree's root net, and its two gates stand beside the pins that they drive. Gates hung straight on the root net had 40 to 60 um of wire each, which the router put on the lower layers. In run 27's first make from an empty build folder (commit b0ef727), the routed bank's wire and gate took 142 ps at FF against the registers' three buffers, and sign-off failed hold at FF by 20 ps on lookup addresses, although the tree had matched the register files to the registers at SS.
3. Long clock wires are then buffered (``repair_clock_nets``), and the register files' mean arrival at SS is measured against the registers'. Where the register files come first, as in the tracker, whose tree is deeper (57 ps early at SS in run 28), each register file's buffer moves down the tree. It is tried on the input net of the leaf buffer nearest to it and on each net above that one up to the root, and keeps the net that brings its register file's pins nearest the registers' mean. Those nets lie near the register file, so its wire stays short. In run 28's tracker at the tree, both buffers moved, and the register files came 17 ps before the registers instead of 57. On the root net the buffer and the gate put the register files after the registers: 34 ps in the trial bank of run 27. Where they are later by more than half a stage, the registers are delayed by root buffers, a chain of BUFx12 beside the root that takes every load of the root net except the register files' buffers and gates. One trial buffer gives what a stage takes off the difference, since the registers come later and the register files a little earlier, the root net then driving less. The count is the difference over that stage, rounded. In the trial bank one buffer left the register files 0.6 ps from the registers at SS on estimated wires. After routing and extraction they were 9.8 ps after at SS and 17.6 ps after at FF (``reports/eco_macro_clocks.rpt`` of the eco stage).
4. The stage stops unless every register-file clock pin is behind its own gate, and that gate takes its clock from a tree buffer. ``reports/cts_macro_clocks.rpt`` lists the arrivals before and after the root buffers and each register-file clock pin's final arrival.

After the tree, the SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the propagated mean arrival. Setup and then hold are repaired at SS and FF with a hold margin of 15 ps. A gate checks its enable against its own clock, which leads the register file's by the gate's delay, with about 70 ps of setup at SS. The bank's lookup and BIST inputs reach the enables in the same cycle, so their budgets were set again (see Partition budgets). ``make gate-timing`` reports the worst setup and hold slack at the enables of every level, in each mode at SS and FF, from the sign-off runs.

The top has a clock tree stage of its own (``flow/dir_slice/cts.tcl``), which builds the structure of the plan. The spine is a chain of BUFx12 from the clock pin down the east channel, a buffer about every 40 um, to the middle of the strip. A trunk of BUFx12 at equal spacing splits it four times into 16 taps, and the tree builder clusters the registers of each tap (``clock_tree_synthesis -clk_nets``). Left to itself, with the registers in the strip, it had clocked the west end of the strip 190 ps after the east end. Each partition's clock pin then gets a chain of BUFx12 from the spine buffer nearest its pin, at most 30 um apart, with its length found by trial: two trial chains give the delay of a buffer, and the lengths around the estimate are timed at SS. The chain kept is the one whose arrival, plus the partition's insertion delay from its timing view, comes nearest the mean arrival at the top's registers. Slew is repaired after the tree, and hold with a 25 ps margin.

Routing
-------

Global routing uses M2 to M6 in the partitions and M2 to M7 at the top, with a quarter of each layer kept free for the detailed router. The clock nets lose the tree builder's double-spacing rule first, because incremental routing during repair failed on them with a usage underflow (GRT-0229). Slew and capacitance, then setup and hold, are repaired on the global routes, with the routes updated incrementally. The top routes its clock on M5 to M7, since its branches to the partitions are long and arrivals moved by up to 300 ps on the lower layers. Its global routing stage (``flow/dir_slice/groute.tcl``) repairs slew and setup on the global routes and then routes the whole top again, rather than updating the routes incrementally, because inside incremental routing each buffer that repair inserted set off a legalization of the whole top, and neither slew nor hold repair had ended after half an hour. Hold is repaired at the tree with a 25 ps margin instead. Detailed routing then runs until no violation is left, and every gap in the rows is filled with decap and filler cells of the neighbors' threshold flavor. ASAP7 states no antenna rules, so none are repaired.

After detailed routing, a partition's slew is checked on its extracted wires (``flow/stages/drv.tcl``). The detailed router does not repeat from run to run here (run 30's tracker came out of routing with other wires than run 28's), and in run 30 a net that it ran long left ten pins of the tracker at up to 333 ps against the kit's 320, behind an SLVT BUFx6f that no flavor swap can speed up. Where a violator is found, the stage repairs it with ``repair_design`` at a 10% margin, places only the new and resized cells, routes the whole design again and fills it, and stops if a violator is left; routing only the changed nets with the other wires kept made the router take up every net again over the old wires. With no violator it copies the routed database on unchanged. It writes no database from a session that has extracted the design, since the extraction rewrites the wires it reads: run 31's bank, written so, failed sign-off's routing, DRC and LVS checks. On run 30's routed tracker the stage found ten violators, added four buffers and left none, in 68 minutes at 4 threads (record 15). Then the extracted parasitics are read at both corners and setup is repaired once more, with threshold swaps alone (``flow/stages/eco.tcl``), and the driver of each net over its slew limit takes the SLVT flavor of its cell. On the first routed tracker, 106 swaps took setup from -71.7 ps to +5.0 ps. A swapped cell keeps its outline and pins, so no wire changes, and each filler beside a swapped cell takes its new flavor. The swaps are made in a second copy of the routed database, because in the timer's own copy each swap also tore up the cell's wires for global routing. The stage stops if repair does anything else. The top has an eco stage of its own (``flow/dir_slice/eco.tcl``). Before the setup repair, it changes the flavor of the partitions' feed buffers to bring each partition's registers to the top's, never later, and never so late that an input of the partition comes less than 20 ps after its registers' mean arrival (the plan's clock structure). In a partition the eco stage writes each register file's clock arrival against the registers' at SS and FF (``reports/eco_macro_clocks.rpt``), and at the top each feed's offset (``reports/eco_feeds.rpt``). The top's copy differs from the shared stage in these two bounds, and in starting from the routed database, since the top has no slew stage; the two are to be merged when the partitions are next built.

The GDS is the final DEF streamed by KLayout with the cells' layouts, and at the top with the partitions' GDS merged in. The register files have no layout in the kit, so their cells stay empty.

Abstracts
---------

A partition's LEF and its Liberty at SS, TT and FF are written from its final database with extracted parasitics and the clock propagated, one corner a session. With both corners loaded the fast view would take the slow clock-to-output and hide hold misses at the top. The model is written without a driving cell on the clock, which would add its delay to every arc.

Checks
------

The place stage stops on an unconstrained endpoint or unclocked register (``check_setup``), a macro outside the core, off the grid, overlapping or in an orientation other than R0 or MY, and an unconnected supply pin or grid shape. ``scripts/run_stage.sh`` fails any stage whose constraints name an object that does not exist.

``scripts/check_floorplan.tcl`` holds a placed level and its settings to the floorplan and scan targets: 54% starting utilization in the partitions, the halos and pin channels, the pin edges, layers and bit order, the top's channel order, macro orientation, the routing layers (M6 in the partitions, M7 at the top), channels between partitions of at most 12 um, and chains of at most 400 flops from each ``scan_in`` to its own ``scan_out`` with no crossing into a partition. ``make check-floorplan-faults`` plants one fault of each kind in the placed bank (``tests/cases/floorplan_faults.tcl``) and passes only if the checker reports every one.

``make slvt-share`` reads each level's routed database (``build/LEVEL/eco.odb``) and holds its SLVT share to the specification's 32% of cells (``scripts/slvt_share.tcl``). A cell here is a standard cell of the logic. Fill, decap and tap cells are left out, since they carry a threshold implant but no logic (the eco stage gives a filler the flavor of a swapped neighbour), and so are the register files and, at the top, the partitions. Each level is judged alone, which bounds the slice as a whole too. The check fails on a missing database, a design without logic cells and a cell of no known flavor, and writes ``build/checks/slvt_share.rpt``. ``make slvt-share-bad`` gives it a design with 3 SLVT of 7 logic cells (42.9%) beside 20 RVT fill, decap and tap cells, which would read 11.1% if they were counted, the same with an SRAM-flavor cell, one with fill and taps alone, and a missing database (``tests/cases/slvt_share_bad.def``, ``tests/cases/slvt_share_faults.tcl``), and passes only if each fails for its own reason.

Flat timing and the IR sum
--------------------------

``make flat-timing`` reads the final netlist and extracted parasitics of each level from its sign-off run under ``build/signoff/``, links the top with four bank copies and the tracker, each with its own parasitics by its instance path, and times the whole slice in ``func``, ``bist`` and ``shift`` at SS and FF (``scripts/flat_timing.tcl``, in ``sta``). Beside setup and hold it checks each partition's budgets against the arrivals that the top gives, each taken at the worse of the rising and falling edge: the latest input against 70% of the period after the partition's own mean clock arrival (65% for the tracker), the earliest input against 0 ps, and the latest output against 25% (20% for the tracker). It also checks that each partition's registers are clocked within 5% of the period of the top's own, and reports the skew over every register of the slice. Reports go to ``build/flat/MODE/CORNER/``, where ``worst_ports.rpt`` names, for each copy and budget, the port with the least margin, its margin on each edge and the edge that set it. ``make flat-timing-bad`` runs it with the top's clock cut to 900 ps and passes only if it fails, and only once it has written the budget row of every copy. ``make flat-timing-fall-bad`` gives the top's repeater ahead of bank 3's ``cfg_addr[2]`` a weak pull-down, a falling delay of 150 ps with the rising one as timed (``tests/cases/flat_weak_pulldown.sdc``), and passes only if the one miss is that input's latest-input budget, set by its falling edge while its rising edge meets it.

``make ir-sum`` adds the worst static drop of the top and the worst of the partitions from their sign-off runs and holds the sum to 3%. ``make ir-sum-bad`` feeds it reports that add up to 3.1% (``tests/cases/ir_sum_bad/``).
