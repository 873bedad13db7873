Newquay-DIR directory slice
===========================

Newquay-DIR is one slice of the SoC's host-device coherence directory. The SoC has eight slices, one for each home agent, and the mesh hashes every line to one of them. A slice is the home of its lines for the eight host core clusters and the eight accelerator clusters, and it records every copy that these sixteen agents hold. It holds no line data. Data moves between the caches and the memory controllers on the SoC's data network, and the slice directs it with snoops, completions and memory requests.

The slice is built in ASAP7 and runs at 850 MHz (1.176 ns). It has four directory banks and one tracker, each hardened as a partition, and a top level that connects six credit channels to the mesh stop. Each bank holds 128 sets of 4 ways for host-homed lines and the same for device-homed lines. The slice tracks 4,096 lines in all. The tracker holds the transactions in flight. The ports, flits, registers and every outcome seen at them are specified in the interface specification (``doc/interface.rst``), and the notes for the chip team are in ``doc/integration.rst``.

Levels and clocking
-------------------

.. list-table::
   :header-rows: 1

   * - level
     - module and instances
     - contents
   * - top
     - ``dir_slice``
     - ingress, dispatch, egress, configuration decoder, BIST sequencer
   * - bank partition
     - ``dir_bank``, ``u_bank0`` to ``u_bank3``
     - directory pipeline, eight 128x64 SRAMs (``fakeregfile_128x64``), BIST collar
   * - tracker partition
     - ``dir_tracker``, ``u_tracker``
     - transaction table, snoop fan-out, evict slots, two 64x64 SRAMs (``fakeregfile_64x64``)

There is one clock, ``clk``, and no asynchronous domain. Every flop is clocked by it in every mode.

.. list-table::
   :header-rows: 1

   * - mode
     - clock period
     - held pins
     - purpose
   * - ``func``
     - 1.176 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
     - normal operation, with the BIST select left free so that its changes are timed
   * - ``bist``
     - 1.176 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, ``bist_active`` = 1
     - the march, with every SRAM pin driven from its collar
   * - ``shift``
     - 10 ns
     - ``test_mode`` = 1
     - scan shift at 100 MHz, with ``scan_en`` live

``bist_active`` is a flop in each partition that registers the top's ``bist_mode``. The ``bist`` mode holds its output at 1 by case analysis.

Reset
~~~~~

``rst_n`` is active low and synchronous to ``clk``. It comes from the SoC's reset controller already synchronized, and it is the only reset of the slice. Every flop has a synchronous reset or none, because no ASAP7 scan flop has an asynchronous one. Only control state is reset (valid bits, pointers, counters, state machines). Flit and payload data has no reset.

The state that faces the pins is reset by ``rst_n`` itself: the ingress capture registers and buffer pointers, the credit returns, the egress output valids and the output credit counters. That way a flit offered in the first cycle after reset is taken, and nothing leaves while ``rst_n`` is low. The rest of the top uses a copy of ``rst_n`` registered twice, and each partition registers that copy once more. Dispatch takes nothing out of the input buffers until every partition is out of reset and every bank has initialized its directory, and the buffers hold what arrives in the meantime.

``rst_n`` must be low for at least ``RESET_MIN_CYCLES`` = 8 cycles. The table counts the rising edges of ``clk`` from the first one that samples ``rst_n`` low.

.. list-table::
   :header-rows: 1

   * - edge
     - what is reset
   * - 1
     - port-facing state
   * - 3
     - rest of the top, including dispatch (two registers)
   * - 4
     - every flop in the partitions (one more register), so each bank's ``init_done`` falls
   * - 5
     - dispatch's start flag sees ``init_done`` low

With five low cycles, every flop in the slice is held in reset and dispatch is held off before the first flit can be taken. We use eight, which leaves three cycles for a register that timing closure may add to the reset tree or to the ``init_done`` return. A shorter pulse lets the pins accept a flit while dispatch still runs on its state from before the reset, so a request can be taken from its buffer and then lost in a dispatch or tracker that is reset a cycle later (design review, case S4).

Protocol
--------

The slice implements the protocol of "Cache coherence protocol for heterogeneous computing systems and its formal verification" (Chinese Journal of Computers, 2026). The directory keeps only the stable MESI states of section 2.1, and the transient states live in the tracker. An entry has the fields of section 3.2 (state, owner, sharer list and bias) and we add a tag, a busy bit and SEC-DED check bits. Host-homed and device-homed lines sit in separate sub-tables, as the host and device sub-tables of the directory controllers in sections 3.3 and 3.4. The terms for states and transactions follow "A Primer on Memory Consistency and Cache Coherence", 2nd edition, chapter 6, section 6.4.

Directory entry
~~~~~~~~~~~~~~~

An entry is 57 data bits and 7 check bits, one 64-bit word of an SRAM.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - tag
     - [30:0]
     - line address bits 39 to 9
   * - state
     - [32:31]
     - I, S, E or M, as the caches see the line as a whole
   * - owner
     - [36:33]
     - the agent that holds the line in E or M
   * - sharers
     - [52:37]
     - one bit for each agent that holds the line in S
   * - bias
     - [53]
     - 1 when a device-homed line is held by no host agent
   * - busy
     - [54]
     - a transaction for this line is in the tracker
   * - spare
     - [56:55]
     - written 0

The check bits are a (64,57) Hamming code with an overall parity bit. A single flipped bit is corrected and two are detected. An agent is 4 bits, {side, cluster}, with side 0 for the host and 1 for the device, and agent ``a`` owns bit ``a`` of the sharer vector. The state names the copies in the caches, as in the cache-centric convention of the Primer, section 6.4.1. A line that no cache holds is I, a line that one or more caches hold read-only is S, and a line that one cache holds with write permission is E or M. An owner in E may write without telling the directory. The directory therefore treats E and M alike and asks the owner for data in either case.

Homes and the bias
~~~~~~~~~~~~~~~~~~

A line is device-homed when ``DEV_BASE <= line[39:8] <= DEV_LIMIT``, and host-homed otherwise. Both registers are set by configuration packets before coherent traffic starts. The bank, set and tag come from the line address. The bank is an XOR fold of the two low line bits with the two low tag bits, so consecutive lines go to different banks, and the two folded bits are recovered from the bank number.

The bias bit follows section 3.2 of the reference. A host-homed entry has bias 0. A device-homed entry has bias 1 while no host agent holds the line, and the bank works the bias out afresh at every write. The bias goes out with every MemRd, so that a device agent knows when it may use its own memory without asking the host.

Message classes
~~~~~~~~~~~~~~~

