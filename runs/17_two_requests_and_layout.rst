Two requests a cycle again, the eviction rate restated, and the new layout
==========================================================================

This record covers the tracker's lane copies of their waiting replays (commit 3eb6e1a), the eviction rate that the plan states (17f476f), and run 37, the layout of every level on that RTL.

Cause and fix
-------------

* Stale credit in the lanes' copies. Each payload lane registers a copy of its waiting entries a cycle before its pick, and the copy took a replay only if its bank had queue credit in that cycle. The pick reads the copy a cycle later and the lookup register is loaded two cycles after the pick, so the credit that the copy tested was three cycles old. With every output channel carrying one flit a cycle for four banks, a bank's completion and memory counts sit at 0 or 1 for long stretches, so a bank that had its credit back got no lookup while its replays waited. Its waiting entries kept a stage in it, the stage held the bank's slot, and the channel's later requests to that bank waited for picks too. The copy now takes every waiting replay of the lane, and the credit is tested only where the stage is loaded, as it was already; a stage that finds no credit is picked again later.
* The plan's eviction rate. A victim entry is held from the L3 cycle of its evicting lookup to the L3 cycle of its victim release, 11 + t cycles, and the lookup that takes it next reaches L3 a cycle later at the earliest, so one eviction every ``(11 + t) / 4`` cycles could not be reached with the plan's pipeline. The plan now states ``(12 + t) / 4``.

Unit benches
------------

``tests/top/run.sh`` gains ``slice_alternate_rate``. Every output receiver returns a credit one cycle after its flit. ``hreq`` alternates a GetS from I of a new line by host agents 0 to 7 in turn, to bank 0 or 1, and a PutE of the oldest line that a host agent got in E and whose MemRd has been seen, by that agent; ``dreq`` does the same a cycle later for device agents 8 to 15 and banks 2 and 3. One count numbers the GetS of both channels, and its low bit picks the bank of the pair. Each sender keeps up to three flits queued, and a PutE turn with no line in E carries a GetS, which fills the stream during warm-up. The rate is taken over 3,000 cycles after 300 of warm-up.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``slice_alternate_rate``, requests a cycle
   * - release 1.1 (eed3f7d)
     - 1.916
   * - before the fix (3c88ed7)
     - 1.935
   * - 3eb6e1a
     - 2.000

The stream differs in some detail from the one behind the fault report, on which release 1.1 was reported at 2.000 a cycle and 3c88ed7 at 1.907; the difference was not traced. With the fix, the tracker bench's rate tests (``tests/tracker/run.sh sim``) and the top's ``slice_bank_rate`` (1.000 into each bank) and ``slice_pair_rate`` (2.000 on every ordered pair of banks) give the figures they gave before it.

``evict_rate`` now takes the sustained rate from the fifth eviction of its stream of forty, the first that reuses a victim entry, to the twenty-fifth, and holds it to ``(12 + t) / 4``: 3.25, 4.25 and 5.25 cycles for t = 1, 5 and 9, which meets it. Over the whole stream, whose first four evictions go at once and whose last are woken by releases, the rate is 3.34, 4.50 and 5.58; the gaps between each eviction and the fourth after it are 13 cycles throughout the middle of the t = 1 stream, and 14 to 16 at its start and end. The test failed with the old bound, and its new bound is not seen to fail on a slower design in this record.

``signoff run signoff/dir_slice.toml --only lock,design,bench,coverage,mutants`` on 3eb6e1a and 17f476f: lines 99.5%, branches 98.6%, mutants 26 of 30 and 16 of 20 with the survivors that ``tb/README.rst`` lists; the bench reads 2,000 requests per kcycle, 9 cycles of latency and 1,438 BIST cycles.

Run 37
------

``make -j2 THREADS=7 signoff-dir_bank build/dir_tracker/groute.odb`` on a fresh clone at 17f476f with an empty build folder and the lock beside it, from 09:57 UTC, then ``make -j2 THREADS=12 signoff`` in the same clone for the tracker's detailed routing and everything after it. The thread count of each stage is in its log.

The tracker's global placement came out with a wire length of 323,714 um, against 338,610 um in run 34 and 386,267 um in run 36. The lanes' copies no longer read each entry's bank against the four credit flags, and that test was what spread the table's readers in run 36. Global routing, still with 10% of M3 and M5 kept free, took 126 s without overflow and left setup at -1.4 ps (TNS -6.4 ps) and hold at +10.5 ps. Detailed routing converged as in run 34:

.. list-table::
   :header-rows: 1

   * - tracker detailed routing
     - run 34
     - run 36
     - run 37
   * - violations after the first pass
     - 29,347
     - 43,678
     - 32,331
   * - passes to none
     - 6
     - over 17, stopped
     - 12
   * - time
     - 48 min, 7 threads
     - 3 h 18 min for 17 passes, 7 threads
     - 31 min, 12 threads

