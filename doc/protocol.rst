Directory protocol and partition interfaces
===========================================

This page fixes the protocol decisions and the interfaces between the top, the tracker and the banks. Encodings, field positions and sizes are in ``rtl/dir_pkg.sv`` and are not repeated here. Requester R, recorded owner O, sharer vector V.

Agents and homes
----------------

An agent is 4 bits, {side, cluster}. Requests on ``hreq`` come from side 0 and requests on ``dreq`` from side 1, so the ingress forms the agent from the channel and the flit's 3-bit cluster. A line is device-homed when ``DEV_BASE <= line[39:8] <= DEV_LIMIT`` and host-homed otherwise. Each bank holds the two homes in separate sub-tables. The bank is ``line[1:0] ^ line[10:9]``, the set is ``line[8:2]`` and the tag is ``line[39:9]``.

Bank decisions
--------------

The bank decides at L2 from the request and the entry it finds (a miss counts as I). It writes the final stable state at once. When snoops are needed it also sets busy, and the tracker corrects the entry in its release.

.. list-table::
   :header-rows: 1

   * - request
     - entry
     - result
     - entry written at L2
   * - GetS
     - I or miss
     - MemRd, grant E
     - E, owner R
   * - GetS
     - S
     - MemRd, grant S
     - S, V + R
   * - GetS
     - E or M, O = R
     - MemRd, grant E (agent error, logged)
     - unchanged
   * - GetS
     - E or M, O != R
     - SnpData to O, owner flag, forward flag
     - S, {O, R}, busy
   * - GetM
     - I or miss
     - MemRd, grant M
     - M, owner R
   * - GetM
     - S, V = {R}
     - CmpM
     - M, owner R
   * - GetM
     - S, other sharers
     - SnpInv to V - R, no forward flag
     - M, owner R, busy
   * - GetM
     - E or M, O = R
     - CmpM
     - M, owner R
   * - GetM
     - E or M, O != R
     - SnpInv to O, owner flag, forward flag
     - M, owner R, busy
   * - PutS
     - S, R in V
     - PutAck
     - S, V - R (I when V - R is empty)
   * - PutE
     - E or M, O = R
     - PutAck
     - I
   * - PutM
     - E or M, O = R
     - MemWr (agent R, R's transaction) and PutAck
     - I
   * - any Put
     - otherwise (stale)
     - PutAck
     - unchanged

A miss of GetS or GetM allocates a way: an invalid way first, else a valid way that is not busy, which is evicted. A Put never allocates.

After the snoops the tracker finishes the transaction and releases the entry.

.. list-table::
   :header-rows: 1

   * - transaction
     - responses
     - tracker sends
     - release writes
   * - GetS, owner snooped
     - RspSFwdM
     - MemWr (agent O)
     - S, {O, R}
   * - GetS, owner snooped
     - RspIFwdM
     - MemWr (agent O)
     - S, {R}
   * - GetS, owner snooped
     - RspSHitSE
     - MemRd, grant S
     - S, {O, R}
   * - GetS, owner snooped
     - RspIHitSE or RspIHitI
     - MemRd, grant E
     - E, owner R
   * - GetM, sharers snooped
     - all responses in
     - CmpM if R was in V, else MemRd grant M
     - M, owner R
   * - GetM, owner snooped
     - RspIFwdM
     - nothing (the owner's data carries M)
     - M, owner R
   * - GetM, owner snooped
     - RspIHitSE or RspIHitI
     - MemRd, grant M
     - M, owner R

A response that does not fit the snoop (an S response to SnpInv, a Fwd response from an agent that was not the owner, a response with no live tag) is counted in the tracker's error register, and an S response to SnpInv is taken as its I form.

Evictions
---------

An evicted valid entry goes to a free victim entry k of its bank and to evict slot k of that bank in the tracker (tracker tag 64 + 4 x bank + k). The slot sends SnpInv, without the forward flag, to every holder (the owner with the owner flag). A holder that had M answers RspIFwdM and keeps its data, and the slot then sends MemWr (agent O). When every response is in and any MemWr has left the pins, the slot issues a victim release, which frees victim entry k. While a line is in the victim buffer, every request to it is retried.

Retries and releases
--------------------

A lookup is a retry, with no write, when it must allocate and every way of the set is busy, when its line is in the victim buffer, or when it must evict and no victim entry is free. The victim compare and the free count include the insertion and the removal that the lookup in L3 is making. The tracker counts the releases it issues to each bank and keeps the count with each lookup. A retry replays at once when the count has moved since its issue, and otherwise at the next release to that bank. The tracker issues to each bank one lookup a cycle: releases first, then replays, then new requests.

Uncorrectable entries
---------------------

When a GetS or GetM finds no matching way and some way of the set fails ECC beyond correction, the error is logged and the line is taken as held in M by an unknown agent. The bank returns a snoop result with the uncorrectable flag, and the tracker sends SnpInv (GetM) or SnpData (GetS) to every agent except R, with the forward flag and without the owner flag. The owner flag is left off because an agent whose own request to the line is parked behind this transaction would stall an owner snoop, and neither transaction could finish. If an agent forwards data, the transaction ends as for an owner snoop; otherwise it ends with MemRd. The failing way is the one written. A Put that matches no good way of such a set gets PutAck and writes nothing, and a Put that matches a good way is served as usual.

Bias
----

A host-homed entry has bias 0. A device-homed entry has bias 1 while no host agent holds the line, and the bank recomputes it at every write. The new bias goes out in bit 58 of MemRd, so that a device agent knows when it may use its own memory without the host.

Partition interfaces
--------------------

Every partition output comes from a flop. The top only wires the partitions together and adds its own registers at its own units.

* Tracker to bank, one lookup a cycle (``lk_*``). ``lk_kind`` is request, release or victim release. A release names the line by its set and tag and carries the state, owner and sharers to write. A victim release names the victim entry in ``lk_ttag[1:0]``. The bank does not register the lookup. It goes through the BIST muxes to the SRAM read address in the same cycle (L0).
* Bank to tracker, at L3 (``rs_*``, ``vic_*``). ``rs_kind`` is done, snoop, retry, released or error. A snoop result gives the targets, the snoop opcode, the owner, the forward flag and the uncorrectable flag, and the entry written at L2. ``vic_*`` hands an evicted entry to an evict slot in the same cycle as the result that evicted it, and ``vic_sharers`` carries the victim's holders (its sharers, or the owner's bit for an E or M line).
* Bank to egress, at L3 (``cmp_*``, ``mreq_*``), complete flits.
* Tracker and egress credits. The tracker keeps a counter for each bank's completion queue and memory queue, reset to ``BANK_QUEUE_DEPTH``. A request lookup takes one of each, and the egress returns one for each flit that leaves. When the result comes back the top reports which of the two the bank used (``bank_cmp_used``, ``bank_mreq_used``), and the tracker gives back the other.
* Dispatch to tracker, two lanes, lane 0 host and lane 1 device. ``entry_credit`` returns the number of entries freed in a cycle, and dispatch keeps a counter reset to ``TRACKER_ENTRIES``. A request in lane 0 keeps its payload in the host payload SRAM and one in lane 1 in the device SRAM, at the entry's index.
* Tracker egress queues for snoops, completions and memory requests, each with credits from the egress. A memory request carries its tracker tag beside the flit, and the egress reports each MemWr of the tracker as it leaves the pins (``memwr_sent``).
* Configuration bus: the top sends one access at a time to one partition (``cfg_valid`` is per partition) and waits for ``cfg_rvalid``, which every partition gives exactly two cycles after ``cfg_valid``, for writes too.
* BIST: ``bist_mode`` is registered in each partition as ``bist_active``, which selects the collar's inputs at every SRAM pin. The command (``bist_valid``, ``bist_write``, ``bist_addr``, ``bist_data``) is a registered broadcast from the top and reaches the SRAM pins in its own cycle. Read data is compared in the next cycle against the background that the read expected, and the collar keeps a sticky fail bit for each macro. The tracker ignores commands with ``bist_addr[6]`` set. The fail bits are cleared when ``bist_mode`` rises. After ``bist_mode`` falls, each bank writes every entry invalid (128 cycles) and raises ``init_done``, which also follows reset.
* Reset: the top registers ``rst_n`` twice and hands it to the partitions, which register it once more. ``rst_n`` must stay low for at least ``RESET_MIN_CYCLES`` cycles.

Partition registers
-------------------

Each partition decodes ``cfg_addr`` (byte address). Unmapped addresses read 0 inside the partition. The top gives an Err completion for addresses that are unmapped in its own map.

.. list-table::
   :header-rows: 1

   * - partition
     - offset
     - register
   * - bank
     - 0x00
     - corrected ECC errors, count, read only
   * - bank
     - 0x04
     - uncorrectable ECC errors, count, read only
   * - bank
     - 0x08
     - last uncorrectable error: [6:0] set, [7] home, [9:8] way (the lowest failing way of the lookup), [31] valid
   * - bank
     - 0x0C
     - ECC injection: writing 1 flips data bit 0 and writing 3 flips data bits 0 and 1 of the next entry that a lookup writes (the initialization and the march take none), after encoding. It clears itself, and a read returns the armed value until it is used
   * - bank
     - 0x10
     - status: [0] init_done, [1] bist_active
   * - tracker
     - 0x00
     - live entries
   * - tracker
     - 0x04
     - unexpected responses, count
   * - tracker
     - 0x08
     - status: [0] idle, [1] bist_active

Slice registers
---------------

.. list-table::
   :header-rows: 1

   * - address
     - register
   * - 0x0004
     - DEV_BASE, reset 0xFFFFFFFF
   * - 0x0008
     - DEV_LIMIT, reset 0
   * - 0x0010
     - BIST_CTRL: writing 1 to bit 0 starts BIST
   * - 0x0014
     - BIST_STATUS: [0] busy, [1] done, [2] any macro failed
   * - 0x0018
     - BIST_FAIL0: fail bits of macros 0 to 31
   * - 0x001C
     - BIST_FAIL1: fail bits of macros 32 and 33
   * - 0x0020
     - BIST_CYCLES: cycles from the start of the last run to its end
   * - 0x1000 + 0x100 x b
     - bank b registers
   * - 0x1400
     - tracker registers

Macro b x 8 + s x 4 + w is bank b, sub-table s (0 host, 1 device), way w. Macros 32 and 33 are the tracker's host and device payload SRAMs.

BIST start
----------

A write of 1 to BIST_CTRL bit 0 makes BIST busy at once. From then until the initialization after the march ends, coherent requests get Err at dispatch and configuration packets are served. The march starts once the tracker is idle and the egress queues of the banks and the tracker are empty. The top's own completion queue (configuration and Err) is not waited for.
