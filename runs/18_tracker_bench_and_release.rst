The tracker's own bench at sign-off, and release 1.2
====================================================

This record covers the tracker level's sign-off bench (commit 912b158) and run 38, which repeats run 37's build on a fresh clone of that commit. Run 38 gives release 1.2.

Cause and fix
-------------

* The tracker's mutants at a release. The tracker level was tested where it stands, by the slice bench with the tracker as ``dut.u_tracker``, and the tracker's own bench ran beside it as an extra sign-off bench. Sign-off counts an extra bench everywhere except at a release, and the slice bench alone catches 22 of the 30 drawn tracker mutants, where 26 are needed. The tracker level now takes ``tests/tracker/tracker_tb.sv``, built with ``PORTS_ONLY`` at the default 32 entries, as its bench. Sign-off allows a hardened block a bench of its own, and the slice bench still runs the tracker's RTL at the top. The run list is the former extra bench's, with ``workload`` in place of ``credits``, which caught no mutant that another run missed.
* Inputs taken a cycle early in gate simulation. The tracker bench drives the tracker's inputs with nonblocking assignments on the clock edge. In the routed netlist the registers are clocked through the clock tree, which in a simulation without delays fires a few delta cycles after ``clk``, so they took some inputs one cycle early, and every run failed its register read-timing check on that netlist (and only there). The inputs that the bench drives from its clocked process and from its register and BIST tasks now reach the ports 50 ps after the edge, and the read-timing check follows the delayed access. The reset and scan inputs stay direct, since the bench counts the tracker's initialization from the edge that releases the reset.
* The tracker's power run. A level with its own bench takes its power from that bench's workload run, and the slice counts each partition with its own run's power. The new ``workload`` run sends the flit mix of the slice's throughput workload, a PutAck or a MemRd for each request, on both lanes to every bank, and fails below 1.98 requests a cycle. It reads 2.000 a cycle (3,000 and 3,000 requests in 3,000 cycles). Since it keeps both lanes full for its whole length, the tracker draws more in it than in the slice's workload: 24.06 mW against 18.17 mW in run 37.

The slice bench's reach
-----------------------

The slice bench is locked, and only its run list belongs to the tracker level. Runs of the mutated slice build from run 37's mutants check were made for the mutants that the slice bench had missed (3, 7, 8, 11, 13, 18, 21 and 22). ``random`` with seeds 3 to 40 and ``races`` with seeds 1 to 5 caught none of 3, 7, 11, 18, 21 and 22, except that seed 36 of ``random`` fails with 3, 7 and 22 in, as it does with no mutant (below). ``bist_fault`` on the host payload register file (``+stuck_index=32``) caught neither 8 nor 13. The tracker bench alone, run the same way on the same 51 drawn mutants, catches everything that both benches caught together, so the bar is met by one bench and not by adding the two.

.. list-table::
   :header-rows: 1

   * - bench of the tracker level
     - all (26 of 30 needed)
     - control (14 of 20 needed)
   * - slice bench alone (run 37)
     - 22
     - 16
   * - slice bench, tracker bench as an extra bench (run 37)
     - 28
     - 16
   * - tracker bench (run 38)
     - 28
     - 16

The tracker bench reaches 99.8% of the tracker's lines and 99.0% of its branches. The survivors are those of run 37: the agent-10 compare on the host lane, which never sees a device agent, the snoop pick's order, and four control mutants in the finish and table logic.

A weakness of the slice bench
-----------------------------

Seed 36 of the slice bench's ``random`` run fails on main's RTL with ``input credits at the end: hreq 8 dreq 8 srsp 7 of 8``, and passes on release 1.1's. The bench sends its last snoop response in cycle 7303 and checks its credits in cycle 7304, because its quiet test waits for the slice's outputs and its own queues but not for the credits that are still on their way back. With ten more cycles before the check, in a copy of the bench outside the repository, the run passes and every credit is home. The slice returns the credit a few cycles after the flit, as the interface allows (it gives no bound), so this is a race in the locked bench and not a lost credit. Seeds 1 to 300 of ``random`` and 1 to 100 of ``races`` were run, and 36 is the only one that fails. The sign-off list runs seeds 1 and 2.

Run 38
------

``make -j2 THREADS=7 signoff-dir_bank build/dir_tracker/groute.odb``, then ``make -j2 THREADS=12 signoff``, on a fresh clone at 912b158 with an empty build folder and the lock beside it, from 16:40 to 19:06 UTC. These are run 37's two commands, and this time nothing was copied into the clone in between. The second make ended with exit 0. Every routed database is byte for byte run 37's: ``groute.odb`` and ``route.odb`` of the tracker, ``eco.odb`` of the bank, and ``route.odb`` and ``eco.odb`` of the top have equal MD5 sums, and so do the three layout pictures. The tracker's detailed routing took 2,346 s for its 12 passes (run 37: 1,857 s), with sign-off probes sharing the machine.

Sign-off of run 38, each with ``--record`` and the lock compared (``runs/38_excerpts.txt``):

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
     - 24.06 mW
     - 0.315%
     - 13,248.6
     - 56,628
   * - ``dir_slice``
     - PASS, 29 passed
     - +14.6 ps
     - +23.0 ps
     - 137.01 mW
     - 0.835%
     - 52,329.6
     - 33,548

Only the tracker's power and IR drop and the slice's power differ from run 37, all from the tracker's new power run: the tracker's register files draw 10.34 mW in it (run 37: 6.37 mW) and its logic 13.72 mW (11.80 mW). Timing is the same, since the databases are.

``signoff run signoff/LEVEL.toml --release``, each with its own ``--out`` under ``build/release`` on run 38's build, passes at every level with the lock compared: ``SIGNOFF PASS dir_bank: 29 passed``, ``SIGNOFF PASS dir_tracker: 29 passed`` and ``SIGNOFF PASS dir_slice: 30 passed``. Run 38 is release 1.2.

The project's own checks in the same make all pass: ``make flat-timing`` in all six mode and corner pairs with no budget or clock miss (setup +12.5 ps at SS, hold +7.7 ps at FF), ``make gate-timing`` (worst enable setup +65.5 ps in the tracker at SS, worst hold +101.3 ps in the bank at FF), ``make ir-sum`` (top and tracker 1.150% against 3.0%), ``make xcheck``, ``make scan-shift`` (52 chains, longest 392 flops), the floorplan checks (widest channel 11.83 um), ``make check-macro-clocks`` and ``make slvt-share`` (21.0%, 19.3% and 7.5%). Every ``-bad`` twin fails on its planted fault. The maps and budgets in ``doc/`` were generated again from run 38 and differ from run 37's only in their title lines.

Open
----

* The tracker level's power comes from its own bench's ``workload`` run, which keeps both lanes full from start to end, and not from the slice's throughput workload. The slice's 137.01 mW counts the tracker with that figure.
* The tracker's hold at FF is +3.6 ps.
* Seed 36 of the slice bench fails on its end-of-run credit check (above). The bench is locked.
* The tracker bench's inputs are delayed by 50 ps at its ports; the reset and scan inputs are not, so a future netlist with a deeper clock tree could still race them.
* ``flat-timing-fall-bad`` is sized from the layout's margin at one pin, and the other weaknesses of records 16 and 17 still stand.
