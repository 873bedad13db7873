// End of a snooped transaction. Once every response is in, an entry sends
// its completion or memory request from its payload word and the responses
// it collected, and an evict slot whose owner held dirty data sends its
// MemWr. One transaction is finished at a time. A slot reads no payload, so
// its MemWr goes straight to the send register.
module txn_finish
  import dir_pkg::*;
  import tracker_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Entries with all responses in
  input  logic [ENTRIES-1:0]                   want_finish,
  input  logic [ENTRIES-1:0]                   entry_lane,
  input  logic [ENTRIES-1:0][AGENTS-1:0]       entry_vector,
  input  logic [ENTRIES-1:0][AGENT_W-1:0]      entry_owner,
  input  logic [ENTRIES-1:0]                   entry_invalidate,
  input  logic [ENTRIES-1:0]                   entry_forwarded,
  input  logic [ENTRIES-1:0]                   entry_completion_only,
  input  logic [ENTRIES-1:0]                   entry_owner_kept,
  input  logic [ENTRIES-1:0]                   entry_uncorrectable,

  // Evict slots with a MemWr to send
  input  logic [SLOTS-1:0]                     slot_want_finish,
  input  logic [SLOTS-1:0][AGENT_W-1:0]        slot_owner,
  input  logic [SLOTS-1:0][LINE_W-1:0]         slot_line,
  input  logic [SLOTS-1:0]                     slot_home,

  output logic                                 entry_take,
  output logic [SLOTS-1:0]                     slot_take,
  output logic [INDEX_W-1:0]                   take_index,
  output logic                                 entry_sent,
  output logic                                 slot_sent,
  output logic [INDEX_W-1:0]                   sent_index,
  output logic                                 sent_memwr,

  // Payload read
  output logic                                 read_wanted,
  output logic                                 read_lane,
  output logic [INDEX_W-1:0]                   read_index,
  input  logic                                 read_grant,
  input  payload_t [1:0]                       read_data,

  // Completion and memory queues of the egress, and their credits from the
  // input register
  output logic                                 cmp_valid,
  output logic [CMP_FLIT_W-1:0]                cmp_flit,
  input  logic                                 cmp_credit,
  output logic                                 mreq_valid,
  output logic [MREQ_FLIT_W-1:0]               mreq_flit,
  output logic [TTAG_W-1:0]                    mreq_ttag,
  input  logic                                 mreq_credit,

  output logic                                 busy
);

  // Take stage
  logic [ENTRIES-1:0]                         entry_grant;
  logic [SLOTS-1:0]                           slot_grant;
  logic [INDEX_W-1:0]                         entry_grant_index;
  logic [SLOT_W-1:0]                          slot_grant_index;
  logic                                       pick;
  logic                                       pick_slot;
  logic                                       slot_load;
  logic                                       entry_pick;
  logic                                       take_valid;
  logic                                       take_lane;
  logic [INDEX_W-1:0]                         take_number;
  logic                                       take_go;
  logic [ENTRIES-1:0]                         take_onehot;
  logic [ENTRIES-1:0][AGENTS+AGENT_W+4:0]     entry_fields;
  logic [AGENTS+AGENT_W+4:0]                  entry_selected;
  logic [AGENTS-1:0]                          selected_owner;
  logic [AGENTS-1:0]                          selected_kept;

  // Payload stage
  logic                                       word_valid;
  logic                                       word_lane;
  logic [INDEX_W-1:0]                         word_index;
  logic [AGENTS-1:0]                          word_kept;
  logic [AGENT_W-1:0]                         word_owner;
  logic                                       word_invalidate;
  logic                                       word_forwarded;
  logic                                       word_completion_only;
  logic [SLOTS-1:0][AGENT_W+LINE_W:0]         slot_fields;
  logic [AGENT_W+LINE_W:0]                    slot_selected;
  logic [MREQ_FLIT_W-1:0]                     slot_flit;
  logic                                       build_cmp;
  logic                                       build_memwr;
  logic [MREQ_FLIT_W-1:0]                     build_flit;

  // Flit held for its credit
  logic                                       hold_valid;
  logic                                       hold_cmp;
  logic                                       hold_memwr;
  logic                                       hold_slot;
  logic [INDEX_W-1:0]                         hold_index;
  logic [MREQ_FLIT_W-1:0]                     hold_flit;
  logic [CREDIT_W-1:0]                        cmp_credits;
  logic [CREDIT_W-1:0]                        mreq_credits;
  logic                                       cmp_ok;
  logic                                       mreq_ok;
  logic                                       send;

  // Pick: evict slots first, entries in turn
  first_one #(
    .WIDTH (SLOTS)
  ) u_slot_first (
    .value (slot_want_finish),
    .first (slot_grant)
  );

  round_robin #(
    .WIDTH (ENTRIES)
  ) u_entry_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (want_finish & {ENTRIES{~(|slot_want_finish)}}),
    .advance (entry_pick),
    .grant   (entry_grant)
  );

  onehot_index #(
    .WIDTH   (ENTRIES),
    .INDEX_W (INDEX_W)
  ) u_entry_index (
    .onehot (entry_grant),
    .index  (entry_grant_index)
  );

  onehot_index #(
    .WIDTH   (SLOTS),
    .INDEX_W (SLOT_W)
  ) u_slot_index (
    .onehot (slot_grant),
    .index  (slot_grant_index)
  );

  // A credit pulse in the input register can be spent in the same cycle
  assign cmp_ok = (cmp_credits != '0) | cmp_credit;
  assign mreq_ok = (mreq_credits != '0) | mreq_credit;
  assign send = hold_valid & (hold_cmp ? cmp_ok : mreq_ok);
  assign pick_slot = |slot_want_finish;
  assign pick = ~take_valid & ~word_valid & (~hold_valid | send) & ((|slot_want_finish) | (|want_finish));
  assign slot_load = pick & pick_slot;
  assign entry_pick = pick & ~pick_slot;
  assign slot_take = slot_grant & {SLOTS{slot_load}};

  // Take
  assign take_go = take_valid & read_grant;
  assign entry_take = take_go;
  assign take_index = take_number;
  assign read_wanted = take_valid;
  assign read_lane = take_lane;
  assign read_index = take_number;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      take_onehot[i] = take_number == INDEX_W'(i);
      entry_fields[i] = {entry_vector[i], entry_owner[i], entry_invalidate[i], entry_forwarded[i],
                         entry_completion_only[i], entry_owner_kept[i], entry_uncorrectable[i]};
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_fields[s] = {slot_owner[s], slot_line[s], slot_home[s]};
    end
  end

  onehot_mux #(
    .COUNT (ENTRIES),
    .WIDTH (AGENTS + AGENT_W + 5)
  ) u_entry_fields (
    .select (take_onehot),
    .data   (entry_fields),
    .result (entry_selected)
  );

  onehot_mux #(
    .COUNT (SLOTS),
    .WIDTH (AGENT_W + LINE_W + 1)
  ) u_slot_fields (
    .select (slot_grant),
    .data   (slot_fields),
    .result (slot_selected)
  );

  // Agents that keep S: the snooped owner, or after an uncorrectable GetS
  // the agents collected in the vector
  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      selected_owner[a] = entry_selected[AGENT_W+4:5] == AGENT_W'(a);
    end
    if (entry_selected[0]) begin
      selected_kept = entry_selected[AGENTS+AGENT_W+4:AGENT_W+5];
    end else begin
      selected_kept = selected_owner & {AGENTS{entry_selected[1]}};
    end
  end

  // Payload word arrives: build the flit
  always_comb begin
    payload_t          word;
    logic [AGENTS/2-1:0] host_requester;
    logic [AGENTS/2-1:0] host_holders;
    logic              any_kept;

    word = read_data[word_lane];
    // Agents 0 to 7 are host agents
    for (int a = 0; a < AGENTS / 2; a++) begin
      host_requester[a] = word.agent == AGENT_W'(a);
    end
    any_kept = |word_kept;
    host_holders = word_kept[AGENTS/2-1:0] | host_requester;

    build_flit = '0;
    build_cmp = 1'b0;
    build_memwr = 1'b0;
    if (word_invalidate & word_completion_only) begin
      build_cmp = 1'b1;
      build_flit[CMP_OPCODE_LSB +: 4] = CMP_CMPM;
      build_flit[CMP_DEST_LSB +: AGENT_W] = word.agent;
      build_flit[CMP_TXN_LSB +: TXN_W] = word.txn;
    end else begin
      build_flit[MREQ_HOME_BIT] = word.home;
      build_flit[MREQ_LINE_LSB +: LINE_W] = word.line;
      build_flit[MREQ_TXN_LSB +: TXN_W] = word.txn;
      if (~word_invalidate & word_forwarded) begin
        // The forwarding owner keeps dirty data until memory pulls it
        build_memwr = 1'b1;
        build_flit[MREQ_OPCODE_LSB +: 3] = MEM_WR;
        build_flit[MREQ_AGENT_LSB +: AGENT_W] = word_owner;
      end else begin
        build_flit[MREQ_OPCODE_LSB +: 3] = MEM_RD;
        build_flit[MREQ_AGENT_LSB +: AGENT_W] = word.agent;
        if (word_invalidate) begin
          build_flit[MREQ_GRANT_LSB +: 2] = ST_M;
          build_flit[MREQ_BIAS_BIT] = word.home & word.agent[AGENT_W-1];
        end else begin
          build_flit[MREQ_GRANT_LSB +: 2] = any_kept ? ST_S : ST_E;
          build_flit[MREQ_BIAS_BIT] = word.home & ~(|host_holders);
        end
      end
    end
  end

  // MemWr of an evict slot
  always_comb begin
    slot_flit = '0;
    slot_flit[MREQ_OPCODE_LSB +: 3] = MEM_WR;
    slot_flit[MREQ_HOME_BIT] = slot_selected[0];
    slot_flit[MREQ_LINE_LSB +: LINE_W] = slot_selected[LINE_W:1];
    slot_flit[MREQ_AGENT_LSB +: AGENT_W] = slot_selected[AGENT_W+LINE_W:LINE_W+1];
  end

  assign busy = take_valid | word_valid | hold_valid | cmp_valid | mreq_valid;

  assign entry_sent = send & ~hold_slot;
  assign slot_sent = send & hold_slot;
  assign sent_index = hold_index;
  assign sent_memwr = hold_memwr;

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      word_valid <= 1'b0;
      hold_valid <= 1'b0;
      cmp_valid <= 1'b0;
      mreq_valid <= 1'b0;
      cmp_credits <= CREDIT_W'(TRACKER_QUEUE_DEPTH);
      mreq_credits <= CREDIT_W'(TRACKER_QUEUE_DEPTH);
    end else begin
      take_valid <= entry_pick | (take_valid & ~take_go);
      word_valid <= take_go;
      hold_valid <= word_valid | slot_load | (hold_valid & ~send);
      cmp_valid <= send & hold_cmp;
      mreq_valid <= send & ~hold_cmp;
      cmp_credits <= cmp_credits + CREDIT_W'(cmp_credit) - CREDIT_W'(send & hold_cmp);
      mreq_credits <= mreq_credits + CREDIT_W'(mreq_credit) - CREDIT_W'(send & !hold_cmp);
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (entry_pick) begin
      take_number <= entry_grant_index;
      take_lane <= |(entry_grant & entry_lane);
    end
    if (take_go) begin
      word_lane <= take_lane;
      word_index <= take_number;
      word_kept <= selected_kept;
      word_owner <= entry_selected[AGENT_W+4:5];
      word_invalidate <= entry_selected[4];
      word_forwarded <= entry_selected[3];
      word_completion_only <= entry_selected[2];
    end
    if (word_valid) begin
      hold_cmp <= build_cmp;
      hold_memwr <= build_memwr;
      hold_slot <= 1'b0;
      hold_index <= word_index;
      hold_flit <= build_flit;
    end
    if (slot_load) begin
      hold_cmp <= 1'b0;
      hold_memwr <= 1'b1;
      hold_slot <= 1'b1;
      hold_index <= INDEX_W'(slot_grant_index);
      hold_flit <= slot_flit;
    end
    if (send & hold_cmp) begin
      cmp_flit <= hold_flit[CMP_FLIT_W-1:0];
    end
    if (send & ~hold_cmp) begin
      mreq_flit <= hold_flit;
      mreq_ttag <= hold_slot ? (TTAG_EVICT_BASE | TTAG_W'(hold_index[SLOT_W-1:0])) : TTAG_W'(hold_index);
    end
  end

endmodule