The reference separates requests, forwarded messages and responses into three virtual networks, and serves responses ahead of forwarded messages and those ahead of requests (section 3.3). We keep the classes on separate channels. Requests come in on ``hreq`` and ``dreq``, snoops (the forwarded class) go out on ``snp``, and snoop responses come in on ``srsp``. Completions to agents go out on ``cmp`` and memory requests on ``mreq``. Inside the slice the same order holds. Snoop responses are taken every cycle and wait for nothing, a bank serves a release (which ends a snoop transaction) before a replay and a replay before a new request, and only requests wait for a tracker entry.

.. list-table::
   :header-rows: 1

   * - class
     - channel
     - messages
   * - request
     - ``hreq``, ``dreq`` (in)
     - GetS, GetM, PutS, PutE, PutM, and CfgRd and CfgWr on ``hreq`` only
   * - snoop
     - ``snp`` (out)
     - SnpData, SnpInv
   * - snoop response
     - ``srsp`` (in)
     - RspIHitI, RspIHitSE, RspSHitSE, RspSFwdM, RspIFwdM
   * - completion
     - ``cmp`` (out)
     - CmpM, PutAck, CfgData, CfgAck, Err
   * - memory request
     - ``mreq`` (out)
     - MemRd, MemWr

Data never passes through the slice. A MemRd names an agent and a granted state, and memory sends the data straight to that agent with the grant. A MemWr tells memory to pull the line's dirty data from the named agent. A snoop names the requester, and an agent that forwards data sends it straight to the requester. A completion grants permission without data (CmpM) or acknowledges a Put.

Message flows
~~~~~~~~~~~~~

A bank decides each request at once from the entry it finds and writes the final stable state in the same pass. When no snoop is needed, the result is one completion or memory request and the transaction ends there. When snoops are needed, the bank also sets the entry's busy bit and hands the targets to the tracker, which sends the snoops, collects the responses, sends what the responses call for, and then writes any correction to the entry with a release through the bank. The full tables of decisions and outcomes are in the interface specification. The flows are the same for both homes apart from the sub-table, the home bit of a memory request and the bias.

Here are four examples. Agent numbers are {side, cluster}. Host cluster 2 is agent 2 and accelerator cluster 5 is agent 13.

1. Host cluster 2 reads a host-homed line that nobody holds. Its GetS misses in the bank, which writes E with owner 2 and sends MemRd (home 0, agent 2, grant E, bias 0). Memory sends the data to agent 2 with E, and the transaction is over.
2. Accelerator 5 reads a device-homed line that host cluster 1 holds in M. The bank writes S with sharers {1, 13}, sets busy and hands the tracker one target. The tracker sends SnpData to agent 1 with the owner and forward flags, naming agent 13 as requester. Agent 1 forwards the data to agent 13, keeps S and answers RspSFwdM. The tracker sends MemWr (home 1, agent 1), waits until it has left the pins, and releases the entry as S {1, 13} with bias 0, since a host agent holds the line.
3. Accelerator 5 then writes the same line. Its GetM finds S with other sharers. The bank writes M with owner 13 and busy, and the tracker sends SnpInv to agent 1 with neither flag. Agent 1 answers RspIHitSE. Because agent 13 was a sharer, the tracker sends CmpM and releases the entry as M, owner 13. The bias is now 1, since no host agent holds the line.
4. Host cluster 3 evicts a host-homed line that it holds in M. Its PutM finds M with owner 3. The bank writes I and sends MemWr (home 0, agent 3) and PutAck. Agent 3 keeps the dirty data until memory pulls it.

Transient states
~~~~~~~~~~~~~~~~

We name the tracker's transient states in the reference's style (section 2.1, and the Primer, section 6.4.1). XY_Z is a line moving from stable state X to stable state Y that waits for event Z. Since data does not pass through our directory, Z is always A (snoop responses) or W (a MemWr leaving the pins). The table maps each state to the phase of the tracker entry or evict slot that holds it.

.. list-table::
   :header-rows: 1

   * - state
     - transaction
     - waits for
     - phase
   * - MS_A
     - GetS that finds E or M with another owner
     - the owner's response to SnpData (the line ends in S, or in E for the requester if the owner had it clean and dropped it)
     - collect
   * - MS_W
     - the same, after a Fwd response
     - the MemWr of the old owner's data to leave the pins
     - write wait
   * - MM_A
     - GetM that finds E or M with another owner
     - the owner's response to SnpInv
     - collect
   * - SM_A
     - GetM that finds S with other sharers
     - every other sharer's response to SnpInv
     - collect
   * - SI_A
     - eviction of an S line
     - every sharer's response to SnpInv
     - evict slot, collect
   * - MI_A
     - eviction of an E or M line
     - the owner's response to SnpInv
     - evict slot, collect
   * - MI_W
     - the same, after RspIFwdM
     - the MemWr of the owner's data to leave the pins
     - evict slot, write wait

Every transient state ends with a release through the bank. Before it reaches a transient state, a tracker entry may be parked behind another transaction to its line, waiting for its lookup, or waiting to replay a retried lookup. A transaction that needs no snoop stays in its stable state.

System assumptions
~~~~~~~~~~~~~~~~~~

The protocol is correct only when the rest of the SoC keeps to the following rules. The message model holds its agents and memory to them.

1. Memory serves the requests for one line in the order in which it receives them, so a MemRd behind a MemWr returns the new data.
2. An agent keeps dirty data until memory pulls it with a MemWr, even after it has answered a snoop for the line or received PutAck.
3. An agent stalls a snoop with the owner flag only while it waits for the data or grant of its own GetS or GetM to that line, because that grant can arrive after the snoop on another channel. It answers every other snoop at once, and never stalls a snoop while it waits for a PutAck. An agent that holds the line in E or M answers every snoop at once, even with its own GetM outstanding.
4. An agent has at most one request outstanding for a line. A Put is outstanding until its PutAck, a GetS or GetM until its data or completion.
5. An agent whose Put is outstanding answers a snoop from the state it is leaving. A line that was M is forwarded if the snoop asks for it and answered with RspIFwdM, and its dirty data is kept for memory.
6. An agent that gets a SnpInv while it waits for the data of a GetS answers RspIHitI at once, and uses the data that then arrives for the one access that waits for it and no more.
7. Completions, snoops and memory requests are taken by their receivers without waiting for the slice to take anything. The output credits then come back on their own.
8. An agent sends GetS only for a line that it does not hold, and gives a line up only with a Put, never silently.

The directory also trusts its sharer vector rather than the S flag of a GetM. An upgrade from an agent that was invalidated in the meantime is then served as a GetM from I.

Units
-----

