Clean closure: earliest-input budget, the top's placement and routing faults, one make from an empty build folder
================================================================================================================

This pass took on what record 12 left open: one top register outside the strip, one M6 short at the top, and the partitions' earliest-input budget, which flat timing missed at FF. Runs 25 and 26 of ``runs/runs.csv`` belong to it. Run 26 is one ``make -j3 THREADS=7 signoff`` on a fresh clone of the repository with an empty build folder, which built every level from the RTL, signed off all three with ``--record`` and ran the project's own checks. All three levels are SIGNOFF PASS, and flat timing closes in every mode at SS and FF.

Causes
------

The misplaced register. ``u_cfg_decoder.cfg_valid[3]`` drives one load, a bank pin up the west channel. The global placer puts such a register next to that load, and the soft blockage over everything above the strip did not stop it: in run 24 it stood in the 6.75 um gap between banks 0 and 2. The top's clock tree serves the strip only, so its clock leaf stood 80 um away (clock slew 81.7 ps, and the shift-mode hold miss of its scan enable).

The M6 short. Record 12 named the bank's bloated obstruction as the likely cause. That was wrong: the abstract's M6 obstruction reaches the bank's outline (``RECT 0.037 1.057 79.488 78.593``, with the outline at 79.488). The top's router reached bank 2's ``bist_addr[4]`` from above, by a via from its M6 pin stub to an M7 wire 0.096 um inside the bank's edge, and the only way onto that M7 wire was an M6 jog into the bank at another height, which shorted to the pin ``lk_sharers[13]``. The router knew: it ended run 24 with this one violation after 61 iterations (``reports/route_summary.rpt`` said ``router violations 1``, and run 24's row in ``runs/runs.csv`` wrongly gave 0 for the top's router). Four nets of run 24 had an M7 via within 0.6 um of a partition's east or west edge.

The earliest-input misses. The partitions budgeted their earliest input at 30 ps after their own mean clock arrival. In run 24's flat timing at FF, a bank's result or victim reached the tracker 5.4 ps after the tracker's mean arrival: the banks' registers were clocked up to 17 ps before the tracker's, and the path from a bank's clock to the tracker's pin took 22 ps. A lookup reached bank 0 at 22.4 ps, and in ``shift`` an input of bank 2 arrived at 16.7 ps at SS. The budget, not the clocks, was wrong: a feed spread of that size and a clock-to-output of that size are both expected.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - change
     - files
     - commit
   * - the bank columns above the strip have no rows, so no cell stands between stacked banks
     - ``flow/dir_slice/floorplan.tcl``
     - 1cceccf
   * - the top's clock-tree stage first moves every register above the strip straight down to its top row
     - ``flow/dir_slice/cts.tcl``
     - a618331
   * - no M7 in a band 0.6 um deep along each partition's east and west edges, set before global routing
     - ``flow/dir_slice/groute.tcl``
     - e618139
   * - the route stage routes again the nets that the router's last violations name, at most twice
     - ``flow/stages/route.tcl``
     - 43d4f5c
   * - the earliest input of both partitions at 0 ps after the mean clock arrival, in their SDCs, the flat timing script and the budget document
     - ``flow/dir_bank/dir_bank.sdc``, ``flow/dir_tracker/dir_tracker.sdc``, ``scripts/flat_timing.tcl``, ``scripts/budgets.py``, ``doc/budgets_history.rst``
     - da129c2

The budget change was checked before it was made, by a timing query outside make on run 24's routed partitions at FF: an earliest input of -10 ps on the tracker's result and victim inputs and on the bank's lookup inputs failed hold at 245 tracker and 116 bank endpoints, by up to 26.2 and 18.9 ps, and every one of them had at least 181 ps (tracker) and 135 ps (bank) of setup slack at FF. Run 15 had found the opposite on an earlier design (about 60 ps of hold buffers that setup could not spare), which is why 30 ps stood until now.

Runs that decided something
---------------------------

Run 25 was a trial top on run 24's partitions, built by ``make`` in a separate worktree with run 24's partition folders and sign-off runs copied in and held by ``make -o``. It went through three versions of the top's scripts:

* A hard placement blockage over each bank column above the strip (commit 43d4f5c) stopped the place stage: the legality check failed on the taps that stood under it (DPL-0033).
* With the columns' rows cut instead (commit 1cceccf), the same register came out of global placement at (91.3, 128.8) um, 100 um up the west channel, beside the buffer that drives its one load. That showed that no blockage keeps a register with one far load in the strip, and led to the move in the clock-tree stage (commit a618331), which moved that one register.
* Routed alone again on run 24's routed top (outside make, as a test of the route stage's new rounds), ``net4337`` took the same way and the same short stood after 39 iterations. The M7 bands (commit e618139) were then added before global routing, and the trial was built again from global routing: 1,431 channel repeaters on 619 nets, and the router ended with 0 violations.

