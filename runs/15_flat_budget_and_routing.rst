Release 1.1: the flat earliest-input budget, and routing that does not repeat
===============================================================================

Record 14 left release 1.1 with one result of release 1.0 not holding: in run 28, ``make flat-timing`` found the top's ``scan_in[13]`` reaching bank 2 5.1 ps before bank 2's mean clock arrival in ``shift`` at SS, against the partitions' earliest-input budget of 0 ps, and ``make signoff`` failed on it (and on ``make xcheck``, whose fix landed after that run). This pass bounds the top's feed swaps by each partition's earliest input, tries the change on run 28's build, and runs ``make signoff`` again from an empty build folder. Runs 29 to 32 of ``runs/runs.csv`` belong to it.

The feed swaps, bounded by the earliest input
---------------------------------------------

The top's eco stage (``flow/dir_slice/eco.tcl``) changes the threshold flavor of each partition's feed buffers to bring the partition's registers toward the top's. Since commit 6d241f7 a swap that makes a partition later is also refused when it would bring any input of that partition less than 20 ps after the partition's registers' mean arrival, at SS or at FF. The stage reads each input's earliest arrival from its own timer (the top in the flow's mode, with every mode pin free, on extracted wires), and the registers' mean arrival as the feed pin's middle arrival plus the partition's mean insertion delay from its abstract stage. The two new columns of ``reports/eco_feed_swaps.rpt`` and the last column of ``reports/eco_feeds.rpt`` give that margin.

Why 20 ps. On run 28's routed top, this measure put bank 2's earliest input (``scan_in[1]``, from the top's ``scan_in[13]``) 5.6 ps after bank 2's registers at SS, where flat timing found it 5.1 ps before them. The eco stage reads the bank's registers 4.7 ps earlier than flat timing (the abstract's mean insertion delay, against the flat bank behind the top's clock slew: the four banks differ by 4.6 to 4.7 ps, the tracker by 0.2 ps) and the input 6.0 ps later (the input delay counts from the top's register nearest the mean here, and from one among all the slice's registers in flat timing: 519.1 ps early in run 28's flat path report). The 20 ps cover those 10.7 ps and leave about 9 ps of the budget. In runs 29 and 30 the difference between the two measures was 12.0 and 15.1 ps (below), so the bound is a margin on a measured difference, not a proof.

Run 29: the bound on run 28's build
-----------------------------------

A copy of run 28's build folder, in a clone at 6d241f7: the top's eco stage (58 s), then the top's GDS, views and power sources (``make views-dir_slice abstract-dir_slice power-sources``), the top's sign-off (``signoff run signoff/dir_slice.toml -j 3``) and ``make flat-timing``. One bank feed swap was kept where run 28 kept four: bank 2 stayed at -23.8 ps at SS and -27.8 ps at FF from the top's registers by the stage's measure, with its earliest input 25.8 ps after its registers (run 28: -3.6 and -22.0 ps, the input 0.4 ps before). The other partitions came out as in run 28.

* ``make flat-timing``: ``FLAT PASS`` in all six mode and corner pairs. In ``shift`` at SS bank 2's earliest input now comes 13.8 ps after its mean arrival (run 28: -5.1 ps), the least margin of any partition (bank 3: +14.1 ps). Bank 2 is -19.1 ps from the top's registers at SS and -26.2 ps at FF. Setup +6.8 ps at SS, hold +6.5 ps at FF in every mode; hold in ``shift`` at SS went from +14.6 to +34.6 ps.
* The top's sign-off: setup +17.0 ps and hold +14.3 ps, as in run 28 (its worst paths are inside the top), and every check passed but two, which the trial itself broke. Its makes wrote the partitions' views and GDS again from the copied databases, since a fresh clone's scripts are newer than the copied files, so no partition run had judged those GDS files: ``levels`` failed, and ``record`` failed on power (10.018 mW, the top's own logic without its partitions, against 131.11 recorded). This run is a trial of the eco stage and the flat check, not a sign-off.

Run 30: make signoff from an empty build folder
-----------------------------------------------

``make -j3 THREADS=7 signoff`` on a fresh clone at 6d241f7 with an empty build folder, from 02:52 to about 04:55 UTC, when it was stopped in its checks after ``make flat-timing`` to free the machine for run 31.

