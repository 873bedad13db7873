// Shared sizes, opcodes and flit layouts of the directory slice
package dir_pkg;

  // Sizes
  localparam int TRACKER_ENTRIES = 32;
  localparam int BANKS = 4;
  localparam int WAYS = 4;
  localparam int SETS = 128;
  localparam int AGENTS = 16;
  localparam int VICTIM_ENTRIES = 4;
  localparam int INPUT_CREDITS = 8;
  localparam int OUTPUT_CREDITS = 8;
  localparam int MACROS = 34;
  localparam int BANK_QUEUE_DEPTH = 8;
  localparam int TRACKER_QUEUE_DEPTH = 4;
  localparam int RESET_MIN_CYCLES = 8;

  // Scan chains of each level, set from the flop counts after synthesis
  localparam int BANK_SCAN_CHAINS = 6;
  localparam int TRACKER_SCAN_CHAINS = 16;
  localparam int TOP_SCAN_CHAINS = 12;
  localparam int SLICE_SCAN_CHAINS = BANKS * BANK_SCAN_CHAINS + TRACKER_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // Field widths
  localparam int LINE_W = 40;
  localparam int SET_W = 7;
  localparam int TAG_W = 31;
  localparam int AGENT_W = 4;
  localparam int TXN_W = 8;
  localparam int TTAG_W = 7;

  // Channel widths
  localparam int REQ_FLIT_W = 80;
  localparam int RSP_FLIT_W = 40;
  localparam int CMP_FLIT_W = 48;
  localparam int SNP_FLIT_W = 72;
  localparam int MREQ_FLIT_W = 64;

  // Request flit fields (hreq, dreq)
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_CLUSTER_LSB = 5;
  localparam int REQ_TXN_LSB = 8;
  localparam int REQ_LINE_LSB = 16;
  localparam int REQ_ATTR_LSB = 56;
  localparam int REQ_SFLAG_BIT = 56;
  localparam int CFG_ADDR_LSB = 16;
  localparam int CFG_DATA_LSB = 32;

  // Snoop response flit fields
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_AGENT_LSB = 4;
  localparam int RSP_TTAG_LSB = 8;

  // Completion flit fields
  localparam int CMP_OPCODE_LSB = 0;
  localparam int CMP_DEST_LSB = 4;
  localparam int CMP_TXN_LSB = 8;
  localparam int CMP_DATA_LSB = 16;

  // Snoop flit fields
  localparam int SNP_OPCODE_LSB = 0;
  localparam int SNP_TARGET_LSB = 4;
  localparam int SNP_LINE_LSB = 8;
  localparam int SNP_TTAG_LSB = 48;
  localparam int SNP_REQ_AGENT_LSB = 55;
  localparam int SNP_REQ_TXN_LSB = 59;
  localparam int SNP_OWNER_BIT = 67;
  localparam int SNP_FORWARD_BIT = 68;

  // Memory request flit fields
  localparam int MREQ_OPCODE_LSB = 0;
  localparam int MREQ_HOME_BIT = 3;
  localparam int MREQ_LINE_LSB = 4;
  localparam int MREQ_AGENT_LSB = 44;
  localparam int MREQ_TXN_LSB = 48;
  localparam int MREQ_GRANT_LSB = 56;
  localparam int MREQ_BIAS_BIT = 58;

  // Request opcodes (5 bits on the pins)
  localparam logic [4:0] OP_GETS = 5'h01;
  localparam logic [4:0] OP_GETM = 5'h02;
  localparam logic [4:0] OP_PUTS = 5'h03;
  localparam logic [4:0] OP_PUTE = 5'h04;
  localparam logic [4:0] OP_PUTM = 5'h05;
  localparam logic [4:0] OP_CFGRD = 5'h10;
  localparam logic [4:0] OP_CFGWR = 5'h11;

  // Coherent request kinds inside the slice (3 bits)
  localparam logic [2:0] REQ_GETS = 3'd1;
  localparam logic [2:0] REQ_GETM = 3'd2;
  localparam logic [2:0] REQ_PUTS = 3'd3;
  localparam logic [2:0] REQ_PUTE = 3'd4;
  localparam logic [2:0] REQ_PUTM = 3'd5;

  // Snoop response opcodes
  localparam logic [3:0] RSP_IHITI = 4'h1;
  localparam logic [3:0] RSP_IHITSE = 4'h2;
  localparam logic [3:0] RSP_SHITSE = 4'h3;
  localparam logic [3:0] RSP_SFWDM = 4'h4;
  localparam logic [3:0] RSP_IFWDM = 4'h5;

  // Completion opcodes
  localparam logic [3:0] CMP_CMPS = 4'h1;
  localparam logic [3:0] CMP_CMPE = 4'h2;
  localparam logic [3:0] CMP_CMPM = 4'h3;
  localparam logic [3:0] CMP_PUTACK = 4'h4;
  localparam logic [3:0] CMP_CFGDATA = 4'h5;
  localparam logic [3:0] CMP_CFGACK = 4'h6;
  localparam logic [3:0] CMP_ERR = 4'h7;

  // Snoop opcodes
  localparam logic [3:0] SNP_DATA = 4'h1;
  localparam logic [3:0] SNP_INV = 4'h2;

  // Memory request opcodes
  localparam logic [2:0] MEM_RD = 3'd1;
  localparam logic [2:0] MEM_WR = 3'd2;

  // Stable directory states and granted states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_M = 2'd3;

  // Directory entry, 57 data bits
  localparam int ENTRY_W = 57;
  localparam int ENTRY_TAG_LSB = 0;
  localparam int ENTRY_STATE_LSB = 31;
  localparam int ENTRY_OWNER_LSB = 33;
  localparam int ENTRY_SHARERS_LSB = 37;
  localparam int ENTRY_BIAS_BIT = 53;
  localparam int ENTRY_BUSY_BIT = 54;
  localparam int CHECK_W = 7;

  // Lookup kinds, tracker to bank
  localparam logic [1:0] LK_REQUEST = 2'd0;
  localparam logic [1:0] LK_RELEASE = 2'd1;
  localparam logic [1:0] LK_VICTIM_RELEASE = 2'd2;

  // Result kinds, bank to tracker
  localparam logic [2:0] RS_DONE = 3'd0;
  localparam logic [2:0] RS_SNOOP = 3'd1;
  localparam logic [2:0] RS_RETRY = 3'd2;
  localparam logic [2:0] RS_RELEASED = 3'd3;
  localparam logic [2:0] RS_ERROR = 3'd4;

  // Tracker tags: entries below 64, evict slots at 64 + 4 * bank + slot
  localparam logic [6:0] TTAG_EVICT_BASE = 7'd64;

  // Line address split: set above the two low bits, tag above the set,
  // bank from an XOR fold of the two low bits with the two low tag bits
  function automatic logic [1:0] bank_of(input logic [LINE_W-1:0] line);
    bank_of = line[1:0] ^ line[10:9];
  endfunction

  function automatic logic [SET_W-1:0] set_of(input logic [LINE_W-1:0] line);
    set_of = line[8:2];
  endfunction

  function automatic logic [TAG_W-1:0] tag_of(input logic [LINE_W-1:0] line);
    tag_of = line[39:9];
  endfunction

  function automatic logic [LINE_W-1:0] line_of(input logic [1:0] bank, input logic [SET_W-1:0] set, input logic [TAG_W-1:0] tag);
    line_of = {tag, set, bank ^ tag[1:0]};
  endfunction

endpackage
