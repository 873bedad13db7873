Tracker rates and stronger checks after release 1.1
===================================================

Release 1.1 served every request correctly, but three parts of the tracker ran slower than the plan, and three checks behind the sign-off were weaker than the plan and the requirements state. This record covers the mends on main after release 1.1 (commits fc8a938 and cd9a1a0 with the commits merged into them) and trial 35, the first placement of the changed tracker. None of it has been routed or signed off yet.

Cause and fix
-------------

* Idle bank slots. Each payload lane picked for a given bank in one cycle of four, two cycles ahead, and every such pick took the slot from that cycle's new request, which then needed a pick of its own. Under a stream of requests that park behind live lines, entries waited while their bank had free cycles, and dispatch ran out of entries. Each lane now picks one waiting entry a cycle from any bank; a pick gives way to a victim release or to the other lane's pick for its bank, and a replay takes its bank's credits when it is loaded.
* Credits one cycle late. The snoop unit and the finish unit counted a returned output credit a cycle after the tracker's input register held it, so the 4-slot queue loop took 5 cycles. The send now also uses the registered pulse in its own cycle (one OR gate).
* Slow evictions. An evict slot spent a cycle in a NEW state, its first snoop went through the pick, take, payload and job registers although a slot reads no payload, the last answer was seen a cycle late and the victim release passed through two more registers. A slot now snoops from its own registers in the first cycle after L3, asks for its release in the cycle of its last answer, and the release goes into the bank's lookup register in that cycle. A ready release or replay goes first only in the cycle right after a victim release, so that the lookup behind it can take the freed victim entry.
* Checks. The register files' 10% derate reached only the arcs through them, not their setup and hold checks, and flat timing derated them by 5%. The SLVT target had no check that could fail. Flat timing held the partition budgets to rising arrivals only.

Results
-------

Unit benches (``tests/tracker/run.sh``, ``tests/top/run.sh``), release 1.1's RTL against main's:

.. list-table::
   :header-rows: 1

   * - test
     - release 1.1
     - main
     - plan
   * - ``slice_bank_rate``, one bank, requests a cycle
     - 0.680 to 0.692
     - 1.000
     - 1.00
   * - ``slice_pair_rate``, two channels to two banks
     - 1.040 to 1.131
     - 2.000
     - 2.00
   * - ``snoop_rate``, 15 SnpInv of a GetM
     - 18 cycles
     - 15
     - 15
   * - ``evict_timing``, SnpInv after the evicting L3
     - 8 cycles
     - 4
     - 4
   * - ``evict_timing``, victim release in L0
     - 16 + t
     - 8 + t
     - 8 + t to 11 + t
   * - ``evict_rate``, cycles per eviction, t = 1, 5, 9
     - 7.12, 7.99, 8.99
     - 3.34, 4.50, 5.58
     - 3.0, 4.0, 5.0

``evict_rate`` fails and stands in ``signoff/pending``: a victim entry is held 11 + t cycles from the evicting L3 to the release's L3, and the next eviction into it reaches L3 a cycle later at best, so (12 + t) / 4 is the bound (3.25, 4.25, 5.25, which the stream reaches from its fifth to its twenty-fifth eviction). The tracker bench's lint now waives the clock-gate model's latch, and its BIST commands are driven at the falling clock edge, since Verilator ran them as blocking writes at the rising edge and the gated register files took the next command's address (the clean march reported both register files failing). ``signoff run signoff/dir_slice.toml --only design,bench,coverage,mutants`` passes on the merged RTL (lines 99.7%, branches 99.0%, mutants 26 of 30 and 16 of 20).