* ``dir_bank``: SIGNOFF PASS. Every stage's database equals run 28's byte for byte, and so do its figures (setup +56.5 ps, hold +4.6 ps, 25.71 mW).
* ``dir_tracker``: SIGNOFF FAIL on ``electrical``: ten pins over the 320 ps slew limit at SS and FF (six at TT), worst ``u_addr_match/_7516_/A`` at 331.8 ps at SS, all on one net. Its driver is an SLVT ``BUFx6f`` (``place6706``) with 25 loads, 48 fF in all, 30 fF of it wire, spread over about 60 by 25 um; the driver's own slew is 76 ps, and the wire's resistance takes it to 333 ps at the far pins in the stage's own timer. The eco stage listed these pins, but its only slew repair is the SLVT flavor, which the driver had. Setup +2.4 ps, hold +4.0 ps, 18.25 mW, IR 0.327%.
* The tracker's stages took the same inputs as run 28's (every stage stamp equal), and its clock-tree stage's log and reports equal run 28's, yet its clock-tree database differs from run 28's, and from there its global routes, its detailed routes (its router's first pass ended at 29,347 violations, run 28's at 28,840) and its 40 threshold swaps (run 28: 41) differ too. The clock-tree stage took the register files in the order of ``lsort -unique`` on their object handles, whose text holds memory addresses; that is the one ordering in the stage that did not follow names or the database. That it caused the difference is not shown.
* ``dir_slice``: SIGNOFF FAIL on ``levels`` alone, since ``dir_tracker`` was not signed off. Setup +13.0 ps, hold +19.1 ps, 131.11 mW, IR 0.863%. The eco stage kept three swaps on bank 2 (-13.2 ps at SS, its earliest input 22.6 ps after its registers).
* ``make flat-timing``: ``FLAT PASS`` in all six mode and corner pairs: setup +6.0 ps at SS, hold +6.7 ps at FF; bank 2's earliest input in ``shift`` at SS +7.5 ps after its mean arrival, where the eco stage had read 22.6 ps.

Changes after run 30
--------------------

Commit 5637641:

* The clock-tree stage takes the register files in the order of their names (``flow/stages/cts.tcl``).
* A slew stage on each routed partition (``flow/stages/drv.tcl``, make stage ``drv`` between ``route`` and ``eco``). It extracts the routed design and counts the slew violators at SS and FF in the flow's mode. With none it passes the database on; this is what it did on run 31's bank. With any, it repairs them with ``repair_design`` at a 10% slew margin, places only the new and resized cells (the rest locked), routes the whole design again and fills it, extracts again, and stops if a violator or a router violation is left. The eco stage now starts from its database.

The first form of the slew stage took up only the wires of the changed cells' nets and routed those again with the other wires kept, as an ECO. On run 30's tracker it found 3 nets to repair and added 4 buffers, but the detailed router then took up every net from its guides over the old wires: 1.1 million violations a third of the way through its first pass, and 24 GB, with and without a full global route ahead of it. Both tries were stopped.

The stage as committed in 5637641 (with the whole design routed again) was then run alone on run 30's routed tracker, at 4 threads, beside run 32: 10 violators found, 4 buffers added, the router's eighth pass ended with no violation, no violator left on the new extracted wires, and worst slack in the flow's mode -16.6 ps setup (before the eco stage's swaps; run 30's eco stage started from -17.4 ps) and +3.3 ps hold. It took 68 minutes. Its summary counts as removed cells the 65,125 fillers and decaps that the stage takes out before repair and places again; no logic cell was removed. That trial wrote its database after the last extraction, which commit 00db08a changed, so its database was not used further.

Run 31
------

``make -j3 THREADS=7 signoff`` on a fresh clone at 5637641 with an empty build folder, from 04:56 UTC. The bank's slew stage found no violator and wrote its database from its own session, after extracting it. ``dir_bank`` then failed sign-off on ``routing`` (Corner_Spacing on M2 to M6 with 938 markers, and other rules), ``drc`` (M2.S.6, M3.S.6, V1.M2.EN.2 on 5,947 vias and more) and ``lvs`` (a wire of the database missing from the GDS). The extraction had rewritten the wires that it read: the stage's DEF held 7.0 MB where the routed DEF it came from held 12.2 MB. The eco stage has always written a second copy of the database, read afresh. The make was stopped at 05:25 UTC, with the tracker at global routing.

Commit 00db08a: with no violator the slew stage copies the routed database and DEF unchanged; a repaired design is written before it is extracted, under another name, and takes the stage's name only when no violator is left.

Run 32
------

``make -j3 THREADS=7 signoff`` on a fresh clone at 00db08a with an empty build folder, started at 05:26 UTC.