Cell counts are estimates. They will be corrected from the first synthesis.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - function
     - cells (estimate)
   * - top
     - ``ingress`` (three)
     - capture register and 8-flit buffer for each input channel, credit return
     - 10,000 for the top
   * - top
     - ``dispatch``
     - decode, home and bank, up to two requests a cycle into the tracker, Err replies
     -
   * - top
     - ``egress`` (three)
     - a queue for each source, round-robin choice, output register, output credit counter
     -
   * - top
     - ``cfg_decoder``
     - slice registers, configuration bus to the partitions
     -
   * - top
     - ``bist_sequencer``
     - March C- command broadcast, BIST status
     -
   * - tracker
     - transaction table
     - ``TRACKER_ENTRIES`` entries (32, from 32 to 48 allowed, set from the cell counts) with address, transient state, pending-response count and requester
     - 22,000 for the tracker
   * - tracker
     - address match
     - two new lines a cycle against every live entry and against each other
     -
   * - tracker
     - lookup choice
     - one lookup a cycle to each bank
     -
   * - tracker
     - snoop fan-out and response collection
     - one snoop a cycle from a target vector, one response a cycle
     -
   * - tracker
     - evict slots
     - four back-invalidations for each bank
     -
   * - tracker
     - payload store
     - two 64x64 SRAMs, host and device, so that two requests are written a cycle
     -
   * - bank
     - directory pipeline
     - read-modify-write in four stages, bypass, four-entry victim buffer
     - 21,000 for each bank
   * - bank
     - ECC
     - SEC-DED decode of four ways and encode of one
     -
   * - bank
     - BIST collar
     - muxes at every SRAM pin, compare and sticky fail bit for eight macros
     -
   * - bank
     - initialization
     - writes every entry invalid after reset and after BIST (128 cycles)
     -

The top only joins the partitions to each other and to its own units. Every output of a partition comes from a flop, and no combinational path crosses a partition edge.

Bank pipeline
-------------

A bank accepts one lookup a cycle from the tracker. A lookup is a request, a release or a victim release, and nothing in the pipeline stalls.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - L0
     - the lookup arrives and its set goes through the BIST muxes to the read address of the sub-table's four SRAMs
   * - L1
     - read data (218 ps typical), ECC correction of four ways, set compare against the three newest writes, register
   * - L2
     - bypass mux, tag compare, victim buffer compare, victim choice, protocol decision, new entry, register
   * - L3
     - ECC encode and SRAM write, and the result drives the bank's ports

Back-to-back lookups to one set must each see the entry that the one before wrote. A lookup reads the SRAM in L0 and a lookup writes it in L3, and a read of the address being written returns the old data. What a lookup read therefore misses the writes made in the cycle of its read and in the two cycles after it. L2 therefore takes each way from the newest of the entry being written by the lookup in L3, the two writes before it, and the SRAM. The path from L2 through the new entry and back into L2's bypass mux is the same-set loop. It must close in one cycle, and we can't add a stage to it, because the next lookup's compare needs its result. The loop carries the entry unencoded, and the ECC encode sits outside it in L3.

A request that misses takes a way for its line. An invalid way is used first, and otherwise a valid way that is not busy, which is evicted. The victim buffer compare and its free count in L2 include the insertion and the removal that the lookup in L3 is making (design review, case S1).

Retries and releases
~~~~~~~~~~~~~~~~~~~~

A request lookup is a retry, with no write, when it must take a way and every way of its set is busy, when its line is in the victim buffer, or when it must evict and no victim entry is free. The tracker counts the releases it sends to each bank, victim releases included, and keeps the count with each lookup. A retry replays at once if the count has moved since its lookup was sent, and otherwise at the next release to that bank. A retry therefore can't wait for a release that has already passed. The tracker sends each bank one lookup a cycle, in this order: victim releases, releases, replays, new requests. The one exception is the cycle right after a victim release, in which a release or replay that is ready goes ahead of the next victim release, so that the lookup behind a victim release can take the victim entry it frees. A bank with a victim release waiting therefore loads one in that cycle or the next.

Every coherent request that is not refused gets a tracker entry at dispatch. A request whose line matches a live entry is parked and replayed when that entry retires, which serializes the requests to one line. An entry that sends a MemWr after its snoops stays live, and its release waits, until the egress reports that the MemWr has left the pins. Otherwise a later MemRd to the line from a bank's queue could overtake it. A PutM's MemWr leaves from its bank's memory queue instead, and its entry retires with the bank's result. Each bank's memory queue is in order, and a line always maps to one bank, so the bank's later memory requests to the line stay behind that MemWr.

Evictions
~~~~~~~~~

An evicted valid entry goes into a free victim entry ``k`` of its bank and to evict slot ``k`` of that bank in the tracker. The slot back-invalidates every holder, pulls any dirty data with a MemWr, and ends with a victim release that frees victim entry ``k``. A request to the line is retried while it sits in the victim buffer.

A victim entry is held from the L3 cycle of the lookup that evicted it to the L3 cycle of the victim release. With one holder and an agent that answers ``t`` cycles after the snoop is on the ``snp`` pins, that is ``11 + t`` cycles.

.. list-table::
   :header-rows: 1

   * - cycles after the evicting L3
     - step
   * - 1 to 3
     - tracker input register, evict slot and snoop register, egress queue
   * - 4
     - SnpInv on the pins
   * - 4 + t
     - response on the ``srsp`` pins
   * - 5 + t to 7 + t
     - ingress, dispatch, tracker input register, then the victim release is sent
   * - 8 + t to 11 + t
     - victim release in L0 to L3, victim entry free

A victim entry takes its next eviction one cycle after the L3 of its victim release at the earliest, so with four victim entries a bank sustains one eviction every ``(12 + t) / 4`` cycles. For agent turnarounds of 1 to 9 cycles that is one eviction every 3.25 to 5.25 cycles for each bank. Each additional holder adds a cycle of fan-out, and an owner that had M adds the time for the MemWr to reach the pins. A bank that evicts faster retries the lookups that would evict, which costs throughput but nothing else.

Uncorrectable entries
~~~~~~~~~~~~~~~~~~~~~

When a GetS or GetM finds no matching way and a way of its set fails ECC beyond correction, we can't know whether the failing way held this line. The bank logs the error and treats the line as held in M by an unknown agent. It writes the request's line into the failing way with busy set, and the tracker snoops every agent except the requester. The requester is left out because it may stall the snoop while it waits for its own data. The snoops carry the forward flag but not the owner flag. An agent with its own request for the line parked in the tracker would stall an owner snoop until that request was served, and the request can't be served until the snoop is answered (design review, case F2). If an agent forwards data, the transaction ends as it does after an owner snoop, and otherwise with a MemRd. The line that the failing way held loses its tracking. Software must therefore handle an uncorrectable error as fatal for this slice.

Latency
-------

The latency of a request that needs no snoop is counted from the cycle in which its flit is on the input pins to the cycle in which the output flit is on the output pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - place
   * - 0
     - input flit captured by the ingress register
   * - 1
     - decode, home and bank, dispatch register in the top
   * - 2
     - crossing to the tracker, tracker input register
   * - 3
     - address match, allocation and lookup choice, lookup register
   * - 4 to 7
     - bank L0 to L3, whose registers drive the bank's ports, and the egress queue captures the flit
   * - 8
     - egress choice, output register
   * - 9
     - output flit on the pins

