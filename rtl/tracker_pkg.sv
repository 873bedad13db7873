// Sizes and word layouts used inside the tracker partition
package tracker_pkg;

  import dir_pkg::*;

  // Entry and evict slot indices
  localparam int INDEX_W = 6;
  localparam int SLOTS = BANKS * VICTIM_ENTRIES;
  localparam int SLOT_W = 4;
  localparam int ACK_W = 5;

  // A retry is checked at most four releases after its lookup, so three bits
  // of release count never wrap within that window.
  localparam int RELEASE_COUNT_W = 3;

  // Credit counters of the bank queues and of the tracker's own queues
  localparam int BANK_CREDIT_W = $clog2(BANK_QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(TRACKER_QUEUE_DEPTH + 1);

  // Payload word, one per entry, in the SRAM of the entry's lane
  localparam int PAYLOAD_W = 56;

  typedef struct packed {
    logic [AGENT_W-1:0] agent;
    logic [TXN_W-1:0]   txn;
    logic [2:0]         kind;
    logic               home;
    logic [LINE_W-1:0]  line;
  } payload_t;

  // Lookup register contents, one per bank
  typedef struct packed {
    logic [1:0]         kind;
    logic [TTAG_W-1:0]  ttag;
    logic               home;
    logic [SET_W-1:0]   set;
    logic [TAG_W-1:0]   tag;
    logic [2:0]         req;
    logic [AGENT_W-1:0] agent;
    logic [TXN_W-1:0]   txn;
    logic [1:0]         state;
    logic [AGENT_W-1:0] owner;
    logic [AGENTS-1:0]  sharers;
  } lookup_t;

endpackage