* ``dir_bank``: SIGNOFF PASS (``--record``). Its clock-tree and routed databases equal run 31's byte for byte (both with the ordering by name), its slew stage found no violator and copied the routed database, and the eco stage made no swap. Setup +55.8 ps at SS, hold +4.7 ps at FF, 25.71 mW (register files 23.41), IR 0.234%. Register files +9.4 ps at SS and +17.4 ps at FF from the registers' mean. 9,176 cells, 22.7% SLVT.
* ``dir_tracker``: the slew stage found the same ten pins as in run 30, now at up to 339.6 ps; it added four buffers, routed the design again (the router's passes ended at the same counts as the trial on run 30's tracker, down to no violation) and left no violator, in 2,432 s. The eco stage then made 20 swaps, from -16.6 ps to +5.2 ps of setup in the flow's mode. SIGNOFF PASS (``--record``): setup +3.0 ps at SS, hold +7.1 ps at FF, 18.25 mW (register files 6.37), IR 0.329%. Register files -35.3 ps at SS and -26.0 ps at FF from the registers' mean. 57,886 cells, 17.7% SLVT.
* ``dir_slice``: the feeds came out 15.8 to 37.9 ps early at SS before the eco stage; it kept 12 feed swaps (bank 2 stopped by its earliest input at -13.0 ps at SS, its input 23.2 ps after its registers) and 26 swaps in all. 33,558 cells with 1,478 channel repeaters, 7.5% SLVT.

* ``dir_slice``: SIGNOFF PASS (``--record``): setup +21.6 ps at SS, hold +17.2 ps at FF, 131.11 mW (register files 121.08, clock 4.34, sequential 5.03), IR 0.863%.
* ``make flat-timing``: ``FLAT PASS`` in all six mode and corner pairs, with no budget or clock miss: setup +5.4 ps at SS in ``func`` and ``bist``; hold +34.7 ps at SS and +10.0 ps at FF in ``func`` and ``bist``, +19.2 ps at SS and +10.0 ps at FF in ``shift``.
* On run 32's build, ``signoff run signoff/LEVEL.toml --release`` passed for ``dir_bank`` and ``dir_tracker`` (29 checks passed each, the lock compared).

The machine that held run 32 stopped at about 08:17 UTC, while the make was still in its own checks after ``make flat-timing`` and the top's release run had just started. Its build folder was lost with it. So run 32 has no result for ``make gate-timing``, ``ir-sum``, ``xcheck``, ``scan-shift``, the floorplan checker, ``check-macro-clocks`` and their ``-bad`` twins, nor a release run of the top, and it is not the release run. Its figures above were read from its reports before the machine stopped.

Run 33
------

``make -j3 THREADS=7 signoff`` on a fresh clone at 00db08a with an empty build folder, on a new machine, started at 09:30 UTC.

* ``dir_bank``: SIGNOFF PASS (``--record``), with the figures of run 32: setup +55.8 ps, hold +4.7 ps, 25.71 mW (register files 23.41), IR 0.234%, 9,168 placed cells. ``signoff run signoff/dir_bank.toml --release`` on run 33's build, with the lock compared and the record file of run 33's clone: SIGNOFF PASS, 29 passed.
* ``dir_tracker``: the slew stage found the same ten pins at the same slews as in run 32 (worst ``u_addr_match/_7516_/A`` at 339.61 ps), added four buffers and left no violator and no router violation; it took 6,262 s, where run 32's took 2,432 s, while a release run of the bank shared the machine. SIGNOFF PASS (``--record``): setup +3.0 ps, hold +7.0 ps, 18.25 mW (register files 6.37), IR 0.329%, 57,884 placed cells; register files -35.3 ps at SS and -26.0 ps at FF from the registers' mean.
* ``dir_slice``: the top had been routed and its own views written at 15:05 UTC, when this record was written. Its sign-off, ``make flat-timing`` and the project's other checks had not run.

The machine that held run 33 stopped at about 15:20 UTC, with the top in its sign-off and the tracker's release run going. Run 33 has no result for the top, for ``make flat-timing`` or for the project's other checks, and it is not the release run.

Run 34: the release run
-----------------------

``make -j3 THREADS=7 signoff`` on a fresh clone at eed3f7d (the same design and flow as 00db08a; the commits between them change only records and docs) with an empty build folder, from 22:07 to 01:36 UTC, in one go. The clone had the locked limits beside it, so its sign-off runs compared the lock. It ended ``exit 0``: every level SIGNOFF PASS with ``--record``, and every own check and its ``-bad`` twin as they must be. The release runs then ran on its build from the same clone. Excerpts are in ``runs/34_excerpts.txt``.