That is 9 cycles for every bank, against the limit of 10. The far banks' results cross to the egress in one cycle. They travel about 320 um of buffered wire, which comes to about 500 ps with clock-to-output, setup, uncertainty and OCV. No register is needed in the strip.

Throughput
----------

The slice accepts two requests a cycle when they go to different banks, one on each request channel. That takes an input buffer deeper than the credit loop, two allocations and two address matches a cycle in the tracker, one payload SRAM for each lane, and enough egress room for each bank to run one lookup a cycle. Each output channel carries one flit a cycle. The workload that measures the rate therefore mixes reads that end in MemRd with upgrades and Puts that end in a completion.

A request that can't go from the tracker's input register straight into its bank's lookup register waits in its entry. That happens when it is parked behind a live entry of its line, after a retry, and when a victim release, a release or a replay holds the bank's slot in that cycle, since those go first. Each payload lane picks one waiting entry a cycle from any bank, two cycles before the lookup register is loaded. A pick that meets a victim release of its bank in that cycle gives way and is picked again. A bank therefore stays idle while an entry waits for it only when the entry's lane picks for another bank or reads for a snoop or a finish, or when the bank has no queue credit. When both lanes pick for one bank, a release goes before a replay, and otherwise the lanes take turns. A replay takes its bank's queue credits in the cycle its lookup is loaded, as a new request does, so both run on the bank queue loop in the table below.

Every credit loop must be covered by the buffer behind it. The table gives each loop from the cycle in which a slot is taken to the first cycle in which its credit can be used again.

