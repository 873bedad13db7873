Release 1.1: clock gates on the register files, for power
=========================================================

Release 1.0 (commit 29f2b0d, run 26) signs off at 258.8 mW for the slice at TT in the throughput workload. Most of that is the register files' clock pins: each register file's Liberty charges 1.345 pJ on every rising and every falling edge of ``rclk`` and of ``wclk``, whatever ``ren_in`` and ``wen_in`` are, which is 4.58 mW a register file at 850 MHz, while ``rtl/sram_2p_128x64.sv`` and ``rtl/sram_2p_64x64.sv`` tied both clocks to ``clk``. This pass gates the 68 clock pins and releases the result as 1.1. Runs 27 and 28 of ``runs/runs.csv`` belong to it.

Estimate
--------

The estimate comes before the build (``scripts/enable_activity.sh``, ``scripts/power_estimate.py``). The locked bench is built with a counter bound into both register-file wrappers (``tests/cases/enable_count.sv``), which counts the cycles in which each one reads and writes. A gated pin then sees one rising and one falling edge per counted cycle, 2.69 pJ. To that the estimate adds each register file's leakage from its Liberty (0.129 mW) and the fixed power that the limits give it for IR (``macro_mw``: 2.0 mW a 128x64, 1.5 mW a 64x64), which no design change moves. It also adds the logic power of release 1.0, taken from the split of each level's run 26 report. It leaves out the gates' own power.