* ``dir_bank``: SIGNOFF PASS (28 passed), with the figures of runs 32 and 33: setup +55.8 ps at SS, hold +4.7 ps at FF, 25.71 mW (register files 23.41), IR 0.234%, 9,168 placed cells. The slew stage found no violator and the eco stage made no swap. Register files +9.4 ps at SS and +17.4 ps at FF from the registers' mean.
* ``dir_tracker``: routing took 2,877 s. The slew stage found the same ten pins as runs 32 and 33 (worst 339.61 ps), added four buffers, routed again and left no violator and no router violation, in 3,080 s. SIGNOFF PASS (28 passed): setup +3.0 ps, hold +7.0 ps, 18.25 mW (register files 6.37), IR 0.329%, 57,884 placed cells. Register files -35.3 ps at SS and -26.0 ps at FF from the registers' mean.
* ``dir_slice``: the eco stage kept 12 feed swaps, with bank 2 again stopped by its earliest input at -13.0 ps at SS (input 23.2 ps after its registers). 1,478 channel repeaters on 644 nets, 33,553 placed cells. SIGNOFF PASS (29 passed): setup +21.6 ps, hold +17.2 ps, 131.11 mW (register files 121.08), IR 0.863%.
* ``make flat-timing``: ``FLAT PASS`` in all six mode and corner pairs with no budget or clock miss: setup +5.4 ps at SS in ``func`` and ``bist``; hold +34.7 ps at SS and +10.0 ps at FF in ``func`` and ``bist``, +19.2 ps at SS and +10.0 ps at FF in ``shift``. ``make flat-timing-bad`` rejects its bad input.
* ``make gate-timing``: the worst enable slack is +77.0 ps setup (tracker, SS) and +68.8 ps hold (bank, FF); in the flat slice +359.0 ps and +97.0 ps.
* ``make ir-sum``: 1.192% against 3.0% (top 0.863%, tracker 0.329%). ``make xcheck``: 203 samples of 6 control outputs, 0 errors. ``make scan-shift``: every chain of every level shifts, longest 392 flops (top), and the 68 register-file clock pins stay still. The floorplan checker passes at every level, ``make check-macro-clocks`` passes the bank's 16 gated pins, and each ``-bad`` twin fails on its planted fault.
* ``signoff run signoff/LEVEL.toml --release`` on run 34's build, lock compared: ``dir_bank`` SIGNOFF PASS (29 passed), ``dir_tracker`` SIGNOFF PASS (29 passed), ``dir_slice`` SIGNOFF PASS (30 passed).
* SLVT share, counted by ``scripts/slvt_share.tcl`` (written after run 34, see the README) on run 34's routed databases, fill, decap, taps and macros left out: ``dir_bank`` 22.8% of 9,168 cells, ``dir_tracker`` 17.7% of 57,884, top 7.5% of 33,553.

Runs 32, 33 and 34 reached the same bank databases and the same tracker slew violators, and runs 32 and 34 the same sign-off figures at every level to the digits shown but the tracker's hold (+7.1 ps in run 32, +7.0 ps in runs 33 and 34). Whether the tracker's routed database repeats byte for byte was not compared, since run 32's build is gone.

The scan and BIST maps, the partition budgets (``make maps RUN=34``, ``make budgets RUN=34``), the layout pictures (``make image-LEVEL``) and ``runs/signoff.csv`` are from run 34's build.

Open
----

* Release 1.1 moves to run 34, which passed every level, ``make flat-timing`` in all six pairs with no budget miss and every own check; the earliest-input miss of run 28 is closed there.
* The bound of 20 ps is a margin on a measured difference between the eco stage's measure and flat timing (10.7, 12.0 and 15.1 ps in runs 28 to 30), not a proof.
* The detailed router's results were not shown to repeat byte for byte for the tracker after the ordering fix; runs 32 to 34 reached the same slew violators and the same sign-off figures (but 0.1 ps of hold), which is all that was compared.
* ``reports/drv_summary.rpt`` counts the 65,125 fillers and decaps that the stage removes and places again as removed cells.
* Thin margins: tracker setup +3.0 ps, bank hold +4.7 ps; the tracker's register files are clocked 35 ps before its registers at SS. Logic registers are not gated. ``flow/dir_slice/eco.tcl`` repeats the shared eco stage with two changes.
