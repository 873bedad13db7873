Directory slice interface
=========================

This is what the directory slice (``dir_slice``) shows at its pins and registers. A testbench that drives the six channels and reads the registers can check every rule here without looking inside. The sizes and encodings are those of ``rtl/dir_pkg.sv``. The design behind them is described in the specification (``doc/plan.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock, 1.176 ns in functional operation and BIST, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``hreq_valid``, ``hreq_flit``
     - in
     - 1, 80
     - host request channel
   * - ``hreq_credit``
     - out
     - 1
     - credit return for ``hreq``
   * - ``dreq_valid``, ``dreq_flit``
     - in
     - 1, 80
     - device request channel
   * - ``dreq_credit``
     - out
     - 1
     - credit return for ``dreq``
   * - ``srsp_valid``, ``srsp_flit``
     - in
     - 1, 40
     - snoop response channel
   * - ``srsp_credit``
     - out
     - 1
     - credit return for ``srsp``
   * - ``cmp_valid``, ``cmp_flit``
     - out
     - 1, 48
     - completion channel
   * - ``cmp_credit``
     - in
     - 1
     - credit return from the completion receiver
   * - ``snp_valid``, ``snp_flit``
     - out
     - 1, 72
     - snoop channel
   * - ``snp_credit``
     - in
     - 1
     - credit return from the snoop receiver
   * - ``mreq_valid``, ``mreq_flit``
     - out
     - 1, 64
     - memory request channel
   * - ``mreq_credit``
     - in
     - 1
     - credit return from the memory request receiver
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - 1 throughout scan test, 0 otherwise
   * - ``scan_in``
     - in
     - 52
     - chain inputs: bank b on bits 6b to 6b+5, tracker on 24 to 39, top on 40 to 51
   * - ``scan_out``
     - out
     - 52
     - chain outputs, numbered as ``scan_in``

Channels and credits
--------------------

Every channel is a credit link. The sender drives ``valid`` with a flit for one cycle for each flit, and only while it holds a credit, which the flit spends. The receiver takes every flit that is offered, since the credit guarantees it room. It returns a credit as a one-cycle pulse on ``credit`` for each flit it has freed, at most one a cycle. The slice frees an input flit when dispatch takes it out of the channel's buffer, not when the flit arrives.

.. list-table::
   :header-rows: 1

   * - direction
     - credits after reset
   * - ``hreq``, ``dreq``, ``srsp`` (senders outside)
     - the sender starts with ``INPUT_CREDITS`` = 8 for each channel
   * - ``cmp``, ``snp``, ``mreq`` (slice sends)
     - the slice starts with ``OUTPUT_CREDITS`` = 8 for each channel, so each receiver must have room for 8 flits

Reset
-----

The slice has one clock domain and one reset. ``rst_n`` must change only on a ``clk`` edge and stay low for at least ``RESET_MIN_CYCLES`` = 8 cycles, with the clock running. Every ``valid`` and ``credit`` output comes from a flop that ``rst_n`` resets directly.

.. list-table::
   :header-rows: 1

   * - when
     - what the pins show
   * - from the first edge that samples ``rst_n`` low
     - every ``valid`` and ``credit`` output is 0, flits offered to the slice are dropped, and incoming credit pulses are ignored
   * - the first cycle in which ``rst_n`` is high
     - a flit offered on any input channel is taken, and the slice holds ``OUTPUT_CREDITS`` for each output channel
   * - after that, until the directory is initialized
     - the slice takes up to 8 flits on each input channel into its buffers, sends nothing and returns no credit
   * - about 132 cycles after ``rst_n`` rises
     - the banks have written every entry invalid, and the slice serves the buffered flits in arrival order

A reset drops every transaction in flight without an answer, clears all credits, counters and registers to their reset values, and leaves every directory entry invalid. It is meant as a reset of the whole coherent system, after which no agent holds a line of this slice and the slice's channel partners have been reset too.

No port accepts a transfer while the logic behind it is in reset. Behind each input port are its capture register and buffer, which are reset by ``rst_n`` itself. They leave reset in the same cycle as the port and can take a flit in the first cycle after reset. Dispatch, the tracker and the banks lie behind the buffers. They leave reset up to three cycles later and then initialize the directory, and dispatch takes nothing from the buffers until then. A flit that arrives early waits in its buffer, and the sender can't overrun it because it holds only 8 credits. Snoop responses wait in the same way. Nothing is sent while ``rst_n`` is low, because the output counters and valids are reset by it directly too. A low time under 8 cycles is outside this specification. The slice can then send flits of transactions from before the reset after ``rst_n`` has risen, and it can lose a request taken in the first cycles after it. Only a further reset of at least 8 cycles restores the behaviour above.

Flits
-----

Bit 0 is the least significant bit of each flit. Bits marked unused are ignored on inputs and 0 on outputs.

Request (``hreq``, ``dreq``, 80 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - [4:0]
     - opcode
     - request opcode
   * - [7:5]
     - cluster
     - the requester's cluster. The requester is agent {0, cluster} on ``hreq`` and {1, cluster} on ``dreq``
   * - [15:8]
     - transaction id
     - the requester's own id, returned in its completion or memory request
   * - [55:16]
     - line address
     - physical address bits 45 to 6
   * - [56]
     - S flag
     - set in a GetM from an agent that holds S. The slice does not use it to decide
   * - [79:57]
     - attributes
     - unused

Configuration packet (``hreq`` only, 80 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - [4:0]
     - opcode
     - CfgRd or CfgWr
   * - [7:5]
     - cluster
     - the requester's cluster
   * - [15:8]
     - transaction id
     - returned in the completion
   * - [31:16]
     - register address
     - byte address in the register map
   * - [63:32]
     - write data
     - for CfgWr
   * - [79:64]
     - unused
     -

Snoop response (``srsp``, 40 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - [3:0]
     - opcode
     - response opcode
   * - [7:4]
     - agent
     - the responder
   * - [14:8]
     - tracker tag
     - copied from the snoop
   * - [39:15]
     - unused
     -

Completion (``cmp``, 48 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - [3:0]
     - opcode
     - completion opcode
   * - [7:4]
     - destination
     - the requester's agent
   * - [15:8]
     - transaction id
     - the requester's id
   * - [47:16]
     - data
     - read data of a CfgData, 0 in every other completion

Snoop (``snp``, 72 bits)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - [3:0]
     - opcode
     - SnpData or SnpInv
   * - [7:4]
     - target
     - the agent snooped
   * - [47:8]
     - line address
     - physical address bits 45 to 6
   * - [54:48]
     - tracker tag
     - to be returned in the response
   * - [58:55]
     - requester
     - the agent that receives forwarded data, valid when bit 68 is set
   * - [66:59]
     - requester transaction id
     - valid when bit 68 is set
   * - [67]
     - owner
     - the target is the line's recorded owner
   * - [68]
     - forward
     - an owner with M data forwards it to the requester
   * - [71:69]
     - unused
     -

Memory request (``mreq``, 64 bits)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - function
   * - [2:0]
     - opcode
     - MemRd or MemWr
   * - [3]
     - home
     - 0 host memory, 1 device memory
   * - [43:4]
     - line address
     - physical address bits 45 to 6
   * - [47:44]
     - agent
     - MemRd: the agent that receives the data. MemWr: the agent whose dirty data memory pulls
   * - [55:48]
     - transaction id
     - MemRd: the requester's id. MemWr after a PutM: the PutM's id. Not defined for other MemWr
   * - [57:56]
     - grant
     - MemRd: the state granted with the data. Not defined for MemWr
   * - [58]
     - bias
     - MemRd: the line's new bias. Not defined for MemWr
   * - [63:59]
     - unused
     -

Encodings
---------

.. list-table::
   :header-rows: 1

   * - request opcode
     - value
   * - GetS
     - 0x01
   * - GetM
     - 0x02
   * - PutS
     - 0x03
   * - PutE
     - 0x04
   * - PutM
     - 0x05
   * - CfgRd
     - 0x10
   * - CfgWr
     - 0x11

Every other request opcode is unknown and answered with Err.

.. list-table::
   :header-rows: 1

   * - response opcode
     - value
     - the agent's line was
     - the agent's line is now
   * - RspIHitI
     - 0x1
     - not held
     - I
   * - RspIHitSE
     - 0x2
     - S or E, clean
     - I
   * - RspSHitSE
     - 0x3
     - S or E, clean
     - S
   * - RspSFwdM
     - 0x4
     - M, data forwarded to the requester
     - S, dirty data kept for memory
   * - RspIFwdM
     - 0x5
     - M, data forwarded if the snoop asked for it
     - I, dirty data kept for memory

.. list-table::
   :header-rows: 1

   * - completion opcode
     - value
     - meaning
   * - CmpM
     - 0x3
     - M granted without data, the requester already holds the data
   * - PutAck
     - 0x4
     - the Put is done
   * - CfgData
     - 0x5
     - configuration read data
   * - CfgAck
     - 0x6
     - configuration write done
   * - Err
     - 0x7
     - request refused

The values 0x1 (CmpS) and 0x2 (CmpE) are reserved, and this slice never sends them.

.. list-table::
   :header-rows: 1

   * - snoop opcode
     - value
     - the target must
   * - SnpData
     - 0x1
     - keep at most S, and forward M data to the requester when the forward flag is set
   * - SnpInv
     - 0x2
     - invalidate, and forward M data to the requester when the forward flag is set

.. list-table::
   :header-rows: 1

   * - memory opcode
     - value
   * - MemRd
     - 1
   * - MemWr
     - 2

.. list-table::
   :header-rows: 1

   * - state or grant
     - value
   * - I
     - 0
   * - S
     - 1
   * - E
     - 2
   * - M
     - 3

Agents, lines and tags
----------------------

An agent is 4 bits, {side, cluster}, side 0 for the host and 1 for the device. Agent ``a`` owns bit ``a`` of a sharer vector.

A line is device-homed when ``DEV_BASE <= line[39:8] <= DEV_LIMIT`` and host-homed otherwise. The line maps to bank ``line[1:0] ^ line[10:9]``, set ``line[8:2]`` and tag ``line[39:9]``.

A snoop carries a tracker tag, which its response must return. Tags 0 to ``TRACKER_ENTRIES`` - 1 (0 to 31) name tracker entries, and tag 64 + 4b + k names evict slot k of bank b. No other tag is used.

Coherent requests
-----------------

The slice decides each request from the directory entry of its line. A line with no entry counts as I. In the tables, R is the requester, O the recorded owner and V the sharer vector.

.. list-table::
   :header-rows: 1

   * - request
     - entry
     - the slice sends
     - entry afterwards
   * - GetS
     - I
     - MemRd, grant E
     - E, owner R
   * - GetS
     - S
     - MemRd, grant S
     - S, V + R
   * - GetS
     - E or M, O = R
     - MemRd, grant E
     - unchanged
   * - GetS
     - E or M, O != R
     - SnpData to O, owner and forward flags
     - see the snoop table
   * - GetM
     - I
     - MemRd, grant M
     - M, owner R
   * - GetM
     - S, V = {R}
     - CmpM
     - M, owner R
   * - GetM
     - S, other sharers
     - SnpInv to each agent in V - R, no flags
     - see the snoop table
   * - GetM
     - E or M, O = R
     - CmpM
     - M, owner R
   * - GetM
     - E or M, O != R
     - SnpInv to O, owner and forward flags
     - see the snoop table
   * - PutS
     - S, R in V
     - PutAck
     - S, V - R, or I when V - R is empty
   * - PutE
     - E or M, O = R
     - PutAck
     - I
   * - PutM
     - E or M, O = R
     - MemWr (agent R, the PutM's id) and PutAck
     - I
   * - any Put
     - any other
     - PutAck
     - unchanged

A MemRd goes to the memory of the line's home and carries R, R's transaction id, the grant and the line's new bias. The bias is 0 for a host-homed line. For a device-homed line it is 1 when no host agent is the owner or a sharer in the entry afterwards.

When snoops are needed, the slice sends one snoop a cycle and waits for every response. It then sends what the responses call for.

.. list-table::
   :header-rows: 1

   * - transaction
     - responses
     - the slice sends
     - entry afterwards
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
     - every response
     - CmpM if R was in V, else MemRd with grant M
     - M, owner R
   * - GetM, owner snooped
     - RspIFwdM
     - nothing, since the owner's data carries M
     - M, owner R
   * - GetM, owner snooped
     - RspIHitSE or RspIHitI
     - MemRd, grant M
     - M, owner R

The requester of a GetS that ends with a Fwd response receives its data from the owner with S. Any MemWr that a transaction sends leaves the ``mreq`` pins before any memory request of a later transaction to the same line.

Responses that do not fit
~~~~~~~~~~~~~~~~~~~~~~~~~

Every response that does not fit its snoop is counted in the tracker's unexpected response register (tracker offset 0x04).

.. list-table::
   :header-rows: 1

   * - response
     - handling
   * - tag names no live entry or evict slot, or the responder's answer is not awaited
     - ignored
   * - RspSHitSE or RspSFwdM to a SnpInv
     - taken as RspIHitSE or RspIFwdM
   * - RspSFwdM or RspIFwdM to a snoop without the owner flag, except in the fan-out after an uncorrectable entry
     - taken as RspSHitSE or RspIHitSE
   * - RspSFwdM or RspIFwdM after the transaction has already had a Fwd response
     - taken as RspSHitSE or RspIHitSE

A RspIFwdM to an owner SnpInv without the forward flag (an eviction) fits, and means that the owner had M, invalidated the line and keeps the data for memory.

Evictions
~~~~~~~~~

A GetS or GetM that misses in a full set evicts a valid way that has no transaction in flight. The choice among such ways is free. The slice back-invalidates every holder of the evicted line with SnpInv and without the forward flag, the owner with the owner flag and sharers without it. When the owner answers RspIFwdM, the slice sends MemWr (agent O). The evicted line's slot is freed only after every response is in and that MemWr has left the pins. Until then a request to the evicted line is held inside the slice, and it is then served as a request to a line in I.

Uncorrectable entries
~~~~~~~~~~~~~~~~~~~~~

When a GetS or GetM finds no matching way and a way of its set fails ECC beyond correction, the slice logs the error in the bank's registers and takes the line as held in M by an unknown agent. It snoops every agent except R, with SnpData for a GetS and SnpInv for a GetM, each with the forward flag and without the owner flag.

.. list-table::
   :header-rows: 1

   * - request
     - responses
     - the slice sends
     - entry afterwards
   * - GetS
     - RspSFwdM from agent A
     - MemWr (agent A)
     - S, R, A and every agent that answered with an S response
   * - GetS
     - RspIFwdM from agent A
     - MemWr (agent A)
     - S, R and every agent that answered with an S response
   * - GetS
     - no Fwd response, at least one RspSHitSE
     - MemRd, grant S
     - S, R and every agent that answered RspSHitSE
   * - GetS
     - only RspIHitSE and RspIHitI
     - MemRd, grant E
     - E, owner R
   * - GetM
     - RspIFwdM from agent A
     - nothing
     - M, owner R
   * - GetM
     - no Fwd response
     - MemRd, grant M
     - M, owner R

The new entry replaces the lowest-numbered failing way. The line that way held is no longer tracked, and its holders can end up with copies that the directory does not know of. Software must treat an uncorrectable error as fatal for the slice. A Put that matches no good way of a set with an uncorrectable way gets PutAck and writes nothing. A Put that matches a good way is served as usual.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one line on one channel
     - served in arrival order. The second starts after the first has released its tracker entry. A MemWr of the first leaves before any memory request of the second, but a completion of the second may leave first
   * - two requests to one line on different channels
     - served one after the other, in either order. Each outcome follows the tables from the entry the other left
   * - two requests to different lines of one set
     - each sees the entry that the other wrote, in the order in which they reach the bank. Two misses take different ways
   * - a request to a set whose ways all have transactions in flight
     - held inside the slice until one of them finishes, then served
   * - two requests to one bank in one cycle
     - one is taken that cycle and the other a cycle later, in either order
   * - two requests to different banks in one cycle
     - both taken in that cycle while the tracker has two free entries
   * - a Put from an agent that is being snooped for that line
     - the agent answers the snoop from the state it is leaving. The Put is then served from the entry the snoop left, which no longer names the agent, so it gets PutAck and changes nothing
   * - a Put served before another agent's request to its line
     - the request sees the line without the agent. On one channel a Put that arrived first is served first, and across channels the order is free
   * - a request to a line that is being evicted
     - held inside the slice until the eviction has finished, then served as a request to a line in I
   * - a snoop response and new requests in one cycle
     - the response is taken at once and does not wait for a request
   * - a configuration packet and a coherent request on ``hreq``
     - served in arrival order. A request behind a write to ``DEV_BASE`` or ``DEV_LIMIT`` is homed by the new value
   * - a configuration write and a request on ``dreq``
     - order free. A request sent after the write's CfgAck has arrived sees the new value
   * - completions and memory requests of different transactions
     - order free, except that for one line the MemWr of a transaction leaves before any memory request of a later one
   * - a BIST start and coherent requests
     - see BIST below

Configuration
-------------

CfgRd and CfgWr packets arrive on ``hreq``. The slice serves one at a time, in arrival order with the rest of the host channel, and answers each with one completion to agent {0, cluster} with the packet's transaction id. Configuration packets take no tracker entry. A CfgRd of a mapped address gets CfgData with the register's value. A CfgWr of a mapped address gets CfgAck once the register has been written. An address that is not mapped gets Err, for reads and writes alike.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
     - reset
     - function
   * - 0x0004
     - ``DEV_BASE``
     - read, write
     - 0xFFFFFFFF
     - lowest device-homed value of ``line[39:8]``
   * - 0x0008
     - ``DEV_LIMIT``
     - read, write
     - 0x00000000
     - highest device-homed value of ``line[39:8]``
   * - 0x0010
     - ``BIST_CTRL``
     - write
     - 0
     - writing 1 to bit 0 starts BIST. Reads 0
   * - 0x0014
     - ``BIST_STATUS``
     - read
     - 0
     - [0] busy, [1] done, [2] some macro failed
   * - 0x0018
     - ``BIST_FAIL0``
     - read
     - 0
     - fail bits of macros 0 to 31
   * - 0x001C
     - ``BIST_FAIL1``
     - read
     - 0
     - [1:0] fail bits of macros 32 and 33
   * - 0x0020
     - ``BIST_CYCLES``
     - read
     - 0
     - [15:0] cycles from the start of the last run to its end, stopping at 0xFFFF
   * - 0x1000 + 0x100 x b
     - bank b registers
     -
     -
     - b = 0 to 3, offsets below
   * - 0x1400
     - tracker registers
     -
     -
     - offsets below

With the reset values every line is host-homed until software sets both registers. A write to a read-only slice register gets CfgAck and changes nothing. Any address from 0x1000 to 0x14FF reaches a partition, which decodes bits [7:0]. Inside a partition an offset that is not listed reads 0 and ignores writes. Every other address outside the table is not mapped.

.. list-table::
   :header-rows: 1

   * - bank offset
     - access
     - function
   * - 0x00
     - read
     - count of corrected ECC errors, one for each way corrected in a lookup
   * - 0x04
     - read
     - count of uncorrectable ECC errors, one for each failing way found in a lookup
   * - 0x08
     - read
     - last uncorrectable error: [6:0] set, [7] home, [9:8] way (the lowest failing way of the lookup), [31] valid
   * - 0x0C
     - read, write
     - ECC injection. Writing 1 flips data bit 0 and writing 3 flips data bits 0 and 1 of the next entry that a lookup writes in the bank (the initialization and the march take none), after encoding. It clears itself after that write. Other values are reserved. A read returns the armed value in [1:0] until it is used
   * - 0x10
     - read
     - status: [0] ``init_done``, [1] ``bist_active``

.. list-table::
   :header-rows: 1

   * - tracker offset
     - access
     - function
   * - 0x00
     - read
     - number of live tracker entries
   * - 0x04
     - read
     - count of unexpected snoop responses
   * - 0x08
     - read
     - status: [0] idle, [1] ``bist_active``. Idle means no live entry, evict slot or flit inside the tracker. Flits already in the top's egress queues are not counted

Counters start at 0 after reset. A correctable error is corrected in every lookup that reads it, and the corrected entry is written back only when the lookup writes that way. The same error can therefore be counted more than once.

BIST
----

A CfgWr of 1 to bit 0 of ``BIST_CTRL`` starts BIST, and busy is set at once. A start while busy is ignored. BIST clears the directory, so software may start it only while no agent caches a line homed in this slice or has a GetS or GetM outstanding for one.

The march starts once every transaction in flight has finished. It tests all 34 macros at once, and the directory is then initialized again. Busy falls and done rises when the initialization ends, and ``BIST_CYCLES`` then holds the length of the run from the start to that point. On an idle slice a run takes less than 4,000 cycles. Done stays set and the fail bits keep their values until the next start or reset. The fail bits are cleared when the march starts.

.. list-table::
   :header-rows: 1

   * - macro number
     - macro
     - fail bit
   * - 8b + 4s + w
     - bank b, sub-table s (0 host, 1 device), way w
     - ``BIST_FAIL0`` bit 8b + 4s + w
   * - 32
     - tracker host payload SRAM
     - ``BIST_FAIL1`` bit 0
   * - 33
     - tracker device payload SRAM
     - ``BIST_FAIL1`` bit 1

From the start until busy falls, every coherent request that dispatch takes gets Err and leaves the directory alone. Configuration packets are served as usual, and snoop responses are taken. On ``hreq`` every coherent request behind the starting write gets Err. On ``dreq`` a request sent after the write's CfgAck has arrived gets Err, and one sent earlier may be served or refused. Requests that were taken before the start finish normally. The march does not wait for the Err and configuration completions that are queued for ``cmp``, and a steady stream of refused requests can't hold it off.

Errors
------

.. list-table::
   :header-rows: 1

   * - error
     - the slice sends
     - recorded in
   * - unknown opcode on ``hreq`` or ``dreq``
     - Err to the requester
     - nothing
   * - CfgRd or CfgWr on ``dreq``
     - Err to the requester
     - nothing
   * - configuration address not mapped
     - Err to the requester
     - nothing
   * - coherent request from a BIST start until busy falls
     - Err to the requester, directory untouched
     - nothing
   * - correctable ECC error
     - the normal outcome, from the corrected entry
     - bank offset 0x00
   * - uncorrectable ECC error
     - snoops to every agent but the requester, as above
     - bank offsets 0x04 and 0x08
   * - snoop response that does not fit
     - nothing, handled as in the table above
     - tracker offset 0x04
   * - GetS from the line's recorded owner
     - MemRd with grant E, entry unchanged
     - nothing
   * - Put for a line that the entry does not give the agent
     - PutAck, entry unchanged
     - nothing, since it is a normal race

An Err carries the destination and transaction id of the refused request, and its data field is 0.