The top routed in 829 s with no violation after seven passes.

Two allow lists named the snoop tag's bit 5 (``snp_flit[53]``) as a constant. Tags 0 to 31 name the entries and 64 to 79 the evict slots, so the bit is always clear, but run 37's tracker netlist drives it from logic. The tracker's structure check and the top's crossings check both failed on entries that matched nothing, and commits 2da9dcc and 60caf3b take the bit out of both lists.

The tracker's mutants check then failed: the slice bench caught 22 of the 30 drawn mutants, where 26 are needed. The same 22 of 30 are caught at 3c88ed7, before the credit change, so the miss comes with the tracker's rate changes after release 1.1 and was not seen earlier, because no tracker had reached sign-off since run 34. The tracker's own bench now runs as an extra sign-off bench on the tracker's ports (built with ``PORTS_ONLY``, at the default 32 entries, twelve runs in about 2 s). Its new tests are ``lane_turns`` (two replays from the two lanes that tie for one bank must alternate), ``reset_evict`` (a reset while two evict slots collect answers, then 32 late answers counted as unexpected) and a BIST read above the register files' rows. With it the tracker catches 28 of 30 and 16 of 20. The survivors are the agent-10 compare on the host lane, which never sees a device agent, and the snoop pick's order.

Flat timing on the first top failed in ``shift`` at SS. Bank 3's earliest input, ``scan_en``, came 5.5 ps before its registers' mean arrival, against the 0 ps budget::

    u_bank3    input_min   rise      -5.5      -4.4  scan_en
    FLAT FAIL shift slow

The top's eco stage had left bank 3's inputs 22.4 ps after its registers at SS by its own measure, but the setup and slew swaps that run after the feed swaps brought that to 10.8 ps. The stage now checks the inputs again after those repairs and undoes feed swaps, the last first, until every input is 20 ps after the registers again (b27d393). On run 37's routed top it undid one swap on bank 2 and two on bank 3, which leaves their inputs 24.7 and 23.9 ps after their registers at SS. The top was rebuilt from its eco stage.

In the flow's own mode, which times ``scan_en`` at the functional clock, the rebuilt top's worst setup is -71.6 ps from ``scan_en`` into the tracker. Sign-off times ``scan_en`` only in ``shift`` at 10 ns.

Sign-off of run 37, each with ``--record`` and the lock compared (``runs/37_excerpts.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup at SS
     - hold at FF
     - power at TT
     - IR drop
     - die (um2)
     - placed cells
   * - ``dir_bank``
     - PASS, 28 passed
     - +18.9 ps
     - +18.9 ps
     - 25.73 mW
     - 0.249%
     - 6,339.8
     - 9,936
   * - ``dir_tracker``
     - PASS, 28 passed
     - +6.2 ps
     - +3.6 ps
     - 18.17 mW
     - 0.226%
     - 13,248.6
     - 56,628
   * - ``dir_slice``
     - PASS, 29 passed
     - +14.6 ps
     - +23.0 ps
     - 131.12 mW
     - 0.835%
     - 52,329.6
     - 33,548

The project's own checks on the rebuilt top: ``make flat-timing`` passes in all six mode and corner pairs with no budget or clock miss (setup +12.5 ps at SS, hold +7.7 ps at FF; bank 3's ``scan_en`` in ``shift`` at SS now +6.2 ps), and ``make gate-timing``, ``make ir-sum`` (1.084% against 3.0%), ``make xcheck``, ``make scan-shift`` (52 chains, longest 392 flops), the floorplan checks, ``make check-macro-clocks`` and ``make slvt-share`` (21.0%, 19.3%, 7.5%) pass. Every ``-bad`` twin fails on its planted fault. ``make flat-timing-fall-bad`` first passed its input, since bank 3's ``cfg_addr[2]`` has 351.6 ps of latest-input margin on this layout (run 34: 77 ps), and the planted fall is now 450 ps, which flat timing rejects with one miss, ``u_bank3 input_max fall 351.6 -63.3 cfg_addr[2]``. The maps and budgets in ``doc/`` are generated from run 37.

Open
----

* The tracker's mutants pass only with its own bench, which does not count at a release. The slice bench alone catches 22 of 30, so ``--release`` was not run on run 37 and no release is made from it.
* The tracker's hold at FF is +3.6 ps.
* ``flat-timing-fall-bad`` is sized from the layout's margin at one pin, so a new layout can make it pass its input again, and the target then fails with its own message.
* ``slice_alternate_rate`` does not reproduce the figures given for its stream elsewhere (release 1.1 at 2.000 a cycle, 3c88ed7 at 1.907); on this bench they are 1.916 and 1.935.
* In the flow's own mode the rebuilt top shows -71.6 ps from ``scan_en`` into the tracker at the functional clock, which sign-off does not time.