Which bank and window the figures use. The bank level's power is that of ``dut.u_bank0`` (``designs/dir_bank.json``), over the whole throughput run (``+test=workload``, 2,593.08 ns, 2,205 cycles, no window set). The slice counts each of its four bank copies with the bank level's own figure, as sign-off does for a hardened block. The throughput run sends host GetS to bank 0 and device PutE to bank 1 after a preload phase that reaches bank 1 alone, so bank 0 is one of the two busy banks. In that run each of bank 0's register files reads in 22.7% of the cycles (500 of 2,205: half the lookups are homed at each sub-table) and writes in 11.7 to 12.3% (the initialization sweep and the allocations). The tracker's payload register files write in 45.4% (host) and 90.7% (device) of the cycles and do not read.

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 (run 26), mW
     - estimate, mW
   * - ``dir_bank`` (``u_bank0``)
     - 56.1
     - 25.9 (register files 23.4)
   * - ``dir_tracker``
     - 24.3
     - 18.3
   * - ``dir_slice`` (four copies of the bank's figure)
     - 258.8
     - 131.7

With each bank's own activity in place of four copies of bank 0's, the slice would come to 126.5 mW. The target of 170 mW is therefore within reach of the register files alone. Logic registers were not gated. Run 26's sign-off power report of the tracker (``power/instances.tsv``) puts 2.97 mW in the transaction table's 2,768 flops and 1.11 mW in the evict slots' 1,040, and less than 0.6 mW in each of the top's queues and the configuration registers. The tracker's whole clock tree takes 4.56 mW. Gating them would save part of those few mW, and the tree builder would then have to balance gated branches, which ``signoff help closing`` reports at 84 to 330 ps of skew on other designs.

Result
------

Sign-off power at TT in the throughput workload, from each level's ``report.json`` (mW; run 26 is release 1.0, run 28 this release). The slice's register-file figure holds the partitions, each counted with its own level's run.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - power_mw
     - register files (macro)
     - clock
     - sequential
     - combinational
     - estimate
   * - ``dir_bank``
     - 26
     - 56.13
     - 53.68
     - 0.89
     - 1.03
     - 0.52
     -
   * - ``dir_bank``
     - 28
     - 25.71
     - 23.41
     - 0.77
     - 1.03
     - 0.50
     - 25.9
   * - ``dir_tracker``
     - 26
     - 24.29
     - 12.41
     - 4.56
     - 5.91
     - 1.41
     -
   * - ``dir_tracker``
     - 28
     - 18.25
     - 6.37
     - 4.53
     - 5.91
     - 1.44
     - 18.3
   * - ``dir_slice``
     - 26
     - 258.82
     - 248.82 (partitions)
     - 4.32
     - 5.03
     - 0.66
     -
   * - ``dir_slice``
     - 28
     - 131.11
     - 121.09 (partitions)
     - 4.33
     - 5.03
     - 0.66
     - 131.7

The slice's sign-off power is 131.1 mW against the target of at most 170 mW, 49% below release 1.0. The built figures lie within 0.7 mW of the estimate at every level. The estimate left out the gates and their buffers, and the built bank's clock power is 0.12 mW lower than release 1.0's, since the tree no longer drives the register files' pins.

Latency-run study. The slice's power in the bench's latency run (``+test=latency``, light load), measured the same way on both builds: each level's sign-off power check with the workload set to the latency run (``signoff/studies/LEVEL_latency.toml``, ``signoff run ... --only power --out DIR``). The window is the whole run, 9,396.24 ns, and the bank level's instance is ``u_bank0``. The slice's figure is the top's own logic (power_mw less macro_power_mw of the top's study run) plus four times the bank's study figure and the tracker's. The top's own study run counts the partitions with their throughput runs, so its power_mw is not used.

.. list-table::
   :header-rows: 1

   * - build
     - ``dir_bank``
     - ``dir_tracker``
     - top's own logic
     - slice
   * - run 26 (release 1.0)
     - 55.55
     - 23.17
     - 9.35
     - 254.7
   * - run 28 (release 1.1)
     - 19.24
     - 14.10
     - 9.35
     - 100.4


Design
------

* Each register file's ``rclk`` and ``wclk`` has its own ICGx4_ASAP7_75t_L (``rtl/clock_gate.sv``), instantiated in the wrappers. Its enable is the register file's final read or write enable after the BIST collar, so lookups, the initialization sweep, BIST and the payload buffer all open it. That enable is ANDed with the inverse of ``scan_en``, and the cell's own test input is tied low. During scan shift the enables come from flops full of shift data, so the gates stay shut and the register files keep their contents. ``scan_en`` stays live in ``shift``, so the enables and the register files' clocks are timed there. The register file's own ``ren_in`` and ``wen_in`` are tied high, since its clock pulses only in a cycle that uses the port. In the second trial bank of run 27 the enable pins' hold buffers (the register file asks 50 ps of hold) sat on the gate's enable path too.
* ICGx4 drives the 25 fF pin at about 70 ps of slew at SS, where an ICGx1 gives about 290 ps (characterized in OpenSTA before the RTL change). It is the one clock gate that synthesis (``FLOW_DONT_USE``) and the OpenROAD stages (``flow/stages/setup.tcl``) allow.
* The specification's scan section and clock-gate paragraph (``doc/plan.rst``), the SDC comments for ``shift`` and the ``test_mode`` allow reasons now describe these gates; release 1.0's text claimed ICGx1 gates with their test enable on ``scan_en``, which did not exist.

Clock tree
----------

The partitions' clock-tree stage (``flow/stages/cts.tcl`` with ``flow/stages/macro_clocks.tcl``) was reworked in four trials on the bank (run 27) and one make that failed on the bank (run 27, at commit b0ef727):

.. list-table::
   :header-rows: 1

   * - trial
     - register-file clocks
     - result
   * - 1
     - each gate hung on the tree tap nearest the registers' mean (tried in turn); enables on ``ren_in``/``wen_in``
     - setup -233.8 ps after the tree's repair, at a gate's enable from ``lk_kind``: hold buffers for the register files' enable pins sat on the gate's path
   * - 2
     - the same, ``ren_in``/``wen_in`` tied high
     - -124.0 ps on BIST address to register file address; every gate took the root net, and the register files were still 18 to 50 ps after the registers at SS
   * - 3
     - registers delayed by root buffers, the count from the registers' shift alone
     - -144.2 ps: two buffers, register files 22.7 ps early
   * - 4
     - lookup and BIST inputs rebudgeted; the count from what a buffer takes off the difference
     - +35.2 ps setup and +14.9 ps hold at the tree, register files 0.2 ps from the registers at SS
   * - make at b0ef727
     - as trial 4
     - the routed bank's sign-off failed hold at FF by 19.9 ps (lookup addresses): the gates on the root net had 40 to 60 um of wire on low layers, 142 ps with the gate at FF against the registers' three buffers
   * - 5 (6ad5d62)
     - a BUFx6f of its own beside each register file, fed from the root; one root buffer ahead of the registers
     - at the tree +35.2/+14.9 ps; routed and extracted +62.2/+9.8 ps in the flow's mode, register files +9.8 ps at SS and +17.6 ps at FF from the registers; sign-off ``slack`` passes: setup +55.8 ps at SS, hold +5.2 ps at FF; power 25.71 mW

The stage stops if a register-file clock pin is not behind a gate of its own on the clock net before the tree, or if after the tree its gate takes no clock from a tree buffer. ``make check-macro-clocks-bad`` plants two faults in the placed bank, a register file clocked around its gate and two pins on one gate, and the check must stop on each.

Run 28 is ``make -j3 THREADS=7 signoff`` on a fresh clone with an empty build folder (``/var/cache`` outside the repository). The make was started at commit 6ad5d62. It was stopped twice while the tracker was at its clock tree, and started again after a commit: first at b6b9db3 (the tracker's BIST budget), then at 1118675 (the register files' buffers moving down the tree). Each restart ran again only the stages whose inputs' content had changed. The bank's stages ran again from the clock tree at 1118675, with the same result as before, since no bank buffer moved. The tracker ran from global placement at b6b9db3 and from the clock tree at 1118675. The top ran once, at 1118675.

* Bank: one root buffer ahead of the registers (stage 34.8 ps) left the register files 0.6 ps from the registers at SS at the tree. After routing and extraction they were +9.6 ps at SS and +17.4 ps at FF from the registers' mean (``reports/eco_macro_clocks.rpt``). The flow's own mode gave +62.4 ps setup and +8.7 ps hold, with no threshold swap. Sign-off: setup +56.5 ps at SS, hold +4.6 ps at FF.
* Tracker: on the root net the payload register files came 57 ps before the tracker's registers (its tree is deeper). Both buffers moved down the tree, which left them 17 ps early at the tree and 35.2 ps early at SS (26.0 ps at FF) after extraction. At global routing setup was -7.5 ps, on a transaction-table path. The eco stage's 41 threshold swaps took the extracted setup from -16.2 to +5.1 ps in the flow's mode. Sign-off: setup +3.4 ps at SS, hold +3.7 ps at FF.

Budgets
-------

A gate checks its enable against its own clock, which leads the register file's by the gate's delay, with about 70 ps of setup at SS. In trial 4 before the rebudget, a lookup at release 1.0's 70% missed its gate by 107 ps before repair. Run 26's flat timing at SS put the lookups at most 225 ps after the receiving bank's mean arrival, the BIST commands at most 469 ps (banks) and 387 ps (tracker), and the tracker's lookup outputs at most 216 ps after the tracker's mean, inside its 235 ps. In ``func`` and ``bist`` a bank's lookup inputs now get 35% of the period outside (412 ps) and its BIST inputs 50% (588 ps). The tracker's BIST inputs also get 50%, after they missed by 13 ps at the tree in run 28 at 65%. ``shift`` keeps the old shares, and the tracker's lookup outputs keep 80% outside, since they leave straight from its lookup register. SDCs, the signoff port entries, ``scripts/flat_timing.tcl``, ``scripts/budgets.py`` and ``doc/budgets_history.rst`` follow.

Top feeds
---------

Release 1.0's top sized each partition's feed chain from the late (derated) arrival at the partition's pin, which is 5% above the middle of early and late that sign-off's mean arrival counts. Every feed therefore came out about 18 ps short, and with the estimate's error the partitions' registers were 9 to 48 ps early in run 26's flat timing. The top's clock-tree stage now uses the middle. The eco stage, on the extracted top, changes the threshold flavor of each chain's buffers from the pin backwards, one at a time, while that brings the larger of its SS and FF offsets nearer zero (``reports/eco_feed_swaps.rpt``); no wire changes. On run 26's routed top, outside make, that took the offsets from -27 to -52 ps at SS and -8 to -33 ps at FF to -5.4 to +13.9 ps at SS and -14.9 to -0.9 ps at FF with 32 swaps.

In run 28 the top's tree sized the feeds with the middle arrival (``reports/cts_feeds.rpt``). On extracted wires the partitions were still 13.7 to 39.6 ps early at SS and 1.2 to 30.9 ps early at FF (``reports/eco_feed_swaps.rpt``). The first eco pass swapped toward the larger offset's zero and brought bank 2 to +16.3 ps at SS and -16.3 ps at FF. Flat timing in ``shift`` at SS then found the top's ``scan_in[13]`` reaching bank 2's scan chain 16.9 ps before bank 2's own mean arrival, against the partitions' earliest-input budget of 0 ps. Flat hold there was +1.6 ps. The top's scan inputs reach the partitions with no flop between, so a partition clocked after the top sees them early. The swaps were therefore bounded: none may clock an early partition after the top's registers at either corner (commit 4bb3b45, moved into the top's own eco stage by c41d4cb). After the bounded pass, 14 feed swaps left the partitions at -14.1 to -0.3 ps at SS and -22.0 to -1.2 ps at FF (eco's measure). In flat timing they were -13.9 to +4.3 ps at SS and -20.4 to -2.1 ps at FF (release 1.0: -48.0 to -23.3 and -31.0 to -9.2).

Open: flat timing's earliest-input budget in ``shift`` at SS. The same input still comes 5.1 ps before bank 2's mean arrival, by the flat script's measure (``make flat-timing``: ``FLAT FAIL shift slow``, one budget miss; ``doc/budgets.rst`` marks it). Flat hold at that endpoint is +14.6 ps, and flat setup and hold pass in every mode and corner. The script compares an input's early arrival with the middle of the partition's early and late mean arrival. The input delay counts from the early, derated arrival of the top's reference register. In the flat path report of this input (shift, SS), that arrival is 519.1 ps, 39.5 ps before the top's mean of 558.6 ps. The input then reaches bank 2's pin at 554.6 ps, after the top's port buffer at 554.2 ps, against bank 2's mean of 559.7 ps. Run 26 passed only because its banks were 28 to 48 ps early. Two fixes are open: keep each partition early enough against the top's registers in the feed swaps, or compare like with like in the flat check, early arrival with the partition's early mean. Neither was made in this run. The first needs the top's sign-off again, and the second would change a check after it failed; both are written down for the next pass.

Project checks of run 28
------------------------

* ``make flat-timing``: ``FLAT PASS`` in ``func`` and ``bist`` at SS and FF and in ``shift`` at FF; ``FLAT FAIL shift slow`` on the budget miss above. Setup +6.8 ps at SS, hold +35.1 ps at SS and +6.5 ps at FF (``func``, ``bist``), +14.6 ps and +6.5 ps in ``shift``. ``make flat-timing-bad`` rejects its bad input.
* ``make gate-timing``: the worst slack at the 68 gates' enables is +74.4 ps setup (tracker, SS, ``func`` and ``bist``) and +68.8 ps hold (bank, FF). In the flat slice it is +325.7 ps and +96.8 ps.
* ``make ir-sum``: top 0.863% plus tracker 0.328%, 1.191% against 3.0% (release 1.0: 2.226%); ``ir-sum-bad`` rejects its bad input.
* ``make scan-shift``: every chain of every level shifts, with 6, 16 and 52 chains (longest 392 flops at the top), and the 16, 4 and 68 register-file clock pins do not pulse during shift. ``scan-shift-bad`` fails on the swapped chains, and ``scan-shift-gates-bad``, with every gate's test input on ``scan_en``, fails on the pulses.
* ``make xcheck`` failed inside run 28: its Yosys elaboration of the RTL knew no ``ICGx4_ASAP7_75t_L``, which the RTL now instantiates. The project's model of the gate (``tests/cases/icg_model.v``) was added to its elaboration after the run. On run 28's RTL, from the main checkout, ``make xcheck`` then passes (203 samples of 6 control outputs, 0 errors) and ``make xcheck-bad`` fails as it must.
* The floorplan checker passes at every level and rejects each injected fault. ``make check-macro-clocks`` passes the bank's 16 gated pins, and ``check-macro-clocks-bad`` stops on both planted faults.
* ``make signoff`` itself ended with an error, since ``flat-timing`` and ``xcheck`` failed.
* ``make budgets-bad`` rejects its bad inputs, after its late-output case was written again from run 28's reports, since the generator now checks each input's budget against flat timing's per-port table. ``doc/budgets.rst`` was written with the miss marked (``scripts/budgets.py --mark-misses``).

Release runs
------------

On run 28's build, from the main checkout (with the lock beside it), ``signoff run signoff/LEVEL.toml --release --out build/release/LEVEL``: SIGNOFF PASS at ``dir_bank`` (29 passed), ``dir_tracker`` (29 passed) and ``dir_slice`` (30 passed), with the lock compared, ``record`` against the ``runs/signoff.csv`` that run 28 wrote, and nothing open (``runs/28_excerpts.txt``). The partitions' release runs ran after the last restart of run 28 had run their eco stages again. A CI dry run (``.ci/run``, empty HOME, ``CI_THREADS=8``) on a clean clone of 02ece7c passed in 606 s.

Thin and open
-------------

* The flat earliest-input budget miss above, 5.1 ps at bank 2 in ``shift`` at SS.
* Setup in the tracker is +3.4 ps at SS (release 1.0: +3.6 ps), and hold +3.7 ps at FF (release 1.0: +10.1 ps). The bank's hold is +4.6 ps at FF (release 1.0: +2.3 ps), and flat hold at FF is +6.5 ps (release 1.0: +2.2 ps).
* The tracker's register files are 35.2 ps before its registers at SS after extraction (26.0 ps at FF), since its buffers can only move a whole tree level. The bank's are +9.6 ps and +17.4 ps.
* ``flow/dir_slice/eco.tcl`` repeats the shared eco stage with one change, to keep the partitions' stages as built. Merging them reruns the partitions' eco stages.
* Logic registers are not gated (see Estimate).