Its sign-off run failed only on the three pending rows of record 12, under which nothing failed any longer, and on ``levels``, because its make wrote the copied partitions' GDS again after their copied sign-off runs. Setup +12.2 ps at SS, hold +12.5 ps at FF, DRC, LVS, electrical and IR passed. The pending rows were then removed (commit 928b17c). None of run 25's figures stands in the README.

Run 26 started from a fresh clone at da129c2 with an empty build folder. While its partitions were built, the clone was moved to a618331, e618139 and then 928b17c, each of which changes only the top's scripts, ``doc/plan.rst`` or ``signoff/pending``, before any top stage ran; the stamps of every partition stage were those of da129c2, so a make from an empty folder at 928b17c gives the same build. The clone had no ``../shared`` beside it, so its sign-off runs marked ``lock`` not applicable; the lock was compared by the CI run and by the release runs from the main checkout.

Run 26
------

.. code-block:: text

   SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dir_tracker: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dir_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat func slow: setup 6.2 ps, hold 33.7 ps, 0 budget and clock misses
   flat func fast: setup 303.7 ps, hold 2.2 ps, 0 budget and clock misses
   flat shift slow: setup 4792.6 ps, hold 26.9 ps, 0 budget and clock misses
   flat shift fast: setup 5225.7 ps, hold 2.2 ps, 0 budget and clock misses

.. list-table::
   :header-rows: 1

   * - 
     - run 24
     - run 26
   * - ``dir_bank`` setup and hold
     - +6.6 ps, +10.3 ps
     - +5.9 ps, +2.3 ps
   * - ``dir_tracker`` setup and hold
     - +0.8 ps, +7.3 ps
     - +3.6 ps, +10.1 ps
   * - ``dir_slice`` setup (SS) and hold (FF), own run
     - +12.3 ps, -36.1 ps in ``shift``
     - +6.5 ps, +14.6 ps; +40.1 ps in ``shift`` at SS
   * - ``dir_slice`` sign-off
     - FAIL on clocks, slack and routing
     - PASS
   * - top router violations
     - 1 (the M6 short)
     - 0
   * - flat setup at SS and hold at FF, ``func`` and ``bist``
     - +15.0 ps, +2.5 ps
     - +6.2 ps, +2.2 ps
   * - flat hold, ``shift``, SS and FF
     - -65.4 ps, -46.0 ps
     - +26.9 ps, +2.2 ps
   * - earliest-input budget, worst margin in flat timing
     - -24.6 ps against 30 ps (tracker, FF)
     - +0.8 ps against 0 ps (tracker, FF)
   * - IR drop, top VDD, and the sum
     - 1.83%, 2.23%
     - 1.833%, 2.226%
   * - top registers moved into the strip before the tree
     - none (one left between banks 0 and 2)
     - 2
   * - top cells, of which channel repeaters
     - 33,571, 1,412 on 622 nets
     - 33,567, 1,338 on 589 nets

The top's sign-off run reads 258.8 mW at TT for the slice and a clock latency of 543.5, 408.6 and 331.1 ps at SS, TT and FF. The slice has 127,861 routed cells (four banks of 9,161, the tracker's 57,650 and the top's 33,567), fill and taps left out. The SLVT share of the routed cells is 24.2% in the bank, 18.3% in the tracker and 7.5% at the top.

Release
-------

On run 26's build, from the main checkout with the ``signoff/`` folder and ``runs/signoff.csv`` of commit 3ebe228, ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL`` passed at every level, with the lock compared:

.. code-block:: text

   SIGNOFF PASS dir_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dir_slice: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Thin margins
------------

Run 26 passes everything, but some margins are thin, and each is listed here so that a later change is judged against them:

* Flat hold at FF is +2.2 ps in every mode, and the bank's own hold at FF is +2.3 ps.
* The tracker's earliest input arrives 0.8 ps after its 0 ps budget at FF (``build/flat/func/fast/budgets.rpt``). The banks' registers are clocked up to 21.7 ps before the tracker's at FF in flat timing (banks 1 and 3), and the tracker's results and victims come from them.
* The feed chains leave the partitions 9 to 48 ps before the top's registers in flat timing (48.0 ps for bank 1 at SS), within the flat check's limit of 5% of the period (58.8 ps). On the top's own extraction the feeds read -30.2 to -3.6 ps at SS and -19.9 to +3.7 ps at FF (``reports/eco_feeds.rpt``): the chains are sized at the tree from the estimate, and banks 1 and 3, whose chains are the shortest, come out earliest.
* Setup at SS is +3.6 ps in the tracker, +5.9 ps in the bank, +6.5 ps at the top and +6.2 ps flat.

Still open
----------

Nothing fails in run 26 or in the release runs. The lock was not compared inside run 26 (see above), and was compared by the release runs. Record 12's stated cause of the M6 short was wrong, as this record says.