On run 34's databases, the stronger register-file check moves the bank's hold at FF from +4.7 to -0.3 ps at ``u_sram_h2`` ``wdata_in[58]`` (sign-off's slack group on a copy of the bank), and leaves the tracker's and the flat design's worst slacks as they were. The SLVT check gives 22.8%, 17.7% and 7.5%. Flat timing on both edges still passes everywhere; the falling edge decides some budgets, bank 2's earliest input in ``shift`` at SS going from +4.6 to +3.5 ps.

Trial 35
--------

``make THREADS=7 build/dir_tracker/groute.odb`` on a fresh clone at fc8a938, beside the CI run. The synthesized tracker has 55,122 cells where release 1.1's had 55,615. After placement the worst setup slack in the flow's mode is +6.2 ps at SS (run 34: -23.3 ps). After the clock tree it is -47.2 ps, TNS -317.7 ps, every worst path from the bank's ``vic_sharers`` inputs through about eight levels of the evict slots' empty and holder tests into ``u_evict_slots/state``; two hold buffers on each such input take 60 ps of it. The inputs arrive 764.4 ps into the cycle by their budget, so the slot's first-cycle use of the holders is what the layout cannot carry as it stands. Either the holders' test moves out of that cycle (for instance a registered empty flag, at the cost of a cycle that the plan's 4-cycle snoop does not leave) or the input budget changes with the bank's output timing; neither was tried. Global routing then stopped with congestion (``GRT-0116``, the router suggesting a layer adjustment of 16% in place of 25%), where run 34's tracker routed globally (core 12,861 um2 at 57.2% after placement, this trial 12,917 um2 at 57.7%); the congestion map was not read before the session ended, so its place and cause are not known.

Run 36
------

``make -j3 THREADS=7 signoff`` on a fresh clone with an empty build folder and the lock beside it, started at 42b6cb6. That commit moves the evict slot's empty test out of the load cycle: a slot is loaded into SNOOP, and one whose holder vector is empty asks for its release from there, a cycle after the load as before. The holders go only into the vector register in their arrival cycle. The unit benches give the same figures as before, ``evict_rate`` included. The tracker's worst setup slack after the clock tree went from -47.2 ps (trial 35) to +0.3 ps.

The bank, laid out for the first time against the derated register-file hold check, left global routing with +10.6 ps of hold at FF from ``bist_data`` into ``u_sram_d3`` ``wdata_in[50]``, and sign-off on the routed extraction read -1.8 ps there (2 of 2,478 endpoints). Setup had +38.7 ps. Commit af1145f raises the bank's hold margin to 25 ps at the tree and 20 ps at global routing. The bank was rebuilt in the same clone from its floorplan and signed off with hold +18.9 ps and setup +18.9 ps at 25.73 mW. Sign-off then asked for the pending hold row to be removed, and with it gone the bank is SIGNOFF PASS (--record).

The tracker's global routing stopped again, much worse than in trial 35::

    [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 10%
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion report has 3,051 vertical and 16 horizontal overflows, all in a band from 95 to 123 um across the whole width (trial 35: 280 vertical ones at 80 to 90 um). Their nets are mostly the table's (``u_txn_table``) and its readers' (``u_issue``, ``u_evict_slots``, ``u_snoop_fanout``, ``u_finish``, ``u_ack_collect``). Cell density in 5 um bins is even (about 55%), so no crowded region causes it. Global placement's wire length is 14% above run 34's (trial 35: 17%), with the rate mends and the derated register-file checks as the only changes that it reads. In a block twice as tall as it is wide, the wires between the table and its readers cross the middle rows on the vertical layers. A global-routing trial on trial 35's tree with 20% kept free on M3 and M5 still left 34 overflows in its band. Commit b721226 keeps 10% of M3 and M5 free, as the router suggests, and 25% of the horizontal layers. The tracker was rebuilt from its floorplan in the same clone (the same placement, since nothing that it reads changed) and routed globally without overflow in 287 s, at -15.0 ps setup (TNS -71.9 ps) and +4.3 ps hold after repair (run 34: -7.5 ps and +4.7 ps). Its detailed routing began with 43,678 violations, against 29,347 in run 34.

Half-perimeter wire length of the placed tracker, summed by the unit that drives each net (signal nets, ``place.odb``), shows where the 14% went:

.. list-table::
   :header-rows: 1

   * - driver
     - run 34 (um)
     - run 36 (um)
   * - tracker's own cells and buffers
     - 100,748
     - 130,049
   * - ``u_issue``
     - 35,701
     - 48,339
   * - ``u_snoop_fanout``
     - 15,627
     - 19,581
   * - ``u_finish``
     - 13,906
     - 17,403
   * - ``u_txn_table``
     - 150,044
     - 151,955
   * - ``u_evict_slots``
     - 36,820
     - 34,077

Among the tracker's own buffers, those that repeat the table's sharer vectors (``entry_vector``) grew from 2,863 to 12,839 um, and those behind ``u_issue``'s own nets from 186 to 6,531 um. Release 1.1's picks read the same entry fields but the bank, so the growth is not a new bus. Why the placer spread the readers further was not traced.

Checks added after trial 35
---------------------------

``make flat-timing-fall-bad`` appends ``tests/cases/flat_weak_pulldown.sdc`` to the top's SDC. It gives the top's last repeater before bank 3's ``cfg_addr[2]`` a 150 ps fall and leaves its rise as timed. On run 34 at SS in ``func`` that pin had the least latest-input margin of any partition pin (77.2 ps falling, 91.8 ps rising). Flat timing then reports exactly one miss, ``u_bank3 input_max fall 91.8 -44.1 cfg_addr[2]`` in the new ``worst_ports.rpt``, and fails. A copy of the script that reads the rising edge only, and the script as it was before the two-edge change, both pass the same input (+91.8 ps). The good input still passes with setup +5.4 ps. The planted 150 ps is sized from run 34's margin, so a layout with over 121 ps of falling margin at that pin would make the target fail with its own message.

The pipeline model (``model/bank_pipe.m``) now follows the tracker's release timing. An evict slot stays busy until its release result is back, a victim release gives way in the cycle after another, and a new request that cannot go at once waits like a replay. A new run with three lines has two evictions in flight. ``make model MODEL_THREADS=2`` gives every run its expected result, ``bank_pipe`` with 63,655 states (was 61,380) and ``bank_pipe_three_lines`` with 1,526,427 in 128 s, without a liveness proof. The model retires a tracker entry when its release is issued, where the tracker waits for the release result, and it has no slot with an empty holder vector.

Open
----

* The tracker was in detailed routing when this record was last written (380 violations after its sixteenth pass at 07:56 UTC and 354 after its seventeenth at 08:10, the fall slowing from 20% to 7% a pass), and the top had not been built. Sign-off of the tracker and the top, flat timing in every mode and the own checks on the new layout, and the README, maps and budgets from that run are still to come.
* ``evict_rate`` misses the plan's rate (above). The plan's ``(11 + t) / 4`` leaves no cycle between a victim release's L3 and the next eviction's, which one lookup a cycle at L3 cannot give.
* The tracker's detailed routing converges more slowly with 10% of M3 and M5 free than run 34's did with 25% (43,678 violations in the first pass against 29,347, 380 after the sixteenth against none after the sixth). Reducing the wire length of the table's readers would be the lasting fix.
* The register files' power and the timing through them rest on a typical view only, so those figures are estimates.