.. list-table::
   :header-rows: 1

   * - loop
     - cycles
     - depth
     - rate sustained
   * - input channel (sender's counter, ingress buffer)
     - 3 plus the sender's own registers
     - 8 (``INPUT_CREDITS``)
     - one flit a cycle for a round trip of up to 8 cycles
   * - tracker entry (dispatch, tracker, result back at dispatch)
     - about 9 without snoops
     - 32 (``TRACKER_ENTRIES``)
     - two requests a cycle while the mean lifetime of an entry stays under 16 cycles
   * - bank egress queue (lookup sent to the credit back at the tracker)
     - 7
     - 8 (``BANK_QUEUE_DEPTH``)
     - one lookup a cycle for each bank
   * - tracker egress queue (tracker output to the credit back)
     - 4
     - 4 (``TRACKER_QUEUE_DEPTH``)
     - one snoop, completion or memory request a cycle
   * - output channel (slice's counter, mesh-stop buffer)
     - set by the mesh stop
     - 8 (``OUTPUT_CREDITS``)
     - one flit a cycle for a round trip of up to 8 cycles

The bank queue loop runs from the lookup choice in cycle 3 through the flit leaving the queue in cycle 8, the credit pulse and the tracker's input register. The credit is usable again in cycle 10. A request lookup takes a slot in both of its bank's queues, and the one it did not use comes back two cycles earlier. With a depth of 4 a bank would sustain only 4 lookups in 7 cycles, and a stream of pairs to two fixed banks would be accepted at about 1.1 requests a cycle (design review, case F1). The tracker queue loop has no slack at a depth of 4, and the tracker must use a returned credit in the cycle after its input register takes it.

Flow control and deadlock
-------------------------

Every interface between levels is a valid-and-credit interface with flop outputs. The tracker sends a request lookup to a bank only while that bank's completion and memory queues at the egress each hold a free slot, and dispatch sends a request only while the tracker has a free entry. Releases take no egress slot. Snoops wait only for snoop credits, and completions and memory requests only for their own credits.

There is no cycle of waits. Requests are the only class that waits for a slice resource (a tracker entry). A tracker entry is freed by its result or its release. Results wait only for egress slots, which drain to the pins on output credits that come back on their own (assumption 7). Releases wait for nothing but their turn at the bank, and releases come first there. A transaction in a transient state waits for snoop responses, which the slice takes every cycle, and for the agents' answers. An agent stalls only an owner snoop and only while its own grant is on its way (assumption 3). A later transaction to the line starts only after the one that made the owner has sent its grant. That grant is then already in an egress queue or on its way from memory or the old owner, and does not depend on the new snoop. Because an agent has at most one request outstanding for a line (assumption 4), the recorded owner has no request parked behind the transaction that snoops it.

Because BIST clears the directory, it is allowed only while no agent caches a line homed in this slice or has a GetS or GetM outstanding for one, at boot or after the agents have flushed. A start makes BIST busy at once. The march starts once the tracker is idle, its evict slots are empty and the egress queues fed by the banks and the tracker are empty. The top's own completion queue, which carries Err and configuration completions, is not waited for. A stream of coherent requests during BIST keeps that queue busy, and waiting for it could put the start off for ever (design review, case S3). From the starting write until the initialization after the march ends, coherent requests get Err without touching the directory, and configuration packets are served, so that software can poll the BIST status.

Test
----

BIST
~~~~

The sequencer in the top runs March C- on all 34 macros at once over 128 addresses, with one operation a cycle.

.. code-block:: text

   ⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1); ⇓(r1,w0); ⇕(r0)

It broadcasts a registered command (valid, write, address and data background) to every partition's collar. The collars register ``bist_mode`` as ``bist_active``, which selects the command at every SRAM address, data and enable pin. Each collar compares the read data of its macros in the next cycle against the background that the read expects, and keeps a sticky fail bit for each macro. The fail bits are cleared when ``bist_mode`` rises. The tracker's 64-word macros ignore every command with address bit 6 set, since such an address would alias onto words 0 to 63 and fail a good macro.

.. list-table::
   :header-rows: 1

   * - macro number
     - macro
   * - 8b + 4s + w
     - bank b, sub-table s (0 host, 1 device), way w
   * - 32
     - tracker host payload SRAM
   * - 33
     - tracker device payload SRAM

The run length on an idle slice comes to about 1,440 cycles, against the limit of 4,000.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - drain (tracker idle, queues empty, 16 quiet cycles in a row)
     - 16
   * - guard before the march, so every collar has selected its inputs
     - 2
   * - March C-, 10 operations at each of 128 addresses
     - 1,280
   * - guard after the march, so the last read is compared
     - 2
   * - settling of ``init_done`` after ``bist_active`` falls
     - 8
   * - initialization of the directory
     - 128

The march itself with its command and compare registers is about 1,300 cycles. The rest of the 4,000 leaves room for about 2,500 cycles of draining transactions that were in flight at the start.

The march could not pass on the kit's model of the register file, which is single-port, ORs writes into the old contents and has other pin names. The project has its own models of both macros with the LEF's pins, in which a read of the word being written returns the old data.

Scan
~~~~

Chains hold at most 400 flops, and none crosses a partition edge except through the top. Each level declares its scan ports in its RTL, its chains run from its ``scan_in`` ports to its ``scan_out`` ports, and the top joins them straight to its own north-edge pins. The chain count of each level follows from its flop count after synthesis. The planned counts are 6 for each bank (up to 2,400 flops), 16 for the tracker (6,400) and 12 for the top (4,800), which makes 52 chains. The top holds 4,704 flops after synthesis, so ten chains would hold 471 flops each, and it takes twelve. Synthesis maps flops to DFFHQN cells, with DFFHQx4 left out because it has no scan twin. A script swaps them for SDFH cells after the floorplan and stitches the chains by placement after global placement. The SDFH cells have only an inverted output, so every stage of a chain inverts.

Clock gates. Each of the 34 register files has two clock gates, one on ``rclk`` and one on ``wclk`` (``rtl/clock_gate.sv``, instantiated in ``rtl/sram_2p_128x64.sv`` and ``rtl/sram_2p_64x64.sv``). A gate is the kit's ICGx4_ASAP7_75t_L: its latch takes the enable while the clock is low, and the x4 drive gives the register file's 25 fF clock pin about 70 ps of slew at SS, inside the register file's 227 ps table. A gate opens in a cycle whose port is used, whatever uses it: a lookup, the initialization sweep after reset, BIST, or the tracker's payload writes and reads, since its enable is the register file's final read or write enable after the BIST collar, ANDed with the inverse of ``scan_en``. The gate's own test input (SE) could only open it and is tied low. During scan shift the enables come from flops full of shift data, so the gates stay shut and the register files keep their contents; in capture cycles ``scan_en`` is low and the enables act as in mission mode. ``scan_en`` stays live in ``shift``, so the gates' enables and the register files' clocks are timed in that mode too. The register file's own ``ren_in`` and ``wen_in`` are tied high, since its clock pulses only in a cycle that uses the port: they then carry no timing path and need no hold buffers, which would otherwise delay the gate's enable. No logic register is gated.

Floorplan
---------

Outlines were first sized from the cell estimates at 0.15 um2 for an average cell and 54% starting utilization, counting standard cells and macros over the core area. The first synthesis at full size came out far from the estimates, so the flow now sizes each core from the synthesized area at 54%, and the planned sizes are corrected below. The counts are from the final databases of run 38 of ``runs/runs.csv`` at 32 tracker entries, with fill, decap and taps left out. They include the clock tree and the buffers that repair added.

.. list-table::
   :header-rows: 1

   * - block
     - cells planned first
     - cells routed (run 38)
     - flops
     - die (um)
   * - ``dir_bank``
     - 21,000
     - 9,944 each
     - 919
     - 79.5 x 79.7
   * - ``dir_tracker``
     - 22,000
     - 56,630
     - 5,448
     - 82.2 x 162.3
   * - ``dir_slice`` (own logic)
     - 10,000
     - 33,553
     - 4,694
     - 268.7 x 194.7
   * - slice
     - 116,000
     - 129,959
     -
     -

The bank holds far less logic than planned, because its state is in the register files and the pipeline needs only about 900 flops. The tracker holds two and a half times the plan: its entries with their address compares, snoop vectors and follower links take 5,448 flops at 32 entries, and the hold and select multiplexers around them most of the rest. The top's queues and input buffers take 4,694 flops, and its count includes 1,449 channel repeaters. ``TRACKER_ENTRIES`` was set to 32, the lowest setting allowed, because the slice came to 125,850 placed cells at 40 entries. At 32 it is 129,959 routed cells in run 38, the register files and the partition instances counted and fill, decap and taps left out, with the clock trees, the register files' 68 clock gates and 34 clock buffers, repair and hold buffers and the top's 1,449 channel repeaters, 12% over the planned 116,000, and no setting in the allowed range comes nearer (127,861 in run 26, release 1.0, and 128,148 in run 34, release 1.1). The partitions' hold buffers for the 0 ps earliest-input budget of run 26 took the bank from 8,879 to 9,161 cells and the tracker from 56,771 to 57,650 (run 24 to run 26).

The first sizing, from 0.15 um2 for an average cell, gave a 100 x 100 um bank, a 56 x 125 um tracker and a die of about 288 x 240 um. The synthesized areas replaced it.

The tracker is the spine. It stands in the middle of the die with its south edge on the top's logic strip. Banks 0 and 2 stand west of it in R0 and banks 1 and 3 east of it in MY, so that every bank has its ports on the edge that faces the tracker. Banks 0 and 1 sit on the strip, and banks 2 and 3 above them are the far banks. The tracker is 162.3 um tall, as tall as both banks and the gap between them, so it faces every bank across a channel.

.. code-block:: text

        north edge: scan_in, scan_en, clk, rst_n, test_mode, scan_out (above the tracker)
   +-------------+  +------------------+  +-------------+   194.67
   |  bank 2  R0 |  |                  |  | bank 3  MY  |
   |  79.5x79.7  |  |                  |  |             |
   +-------------+  |     tracker      |  +-------------+   112.32
                    |   82.2 x 162.3   |
   +-------------+  |                  |  +-------------+   105.57
   |  bank 0  R0 |  |                  |  | bank 1  MY  |
   |             |  |                  |  |             |
   +-------------+--+------------------+--+-------------+    25.92
   | ingress         dispatch  cfg  BIST          egress |
   +-----------------------------------------------------+     2.16
     south edge: hreq  dreq  srsp | cmp  snp  mreq
   2.16        81.65 93.31        175.50 187.06        266.54   (x, um)

The built floorplan comes from ``flow/dir_slice/floorplan.tcl`` and the abstracts of the partitions, and every level keeps 54% starting utilization from its synthesized area.

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
     - derivation
   * - bank
     - 79.5 x 79.7
     - 983.6 um2 of cells and 2,247.2 um2 of register files at 54%, a square core and 1.08 um margins
   * - tracker
     - 82.2 x 162.3
     - 6,452.1 um2 of cells and 468.2 um2 of register files at 54%, a core twice as tall as wide and 1.08 um margins
   * - channels
     - 11.66 west, 11.56 east
     - the 11.5 um setting rounded up to the 0.432 um grid of the partition origins
   * - bank pitch
     - 86.4
     - the bank height rounded up to the 8.64 um grid of the M4 and M6 tracks and the rows
   * - strip
     - 23.76
     - 3,167.7 um2 of the top's cells at 54% over the core's width, rounded up to the 8.64 um grid
   * - die
     - 268.70 x 194.67
     - two banks, the tracker and two channels across, the strip and two bank pitches up, 2.16 um margins

The die is 52,310 um2. The top's cells need only 6.5 um of strip at 54%, and the strip is 23.76 um so that the partitions sit on the stacking grid. It holds the ingress on the west, where the request pins are, the egress on the east, where the output pins are, and dispatch, the configuration decoder and the BIST sequencer between them. A soft blockage keeps most of the global placer's cells out of everything above the strip. The bank columns above the strip have no rows at all, so no cell stands in the 6.75 um gaps between stacked banks or in the halo above them: in run 24 the global placer left a configuration register in the gap between banks 0 and 2, 80 um from its clock leaf. The channels and the band above the tracker carry only wires, buffers that repair adds and the channel repeaters described below. A register is never left there: the global placer moves a register whose one load is a far partition pin up the channel next to that pin, so the top's clock-tree stage first moves every register above the strip straight down to the strip's top row, and repair and the channel repeaters then serve its long output net. The partitions' M6 pins face the channels and are reached on M6: the top has no M7 in a band 0.6 um deep along each partition's east and west edges, which covers the pins' 0.5 um stubs. In run 24 the router reached one pin from an M7 wire over the bank's edge instead, and the only way onto that wire was an M6 jog into the bank, which shorted to the neighbouring pin.

Nets between the strip and a far partition pin, or a north-edge pin, run 100 to 200 um down a channel or over the tracker, where no buffer can stand. After repair at global routing, every net with a load more than 80 um away (50 um for a port) on a path that avoids the partitions gets a chain of BUFx4f repeaters on that path, at most 45 um apart. The path runs along the band above the tracker, down the nearer channel and along the strip, and nets between the two channels meet in the strip. The repeaters are placed, then fixed and marked do-not-touch, so that later repair and legalization leave them alone. The count of each run is in its global routing log.

Bank floorplan
~~~~~~~~~~~~~~

The macros stay in R0 or MY, because their pins are on M4 along one side edge and M4 is horizontal. Three macros stacked (100.8 um) do not fit a 100 um bank. The eight macros stand as four columns of two (67.2 um tall), with way ``w`` in column ``w``, the host sub-table in the lower row and the device sub-table in the upper row. The columns are mirrored in pairs so that each pair's pin edges face a common pin channel of 4 um, and no pin edge faces the back of a macro. The block is 4 x 8.36 + 2 x 4 = 41.4 um wide plus the gap between the pairs, and it stands at the edge away from the tracker. The L1 and L2 logic sits between the macros and the ports. The macro halo is set from this plan (2 um on the sides that face logic), not left at the kit's 10 um.

Because the two macros of a pair are mirror images, a pin of one sub-table sits at the same height on both sides of the channel. The read address, write address and write data of each sub-table therefore run as one bus for its four macros, with one BIST mux for each bus bit. The macros block only M1 to M4, and nets leave the channels over the macros on M6. Over the column next to the logic, each row needs 256 read data nets, 5 enables and 78 bus nets, which is 339 of the 525 M6 tracks in the row's 33.6 um before the straps take their share. Nets of the outer rows can also leave the channels at the ends of the macro block. The bank floorplan run checks the global route overflow.

The tracker's two payload SRAMs sit at its south end, near dispatch.

Routing layers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1 to M6
     - partition routing, partition pins on M4 to M6
   * - M1 to M7
     - top routing in its own area, with M7 also over the partitions
   * - M5, M7
     - top pins on the south and north edges
   * - M8, M9
     - power only

Clock structure
~~~~~~~~~~~~~~~

The clock pin is on the north edge above the tracker, and the top's 4,694 registers lie in the strip along the south edge, spread evenly along it. The clock therefore runs as a spine of buffers from the pin down the east channel (no buffer can stand over the tracker) and along the strip to its middle. There a trunk of equal halves splits it, four times, into 16 taps, one for each sixteenth of the strip, and the tree builder clusters each tap's registers. Inside a partition the tree builder serves the registers alone. Each register file's two clock gates stand beside its clock pins, fed by a BUFx6f of its own beside them, which hangs on the tree's root net. Where the gates would put the register files after the registers' mean arrival, the registers are delayed by BUFx12 at the root, so that both meet at SS (one in the trial bank, run 27).

Flat timing judges every partition's registers against the top's, so each partition's clock pin is fed by its own chain of BUFx12 buffers from the spine buffer nearest to it, sized so that the partition's registers are clocked at the top's mean arrival. We size the chains at SS as follows.

#. Each partition's abstract stage measures its mean insertion delay ``I`` from its clock pin to its registers and register files, on its routed database with extracted parasitics, at each corner (``build/PARTITION/abstract/PARTITION_CORNER.insertion``).
#. After the top's own tree is built, the timer's placement estimate gives the mean arrival ``R`` at the top's registers.
#. Arrivals at a partition's pin are the middle of the early and late arrival, as the mean arrival counts each register. Release 1.0 took the late arrival, about 5% above the middle with the SDC's derates, and so sized every chain about 18 ps short.
#. For each partition, the estimate gives the arrival ``A0`` at its pin through the shortest chain (one buffer every 30 um of the path from its spine tap), and the arrival through two more buffers on the same path. Half their difference is the stage delay ``d`` (about 23 ps).
#. A partition with ``A0 + I > R`` cannot be met by a chain. The largest such excess ``E`` is added ahead of the trunk as ``ceil(E / d)`` more BUFx12 at its root, which delays the top's registers alone, since every spine tap lies ahead of the root. ``R`` is then measured again.
#. Each chain gets ``N = N0 + round((R - I - A0) / d)`` buffers.

The top's clock tree stage writes these figures to ``reports/cts_feeds.rpt``. The chains are sized on estimated wires, and in run 26's flat timing the partitions' registers came 9 to 48 ps before the top's. So the top's eco stage, on the extracted top, changes the threshold flavor of each chain's buffers from the pin backwards, one at a time. RVT makes the partition later and SLVT earlier, and a swap is kept while it brings the larger of the SS and FF offsets nearer zero, unless it would clock an early partition after the top's registers at either corner, or bring any of the partition's inputs less than 20 ps after its registers' mean arrival at either corner. The top's scan inputs reach the partitions with no flop between, so a late partition sees them before its own mean arrival: with bank 2 at +16.3 ps at SS, its earliest input in ``shift`` came 16.9 ps before its mean, against the partitions' 0 ps budget (run 28). With bank 2 bounded at the top's registers, the same input still came 5.1 ps before its mean in flat timing, where the eco stage's own measure read it 5.6 ps after: the stage reads the bank's registers 4.7 ps earlier and the input 6.0 ps later than flat timing does, so its 20 ps bound leaves about 9 ps of the budget. A swap moves the arrival less at FF than at SS, so one chain cannot meet both corners. A flavor keeps the cell's outline and pins, so no wire changes (``reports/eco_feed_swaps.rpt``). The stage then writes each partition's pin arrival plus ``I`` against the top's mean at SS and FF (``reports/eco_feeds.rpt``). Run 21 took ``I`` from the max_clock_tree_path of the partitions' timing views, which had been written without parasitics (136 ps for the tracker at SS, where the routed tracker has 228 ps), so it clocked the tracker 64 ps after the top's registers.

Power grid
----------

Each partition has M1 and M2 rails, M5 and M6 straps, and its supply pins on M6. A macro grid joins the SRAMs' M4 supply pins from M5, with straps twice as wide and twice as dense over the tracker's payload SRAMs as over the banks'. The top joins the partitions' M6 pins with M7 (straps every 2.7 um over the banks, every 10.8 um elsewhere) and carries an M8 and M9 mesh over the whole die (2 um straps every 6 um on M8, 4.4 um straps every 10.8 um on M9). The mesh is fed at points on a regular grid that stand for the SoC's supply bumps. It is not fed over all straps.

The static IR limit of 3% is split between the levels because their drops add. Each partition gets 0.5% and the top gets 2.5%. A partition's straps run at most about 100 um from its pins, while the top's mesh carries the whole slice's current from the bumps. A bank draws about 1.6 W/mm2 from its SRAMs alone (eight macros at 2 mW each over 0.01 mm2), and the tracker's two macros add 3 mW. M9 is thin, and a bump fed at one point drops too much under the banks. Each bump is therefore fed as several points along the straps under its pad. A bank draws about 56 mW in the workload, and the first top grid (M7 every 10.8 um, M8 and M9 of 1.6 um every 25 um) dropped 9% there. The mesh above was sized from trials on that routed top. Its 4.4 um M9 straps broke the kit's 2 um width limit (run 21), and M9 now has 2 um straps every 6 um. With them the top read 1.833% in run 26, with the partitions' power in the same make, and 2.226% summed with the larger partition drop (``make ir-sum``). Both levels are checked by ``signoff`` and by the project's script that adds the drops.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - period in ``func`` and ``bist``
     - 1.176 ns
   * - period in ``shift``
     - 10 ns
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS and FF
   * - on-chip variation
     - 5% early and late, on cells and nets
   * - SRAM derate
     - 10% on the SRAMs, which have a typical view only
   * - clock uncertainty
     - 35 ps setup, 8 ps hold
   * - channel inputs and outputs
     - 470 ps outside, counted from the mean clock arrival
   * - ``rst_n``
     - 470 ps outside, for a reset controller flop beside the slice
   * - test pins in ``shift``
     - 4 ns
   * - SLVT cells
     - at most 32% of cells

Figures that rest on the SRAMs' typical view are estimates. The SRAM read takes 218 ps typical, 240 ps with the derate, and its setup 55 ps.

Partition port budgets start at 70% of the period outside an input and 75% outside an output. That leaves 353 ps inside for an input and 294 ps for an output. Every partition output comes from a flop, which makes 294 ps ample. Between two partitions the wire gets the rest of the period, about 490 ps after uncertainty. The tightest partition input is the bank's lookup, which reaches the SRAM read address through the BIST mux in L0 within its 353 ps. The budgets will be set again from the first flat timing.

Model checking
--------------

The protocol and the bank pipeline were checked in Murphi before the RTL. Both models are in ``model/``, and ``make model`` runs them with rumur (Debian package ``rumur``), compiling each verifier with ``-O2 -mcx16``. The target is not part of CI. Every run must finish within five minutes on three threads. A run that takes longer fails.

``model/messages.m`` is the protocol at message level. It has three agents and one line. The directory entry holds the stable state, and the tracker holds the transient state with its pending responses. Requests, snoops, responses, completions, data and memory requests each travel on their own channel with an arbitrary delay. The bank's memory queue and the tracker's memory queue (two entries each) share the memory request pins, and memory serves the line in arrival order. Any message that its receiver does not expect in its current state stops the check. Evictions are modelled as a lookup to another line of the set that can happen whenever the entry is valid and not busy.

``model/bank_pipe.m`` is the bank pipeline cycle by cycle (L0 to L3), together with the tracker's issue, parking, retry and replay rules and the evict slots. It uses two agents and one set. The SRAM read in L0 returns old data under a write to the same address, and L2 takes each way from the newest of the L3 entry, the two writes before it and the SRAM. Each rule is one clock edge, and its parameters say what the agents and the egress do in that cycle.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - property
     - form
   * - messages
     - single writer, multiple readers (S, SM_D, E and M are readable)
     - invariant
   * - messages
     - every readable copy holds the data of the newest store
     - invariant
   * - messages
     - a read that waited in IS_D_I returns data no older than the invalidation
     - check on delivery
   * - messages
     - a MemRd never reaches memory ahead of a MemWr that was issued before it
     - check at memory
   * - messages
     - with nothing in flight, the entry names exactly the copies that the agents hold
     - invariant
   * - messages
     - every request completes and every writeback is pulled (from any state, the idle state can be reached)
     - liveness
   * - both
     - no unexpected message, response or completion, and no second message in flight to one agent on one channel
     - check on receipt
   * - both
     - no deadlock
     - rumur deadlock check
   * - bank_pipe
     - the entry and victim buffer that L2 uses equal the ones last decided at L2
     - check at L2
   * - bank_pipe
     - one owner per line, and no sharer beside an owner
     - invariant
   * - bank_pipe
     - every copy is recorded by the directory, by a result in L3 or by a snoop on its way
     - invariant
   * - bank_pipe
     - a request lookup never meets a busy entry, and a release always finds its busy entry
     - check at L2
   * - bank_pipe
     - a victim goes only to an evict slot whose last victim release has come back from L3
     - check at L3
   * - bank_pipe
     - every request completes
     - liveness

Data is tracked as the number of stores by which a copy lags the newest store, saturating at two. For the IS_D_I read this is exact while fewer than two stores happen between the invalidation and the data, which is enough because a store is always optional in the model. Cover statements make each run prove that it reached the races below, and a cover that is never reached fails the run.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - result
     - states
     - time (s)
   * - ``messages``
     - 3 agents, queues of 2
     - pass
     - 915,155
     - 32
   * - ``bank_pipe``
     - 1 way, 2 lines, 2 victim entries, liveness
     - pass
     - 63,655
     - 15
   * - ``bank_pipe_two_ways``
     - 2 ways, 3 lines, 1 victim entry, no liveness, one arrival a cycle
     - pass
     - 2,021,492
     - 150
   * - ``bank_pipe_three_lines``
     - 1 way, 3 lines, 2 victim entries, no liveness, one arrival a cycle
     - pass
     - 1,526,427
     - 128

Times were taken on two threads on a shared machine whose load average rose from 2 to 9 during the runs. The whole target, including generating and compiling fourteen verifiers, took 9 minutes. Only ``bank_pipe_three_lines`` has two evictions in flight at once, so only it reaches two victim releases that wait together.

Counterexamples
~~~~~~~~~~~~~~~

Each fix of the plan and each agent rule was taken out once, and the model had to fail with the error named below. These runs are part of ``make model``, which saves the shortest trace of each as ``build/model/<run>.trace``. The bench case in the last column is the directed test that covers it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - error
     - bench case
   * - ``messages_no_owner_stall``
     - agents answer owner snoops at once
     - an E copy that the directory does not record
     - A's GetS is granted E by MemRd, and the data is held back. The line is evicted, so SnpInv with the owner flag and no forward flag reaches A first. A must hold its answer until the data arrives, then answer RspIHitSE. No MemWr is sent.
   * - ``messages_no_stall_while_upgrading``
     - agents in SM_D answer owner snoops at once
     - CmpM arrives in IM_D
     - A is the only sharer and sends GetM with the S flag. CmpM is held in the completion channel. The line is evicted and SnpInv with the owner flag reaches A first. A holds the snoop until CmpM, then answers RspIFwdM, and the evict slot sends MemWr for A.
   * - ``messages_stall_every_snoop``
     - agents stall every snoop while they wait
     - deadlock
     - A and B share the line and both send GetM with the S flag in one cycle. The first one snoops the other without the owner flag. That agent answers RspIHitSE at once. The first gets CmpM, and the second then gets the data from it through SnpInv with both flags.
   * - ``messages_stall_on_putack``
     - agents stall snoops while they wait for PutAck
     - deadlock
     - A holds E and sends PutE. B's GetS sends SnpData to A, which arrives first. A answers RspIHitSE at once, B gets MemRd with grant E, and A's PutE then gets PutAck alone.
   * - ``messages_release_before_memwr``
     - releases do not wait for the MemWr to leave the pins
     - MemRd reaches memory ahead of an older MemWr
     - A holds M. The line is evicted and A answers RspIFwdM. With ``mreq`` credits held back, B sends GetS to the line. When the credits return, MemWr for A must leave before MemRd for B.
   * - ``bank_pipe_victim_plan``
     - the L2 victim compare and free count see neither the insertion nor the removal in L3
     - L2 reads a stale victim buffer
     - A owns L1 in a full set. A lookup that evicts L1 is followed in the next cycle by A's PutM to L1. The PutM must be retried, not acknowledged as stale, and gets PutAck after the victim release. Exactly one MemWr (from the evict slot) is sent.
   * - ``bank_pipe_victim_insert_hidden``
     - L2 does not see the insertion in L3
     - two owners
     - A owns L1 in a full set. B's GetS to another line of the set evicts L1, and C's GetS to L1 reaches the bank in the next cycle. C must be retried until the victim release, and A gets SnpInv before C gets any grant.
   * - ``bank_pipe_victim_removal_hidden``
     - L2 does not see the removal in L3
     - deadlock
     - L1 sits in the victim buffer. C's GetS to L1 reaches the bank one cycle behind the victim release. C must complete with MemRd and grant E.
   * - ``bank_pipe_two_bypass_writes``
     - L2 takes only L3 and one write before it
     - L2 reads a stale entry
     - A set has one invalid way. X's GetS allocates it, and Y's GetS to another line of the set reaches the bank three cycles after X. Y must find the set full and evict, never overwrite X's way. The test sweeps the gap from 0 to 4 cycles.
   * - ``bank_pipe_retry_without_count``
     - a retry always waits for the next release
     - deadlock
     - L1 sits in the victim buffer. C's GetS to L1 is in the pipeline when the victim release is issued, so it is retried. It must be replayed at once and complete.

Decisions
~~~~~~~~~

The models settle these points, which the specification must state.

* An agent stalls a snoop with the owner flag while it waits for data or a grant (IS_D, IM_D, SM_D). This includes the back-invalidation of an eviction, which carries the owner flag without the forward flag.
* An agent in IS_D that gets SnpInv without the owner flag answers RspIHitI at once. The data that arrives later serves the one access that waits for it and is then dropped.
* An agent in SM_D that gets SnpInv without the owner flag answers RspIHitSE and waits for data. Its GetM still carries the S flag, and the directory ends it with MemRd and grant M because the agent has left the sharer vector.
* An agent with a Put outstanding answers every snoop at once and never keeps a copy. With dirty data it forwards the data for SnpData and for SnpInv with the forward flag, and it keeps the data for memory's pull after SnpData or a back-invalidation. Its Put is then stale and gets PutAck alone.
* An E owner does not forward. It answers SnpData with RspSHitSE or RspIHitSE.
* When memory is slow, one agent can owe memory more than two writebacks of one line. Memory pulls them in order, and the MemWr must tell the agent which one it pulls.
* The pull is complete when the MemWr reaches memory, so a MemRd that arrives later returns the pulled data.
* Responses never wait and snoops wait only for the agent's stall. The models give every link an arbitrary delay, so every order of arrival is checked.
* In the model a tracker entry retires when its release is issued, and a request parked on the line is replayed behind the release and sees its write through the L3 bypass. The tracker retires the entry later, when the release's result is back, and only then wakes the parked request. The model does not check that later order.
* A retry that reaches the tracker in the cycle in which a release is issued counts that release. Up to four releases can be issued between a lookup's issue and its retry in the model's timing, so the release count must not wrap within that interval.
* The address match of a new request ignores an entry that retires in the same cycle. Two requests to one line that arrive in one cycle are ordered, and the second parks behind the first.
* The victim is the lowest invalid way, else the first way that is not busy, counting from a pointer of the bank that moves past each victim, and it takes the lowest free victim entry. Evict slot releases go ahead of entry releases, in the order given under Retries and releases.
* A request lookup cannot meet a busy entry, because requests to a line with a live entry are parked. The bank may treat it as an error.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one line, three agents and memory queues of two entries, against four in the design. It omits uncorrectable entries, bias, the two homes, configuration and BIST, and it never uses CmpS or CmpE. Agents never drop a line silently and never send GetM from E. The data network, the completion channel and the snoop channel hold one message per agent, which the checks show is never exceeded for one line.

The pipeline model has one set and two agents, each with one request outstanding, so tracker entries never run out and dispatch credits are not modelled. Releases and replays are issued as soon as they are ready, where the tracker picks them two cycles ahead of the lookup register. An evict slot sends all of its back-invalidations when its victim leaves L3, where the tracker sends one a cycle, and every victim in the model has a holder, so a slot loaded with an empty holder vector never occurs. Snoop responses reach the tracker in the cycle the agent answers, and grants take effect when the result leaves L3 or the tracker finishes, because message races are the first model's job. Every owner is taken as dirty. The model evicts the lowest way that is not busy, where the bank counts from its pointer. Egress credits are always available, and the bank's own MemRd and MemWr are not modelled. The release count is modelled as a flag set on every request lookup in flight when a release is issued. ECC, uncorrectable entries, initialization, BIST and the L1 set compare (there is one set) are left out. With two ways, or with three lines, the liveness proof took longer than five minutes (13 minutes with three lines), so those two runs check safety and deadlock only, with one arrival a cycle. Liveness and two arrivals in one cycle are checked with one way and two lines.
