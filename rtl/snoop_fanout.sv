// Snoop fan-out. Entries and evict slots that hold a target vector are taken
// one at a time. An entry reads its payload word for the line and the
// requester, and the job then sends one snoop a cycle, lowest agent first,
// while snoop credits last.
module snoop_fanout
  import dir_pkg::*;
  import tracker_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Entries with snoops to send
  input  logic [ENTRIES-1:0]                   want_snoop,
  input  logic [ENTRIES-1:0]                   entry_lane,
  input  logic [ENTRIES-1:0][AGENTS-1:0]       entry_vector,
  input  logic [ENTRIES-1:0][AGENT_W-1:0]      entry_owner,
  input  logic [ENTRIES-1:0]                   entry_owner_valid,
  input  logic [ENTRIES-1:0]                   entry_forward,
  input  logic [ENTRIES-1:0]                   entry_uncorrectable,
  input  logic [ENTRIES-1:0]                   entry_invalidate,
  output logic                                 entry_take,
  output logic [INDEX_W-1:0]                   take_index,

  // Evict slots with snoops to send
  input  logic [SLOTS-1:0]                     slot_want_snoop,
  input  logic [SLOTS-1:0][AGENTS-1:0]         slot_vector,
  input  logic [SLOTS-1:0][AGENT_W-1:0]        slot_owner,
  input  logic [SLOTS-1:0]                     slot_exclusive,
  input  logic [SLOTS-1:0][LINE_W-1:0]         slot_line,
  output logic                                 slot_take,

  // Payload read
  output logic                                 read_wanted,
  output logic                                 read_lane,
  output logic [INDEX_W-1:0]                   read_index,
  input  logic                                 read_grant,
  input  payload_t [1:0]                       read_data,

  // Snoop queue of the egress, and its credits from the input register
  output logic                                 snp_valid,
  output logic [SNP_FLIT_W-1:0]                snp_flit,
  input  logic                                 snp_credit,

  output logic                                 busy
);

  typedef struct packed {
    logic [TTAG_W-1:0]  ttag;
    logic [LINE_W-1:0]  line;
    logic [AGENT_W-1:0] requester;
    logic [TXN_W-1:0]   txn;
    logic [AGENTS-1:0]  targets;
    logic [AGENT_W-1:0] owner;
    logic               owner_valid;
    logic               forward;
    logic               invalidate;
  } job_t;

  // Take stage
  logic [ENTRIES-1:0]               entry_grant;
  logic [SLOTS-1:0]                 slot_grant;
  logic [INDEX_W-1:0]               entry_grant_index;
  logic [SLOT_W-1:0]                slot_grant_index;
  logic                             pick;
  logic                             pick_slot;
  logic                             take_valid;
  logic                             take_slot;
  logic                             take_lane;
  logic [INDEX_W-1:0]               take_number;
  logic                             take_go;
  logic [ENTRIES-1:0]               take_entry_onehot;
  logic [SLOTS-1:0]                 take_slot_onehot;
  logic [ENTRIES-1:0][AGENTS+AGENT_W+3:0] entry_fields;
  logic [SLOTS-1:0][AGENTS+AGENT_W:0]     slot_fields;
  logic [AGENTS+AGENT_W+3:0]        entry_selected;
  logic [AGENTS+AGENT_W:0]          slot_selected;

  // Payload stage
  logic                             word_valid;
  logic                             word_slot;
  logic                             word_lane;
  logic [INDEX_W-1:0]               word_index;
  logic [AGENTS-1:0]                word_targets;
  logic [AGENT_W-1:0]               word_owner;
  logic                             word_owner_valid;
  logic                             word_forward;
  logic                             word_invalidate;
  logic [SLOTS-1:0]                 word_slot_onehot;
  logic [LINE_W-1:0]                word_slot_line;
  job_t                             new_job;

  // Job queue and send
  job_t [1:0]                       job;
  logic [1:0]                       job_count;
  logic [AGENTS-1:0]                target_first;
  logic [AGENT_W-1:0]               target;
  logic [CREDIT_W-1:0]              credits;
  logic                             credit_ok;
  logic                             send;
  logic                             pop;
  logic [SNP_FLIT_W-1:0]            flit;

  // Pick: evict slots first, entries in turn
  first_one #(
    .WIDTH (SLOTS)
  ) u_slot_first (
    .value (slot_want_snoop),
    .first (slot_grant)
  );

  round_robin #(
    .WIDTH (ENTRIES)
  ) u_entry_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (want_snoop & {ENTRIES{~(|slot_want_snoop)}}),
    .advance (pick & ~pick_slot),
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

  assign pick_slot = |slot_want_snoop;
  assign pick = ~take_valid & ((|slot_want_snoop) | (|want_snoop)) & ((2'(word_valid) + job_count) < 2'd2);

  // Take: copy the snoop fields of the entry or slot
  assign take_go = take_valid & (take_slot | read_grant);
  assign entry_take = take_go & ~take_slot;
  assign slot_take = take_go & take_slot;
  assign take_index = take_number;
  assign read_wanted = take_valid & ~take_slot;
  assign read_lane = take_lane;
  assign read_index = take_number;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      take_entry_onehot[i] = take_number == INDEX_W'(i);
      entry_fields[i] = {entry_vector[i], entry_owner[i], entry_owner_valid[i], entry_forward[i],
                         entry_uncorrectable[i], entry_invalidate[i]};
    end
    for (int s = 0; s < SLOTS; s++) begin
      take_slot_onehot[s] = take_number[SLOT_W-1:0] == SLOT_W'(s);
      slot_fields[s] = {slot_vector[s], slot_owner[s], slot_exclusive[s]};
    end
  end

  onehot_mux #(
    .COUNT (ENTRIES),
    .WIDTH (AGENTS + AGENT_W + 4)
  ) u_entry_fields (
    .select (take_entry_onehot),
    .data   (entry_fields),
    .result (entry_selected)
  );

  onehot_mux #(
    .COUNT (SLOTS),
    .WIDTH (AGENTS + AGENT_W + 1)
  ) u_slot_fields (
    .select (take_slot_onehot),
    .data   (slot_fields),
    .result (slot_selected)
  );

  // Payload word arrives: build the job
  always_comb begin
    payload_t word;

    word = read_data[word_lane];
    for (int s = 0; s < SLOTS; s++) begin
      word_slot_onehot[s] = word_index[SLOT_W-1:0] == SLOT_W'(s);
    end
    new_job.ttag = word_slot ? (TTAG_EVICT_BASE | TTAG_W'(word_index[SLOT_W-1:0])) : TTAG_W'(word_index);
    new_job.line = word_slot ? word_slot_line : word.line;
    new_job.requester = word_slot ? '0 : word.agent;
    new_job.txn = word_slot ? '0 : word.txn;
    new_job.targets = word_targets;
    new_job.owner = word_owner;
    new_job.owner_valid = word_owner_valid;
    new_job.forward = word_forward;
    new_job.invalidate = word_invalidate;
  end

  onehot_mux #(
    .COUNT (SLOTS),
    .WIDTH (LINE_W)
  ) u_slot_line (
    .select (word_slot_onehot),
    .data   (slot_line),
    .result (word_slot_line)
  );

  // Head job: lowest remaining target
  first_one #(
    .WIDTH (AGENTS)
  ) u_target_first (
    .value (job[0].targets),
    .first (target_first)
  );

  onehot_index #(
    .WIDTH   (AGENTS),
    .INDEX_W (AGENT_W)
  ) u_target_index (
    .onehot (target_first),
    .index  (target)
  );

  // A credit pulse in the input register can be spent in the same cycle
  assign credit_ok = (credits != '0) | snp_credit;
  assign send = (job_count != 2'd0) & (job[0].targets != '0) & credit_ok;
  assign pop = (job_count != 2'd0) & ((job[0].targets == '0) | (send & (job[0].targets == target_first)));

  always_comb begin
    flit = '0;
    flit[SNP_OPCODE_LSB +: 4] = job[0].invalidate ? SNP_INV : SNP_DATA;
    flit[SNP_TARGET_LSB +: AGENT_W] = target;
    flit[SNP_LINE_LSB +: LINE_W] = job[0].line;
    flit[SNP_TTAG_LSB +: TTAG_W] = job[0].ttag;
    flit[SNP_REQ_AGENT_LSB +: AGENT_W] = job[0].requester;
    flit[SNP_REQ_TXN_LSB +: TXN_W] = job[0].txn;
    flit[SNP_OWNER_BIT] = job[0].owner_valid & (job[0].owner == target);
    flit[SNP_FORWARD_BIT] = job[0].forward;
  end

  assign busy = take_valid | word_valid | (job_count != 2'd0) | snp_valid;

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      word_valid <= 1'b0;
      job_count <= '0;
      credits <= CREDIT_W'(TRACKER_QUEUE_DEPTH);
      snp_valid <= 1'b0;
    end else begin
      take_valid <= pick | (take_valid & ~take_go);
      word_valid <= take_go;
      job_count <= job_count + 2'(word_valid) - 2'(pop);
      credits <= credits + CREDIT_W'(snp_credit) - CREDIT_W'(send);
      snp_valid <= send;
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (pick) begin
      take_slot <= pick_slot;
      take_number <= pick_slot ? INDEX_W'(slot_grant_index) : entry_grant_index;
      take_lane <= |(entry_grant & entry_lane);
    end
    if (take_go) begin
      word_slot <= take_slot;
      word_lane <= take_lane;
      word_index <= take_number;
      if (take_slot) begin
        word_targets <= slot_selected[AGENTS+AGENT_W:AGENT_W+1];
        word_owner <= slot_selected[AGENT_W:1];
        word_owner_valid <= slot_selected[0];
        word_forward <= 1'b0;
        word_invalidate <= 1'b1;
      end else begin
        word_targets <= entry_selected[AGENTS+AGENT_W+3:AGENT_W+4];
        word_owner <= entry_selected[AGENT_W+3:4];
        // The snoops after an uncorrectable entry carry no owner flag, so
        // that an agent with its own request parked behind them answers.
        word_owner_valid <= entry_selected[3] & ~entry_selected[1];
        word_forward <= entry_selected[2];
        word_invalidate <= entry_selected[0];
      end
    end
    // Two-deep queue, head in place 0. A new job never meets a full queue,
    // because every job in flight holds its place from the pick on.
    if (word_valid & ((job_count == 2'd0) | pop)) begin
      job[0] <= new_job;
    end else if (pop) begin
      job[0] <= job[1];
    end else if (send) begin
      job[0].targets <= job[0].targets & ~target_first;
    end
    if (word_valid & (job_count == 2'd1) & ~pop) begin
      job[1] <= new_job;
    end
    if (send) begin
      snp_flit <= flit;
    end
  end

endmodule
