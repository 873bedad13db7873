Design review
=============

The plan was reviewed against the requirements before design work started. The review worked concrete cases through it and recomputed its budgets. Cases R1 to R13 come from that review and S1 to S4 from a second pass over the fixed plan. F1 to F6 were found while the specification was written, C1 to C4 in the review of the first complete layout, and P1 to P4 in the review of the plan for release 1.1, which gates the register files' clocks. Every case was shown with a failing case, and the plan was changed to fix it. Bench runs and checks marked planned have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The top registered ``rst_n`` twice before the ingress used it. A flit sent in the first cycle after reset was cleared, its credit never came back, and the channel ran on with 7 credits and one request lost. Flits and credits also left for two cycles after ``rst_n`` fell.
     - serious
     - The state that faces the pins (ingress capture and buffers, credit returns, egress valids, output credit counters) is reset by ``rst_n`` directly, and dispatch waits for the partitions.
     - bench run ``reset`` (planned)
   * - R2
     - Agent A is the only sharer and sends GetM. CmpM is queued and the entry retires. B's GetS then sends SnpData to A, which can arrive before CmpM. A answers as an S holder and later takes M while B holds S. Making agents stall every snoop while a grant is pending deadlocks instead when two sharers upgrade together.
     - serious
     - Owner flag in the snoop. An agent stalls an owner snoop only while it waits for its own GetS or GetM, answers other snoops at once, and never stalls on PutAck. The directory trusts the sharer vector, not the S flag.
     - message model, bench run ``races`` with the completion channel delayed (planned)
   * - R3
     - After RspSFwdM the tracker queued MemWr and released the entry. A later GetS to the line put MemRd in a bank's memory queue, and with ``mreq`` credits short the egress sent the MemRd first, so memory returned stale data. An evict slot's MemWr had the same fault.
     - serious
     - A tracker entry or evict slot that sends MemWr stays live, and its release waits, until the MemWr has left the pins. Each bank's memory queue is in order.
     - message model, bench run ``races`` with ``mreq`` credits withheld (planned)
   * - R4
     - A retry waited for the next release in its bank, but the releases it depended on had already passed (four busy ways released together), or the way was freed by an evict slot that sent no release. The request and every request parked behind it hung.
     - serious
     - Each lookup carries the bank's release count when it is sent, and a retry replays at once if the count has moved. An evict slot ends with a release that frees its victim entry.
     - pipeline model, bench run ``random`` with a hot set (planned)
   * - R5
     - Five evictions in one bank within the time a victim entry is held found no free entry, and the fifth victim's holders were no longer tracked.
     - serious
     - L2 retries when it must evict and no victim entry is free, counting the one that the lookup in L3 takes. The eviction rate that a bank sustains is stated in the plan.
     - pipeline model, bench run ``random`` streaming misses into a warm directory (planned)
   * - R6
     - An uncorrectable entry made the request snoop all 16 agents, the requester too. The requester stalled the snoop while it waited for its data, and the tracker waited for ever for the sixteenth response.
     - serious
     - Snoop every agent except the requester, and end with MemRd when no agent forwards data.
     - bench run ``races`` with a double-bit error injected (planned)
   * - R7
     - A configuration write started BIST while agents held lines and transactions were live. The march and the initialization after it cleared the directory, so a later GetM was granted M while another agent still held M, and a release in flight met SRAMs taken over by the collars.
     - serious
     - BIST is allowed only while no agent caches a line of the slice. The march starts once the tracker is idle and the queues are empty, and coherent requests get Err until the initialization ends.
     - bench run ``bist`` started with traffic in flight (planned)
   * - R8
     - The tracker's 64-word macros decode 6 address bits. In ⇑(r0,w1) address 64 read word 0 as 1 and both tracker macros failed on good memory.
     - serious
     - The tracker's collar ignores commands with address bit 6 set.
     - bench runs ``bist`` (pass on every macro) and ``bist_fault`` (fail on exactly the faulty macro) (planned)
   * - R9
     - Three macros stacked (100.8 um) do not fit a 100 um bank. With four columns of two, the pins of the six rear macros needed 438 nets across the front column on M6, 98% of the free tracks.
     - serious
     - Four columns of two, mirrored in pairs around 4 um pin channels. One address and write data bus for each sub-table, common to its four macros, with one BIST mux for each bus bit.
     - bank floorplan run, global route overflow and layout picture (planned)
   * - R10
     - A top grid fed at one point for each bump, over banks that draw about 1.6 W/mm2, dropped about 2.7%, over its 2% share, while a partition dropped about 0.2% of its 1%.
     - serious
     - 0.5% for each partition and 2.5% for the top, with each bump fed as points along the straps under its pad.
     - ``signoff`` IR check at every level and the project's script that adds the drops (planned)
   * - R11
     - The latency table crossed into the tracker without a register, against the plan's own rule. With the tracker's input register and a strip register for the far banks, banks 2 and 3 took exactly 10 cycles.
     - serious
     - Count the tracker's input register and drop the strip register. The far banks' results reach the egress in one cycle, and every bank takes 9 cycles.
     - bench run ``latency`` to each bank, placed timing of the far bank's result path (planned)
   * - R12
     - Case analysis held ``bist_active`` at 0 in ``func``, so its own changes at 850 MHz (BIST start, initialization after BIST) were timed in no mode.
     - minor
     - ``func`` leaves ``bist_active`` free, and only ``bist`` holds it at 1.
     - ``signoff`` timing in ``func`` (planned)
   * - R13
     - The kit's model of the register file is single-port, ORs writes into the old contents and has other pin names, so the march could never pass on it.
     - minor
     - The project writes its own models of both macros with the LEF's pins, where a read of the word being written returns the old data.
     - bench run ``bist``, ``signoff`` macro check of model pins against the LEF (planned)
   * - S1
     - A lookup in L3 moved a line into the last free victim entry while the next lookup, in L2, still saw that entry free and chose it for its own victim, so the first victim's holders were lost. A lookup in L2 for the line being moved also missed it in both the table and the buffer and granted it afresh, which gives two owners. A removal in L3 that L2 did not see caused a retry with nothing left to wake it.
     - serious
     - L2's victim compare and free count include the insertion and the removal that the lookup in L3 is making.
     - pipeline model (runs ``bank_pipe_victim_insert_hidden`` and ``bank_pipe_victim_removal_hidden``), bank unit bench ``victim`` with the lookups one cycle apart in both directions, bench run ``races`` (a GetS to the evicted line at 24 offsets from the victim release)
   * - S2
     - A SnpInv had no way to say that no requester was named. A back-invalidation of an M line still carried a requester field, and the owner forwarded its data with M to that agent.
     - serious
     - Snoop bit 68 means forward to the requester. It is cleared for back-invalidations and for the SnpInv to sharers, where memory supplies the data.
     - message model, bench run ``races`` (back-invalidations and GetM of agent 0 with transaction 0, whose requester fields equal an evict slot's zeros)
   * - S3
     - The BIST start waited for every egress queue to empty. Coherent requests that keep arriving during BIST each get Err in the top's completion queue. With completion credits coming back slowly that queue never emptied, and BIST never started.
     - serious
     - The start waits for the tracker, the evict slots and the egress queues fed by the banks and the tracker, but not for the queue that carries Err and configuration completions.
     - bench run ``bist``, started under a stream of coherent requests with the start's CfgAck and an Err held in the top's completion queue past the drain
   * - S4
     - With ``rst_n`` low for one cycle in mid-traffic, the pins accepted a flit while dispatch, reset two edges later, still ran on its old state. It took the request from its buffer and handed it to a tracker that was reset a cycle later, so the request was lost.
     - serious
     - ``rst_n`` must stay low for at least ``RESET_MIN_CYCLES`` = 8 cycles, which covers the two top stages, the partition stage and the return of ``init_done``.
     - bench run ``reset``, in mid-traffic with a low time of exactly 8 cycles, after which only the two new requests' MemRd may leave
   * - F1
     - A bank's egress credit loop is 7 cycles (lookup sent in cycle 3, credit usable in cycle 10), and a bank queue was 4 deep. Host GetS to bank 0 and device upgrades to bank 1, one of each every cycle, were accepted at about 1.1 requests a cycle, against the required 2.
     - serious
     - ``BANK_QUEUE_DEPTH`` from 4 to 8, which costs about 1,800 flops in the top.
     - bench run ``workload`` with each request channel held to one bank (planned)
   * - F2
     - Set 5 of bank 0 has an uncorrectable way. Agent 0's GetS to line Y finds no match, and the tracker sent SnpData with the owner flag to agents 1 to 15. Agent 1's GetS to Y, a cycle behind, was parked behind agent 0's transaction, and agent 1 stalled the owner snoop while it waited for its own data. Neither transaction could finish.
     - serious
     - The snoops after an uncorrectable entry carry the forward flag without the owner flag. A grant still on its way to the lost line's owner is then missed, which adds to the damage of the uncorrectable error that software must handle as fatal.
     - bench run ``races`` with a double-bit error injected and a second requester to the line (planned)
   * - F3
     - Agent 4 holds a line in M and the line is evicted. The owner's SnpInv has no forward flag, and agent 4 answers RspIFwdM and keeps its data for memory. The response rule then counted this as a Fwd response to a snoop without the forward flag, so every eviction of an M line was logged as an error, and a tracker that dropped the response would send no MemWr and lose the data.
     - serious
     - A Fwd response is unexpected only to a snoop without the owner flag (outside the fan-out after an uncorrectable entry). RspIFwdM to an owner SnpInv without the forward flag means that the owner keeps its dirty data for memory, and the slot sends MemWr.
     - message model, bench run ``races`` with evictions of M lines (planned)
   * - F4
     - Agent 2 holds a line in M and sends PutM, then GetS to the same line before its PutAck. Agent 7's GetM reaches the slice first, and agent 2 gets SnpInv with the owner flag and stalls it while it waits for the data of its GetS. Agent 2's PutM and GetS are parked behind agent 7's transaction, which waits for agent 2.
     - serious
     - System assumption that an agent has at most one request outstanding for a line, a Put until its PutAck.
     - message model, whose agents have one request outstanding (planned)
   * - F5
     - Agent 2 holds M and sends PutM. Agent 7's GetS arrives first and snoops agent 2. If agent 2 answers RspIHitI because it has let the line go, agent 7 gets MemRd with grant E, and the PutM then finds agent 2 no longer owner, gets PutAck and sends no MemWr. Agent 7 reads stale memory and the dirty data is lost.
     - serious
     - System assumption that an agent whose Put is outstanding answers a snoop from the state it is leaving, forwarding M data and keeping it for memory.
     - message model, whose agents answer from MI_A with RspIFwdM (planned)
   * - F6
     - A tracker outline of 60 x 125 um holds 3,768 um2 of cells and macros at 50%, against the required starting utilization of 54%.
     - minor
     - 56 x 125 um (7,000 um2, 54%), still tall enough to face the far banks.
     - the project's floorplan check in CI (planned)
   * - C1
     - The tracker's 48-bit ``req_attr`` input was never read, and 46 of its bits were constant zero in dispatch. The tracker also left the banks' ``rs_grant``, ``rs_bias`` and ``rs_state`` and bit 0 of ``vic_state`` unread. They were partition pins and top wires with no function.
     - minor
     - The tracker loses those inputs and takes ``vic_exclusive`` (bit 1 of each bank's ``vic_state``). Dispatch no longer registers the S flag, and the top keeps device request bits 0 to 55. The banks keep their outputs, which the top leaves open.
     - ``signoff`` design and structure checks of the tracker and the top, tracker unit benches, the top's lint
   * - C2
     - The partitions' timing views were written after ``extract_parasitics`` without reading the parasitics back, so the timer saw pin loads alone. The tracker's view put its registers 136 ps after its clock pin, where the routed tracker has about 228 ps.
     - serious
     - The abstract stage writes the extraction as SPEF and reads it back before the views are written.
     - the abstract stage's insertion figures against the partitions' own sign-off runs, and ``make flat-timing``
   * - C3
     - The top sized each partition's clock feed chain from that view's max_clock_tree_path, and clocked the tracker 64 ps after its own registers at SS (47 ps at FF). Flat hold from bank 2 into the tracker then missed by 27 ps at FF.
     - serious
     - Each partition's abstract stage measures its mean insertion delay on its routed database, and the top sizes each chain from it by the derivation in the plan's clock section, with buffers at the trunk root where a chain cannot be short enough.
     - ``reports/eco_feeds.rpt`` of the top, ``make flat-timing``, ``signoff`` clocks and levels checks
   * - C4
     - Nets between the strip and the north-edge scan pins, and far partition outputs down the channels, came out at up to 340 ps of slew against the top's 200 ps, because no buffer can stand over the tracker and repair had left one weak driver on a long channel wire.
     - serious
     - Channel repeaters after repair at global routing, placed and held, as the plan's floorplan section describes.
     - ``signoff`` electrical check of the top
   * - C5
     - With the top's feed swaps bringing each partition up to the top's registers, the top's ``scan_in[13]``, which reaches bank 2's scan chain with no flop between, came 5.1 ps before bank 2's mean clock arrival in ``shift`` at SS, against the partitions' earliest-input budget of 0 ps (run 28).
     - serious
     - No feed swap may bring any input of a partition less than 20 ps after its registers' mean arrival by the top's eco stage's own measure, which read 10.7 ps more than flat timing on run 28 (record 15).
     - ``make flat-timing`` (the budget table of every mode and corner), ``reports/eco_feed_swaps.rpt`` of the top
   * - C6
     - Detailed routing does not repeat from run to run. From the same inputs as run 28, run 30's tracker routed one net of 25 loads so that ten pins reached 333 ps of slew against 320, behind an SLVT driver that the eco stage's flavor swaps cannot speed up, and it failed sign-off's electrical check.
     - serious
     - A slew stage on each routed partition's extracted wires repairs any violator and routes the design again, and stops if one is left (``flow/stages/drv.tcl``). The clock-tree stage no longer orders the register files by their handles' addresses.
     - the slew stage's own stop, ``reports/drv_summary.rpt``, the ``signoff`` electrical check of each partition
   * - P1
     - The power target assumed that all of a register file's 6.7 mW is clock energy. The Liberty charges 4.58 mW a macro on its two clock pins at 850 MHz, and the limits add a fixed 2.0 mW (1.5 mW for a 64x64) for IR, so only about 156 mW of the slice's 258.8 mW can be gated. The throughput run keeps two banks busy, so a target of 130 mW could not be met.
     - serious
     - The result is estimated from the Liberty's clock-pin energy times each register file's measured enable activity plus the fixed parts (``scripts/enable_activity.sh``, ``scripts/power_estimate.py``), the record names the bank instance and window that the bank level's power uses, and the target is 170 mW.
     - the estimate in record 14 against the sign-off power of its final run
   * - P2
     - An ICGx1 driving a register file's 25 fF clock pin gives about 290 ps of slew at SS, above the register file's 227 ps table and the sign-off clock slew, and allowing only that cell stops the resizer from upsizing it.
     - serious
     - The gate is ICGx4_ASAP7_75t_L, which drives the pin alone at about 70 ps at SS. It is the only clock gate that synthesis (``FLOW_DONT_USE`` in ``flow/flow.mk``) and the OpenROAD stages (``flow/stages/setup.tcl``) allow, and the clock-tree stage places it beside the pin and counts its delay in the register file's arrival.
     - sign-off clocks and electrical checks at every level; ``make gate-timing``
   * - P3
     - The gate's test input can only open it. With it on ``scan_en``, every write clock runs during shift while the write enables come from flops full of shift data, so the register files are written; with the gates shut on ``test_mode``, which ``shift`` holds at 1, the register files have no clock in ``shift`` and are not timed.
     - serious
     - The gate's test input is tied low, and its enable is the register file's own enable ANDed with the inverse of ``scan_en``, so the gates stay shut during shift and act as in mission mode in capture cycles. No logic register is gated.
     - ``make scan-shift`` on the routed netlists, which watches every register file clock pin and fails on a pulse during shift (``make scan-shift-gates-bad`` ties every gate's test input to ``scan_en`` and must fail); sign-off ``constrained`` and timing in ``shift``
   * - P4
     - The clock-tree stage found register-file clock pins on the ``clk`` net only. Behind the gates it would find none, raise no error, and the tree builder would balance the gates as leaves, so each register file would be clocked a gate delay after the registers, against the bank's +5.9 ps setup slack.
     - serious
     - The stage takes each register file's gates off the clock net while the tree is built, hangs each on the tree tap that brings the register file's pin nearest the registers' mean arrival, and stops if any register-file clock pin is not behind a gate of its own on the clock net, or after the tree takes no clock from it (``flow/stages/macro_clocks.tcl``).
     - ``make check-macro-clocks-bad`` (the check stops on a bank with a register file clocked around its gate and with two pins on one gate); ``reports/cts_macro_clocks.rpt`` of each partition; ``make flat-timing`` clock report
