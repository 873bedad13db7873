// Snoop fan-out, one snoop a cycle, lowest agent first, while snoop credits
// last. An evict slot reads no payload, so the lowest slot that wants to snoop
// sends straight from its own registers, and a slot register keeps the rest
// of its holders. Entries are picked one a cycle, read their payload word for
// the line and the requester, and send from that word or from a two-job queue
// while no evict slot is sending.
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
  input  logic [SLOTS-1:0]                     slot_exclusive,
  input  logic [SLOTS-1:0][LINE_W-1:0]         slot_line,
  output logic [SLOTS-1:0]                     slot_take,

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

  // Evict slots
  logic [SLOTS-1:0]                 slot_grant;
  logic [SLOTS-1:0]                 slot_select;
  logic [SLOTS-1:0][AGENTS+LINE_W:0] slot_fields;
  logic [AGENTS+LINE_W:0]           slot_selected;
  logic [SLOT_W-1:0]                slot_index;
  logic                             slot_sending;
  logic [AGENTS-1:0]                slot_targets;
  logic [AGENTS-1:0]                slot_first;
  logic [AGENT_W-1:0]               slot_target;
  logic                             slot_more;
  logic                             send_slot;
  logic                             rest_valid;
  logic [SLOTS-1:0]                 rest_slot;
  logic [AGENTS-1:0]                rest_targets;

  // Entry pick and take
  logic [ENTRIES-1:0]               entry_request;
  logic [ENTRIES-1:0]               entry_grant;
  logic [INDEX_W-1:0]               entry_grant_index;
  logic                             pick;
  logic                             take_valid;
  logic                             take_lane;
  logic [INDEX_W-1:0]               take_number;
  logic                             take_go;
  logic [ENTRIES-1:0]               take_entry_onehot;
  logic [ENTRIES-1:0][AGENTS+AGENT_W+3:0] entry_fields;
  logic [AGENTS+AGENT_W+3:0]        entry_selected;

  // Payload word
  logic                             word_valid;
  logic                             word_lane;
  logic [INDEX_W-1:0]               word_index;
  logic [AGENTS-1:0]                word_targets;
  logic [AGENT_W-1:0]               word_owner;
  logic                             word_owner_valid;
  logic                             word_forward;
  logic                             word_invalidate;
  job_t                             new_job;

  // Job queue and entry send
  job_t [1:0]                       job;
  logic [1:0]                       job_count;
  logic                             head_queued;
  logic                             head_valid;
  job_t                             head;
  logic [AGENTS-1:0]                head_first;
  logic [AGENT_W-1:0]               head_target;
  logic                             send_entry;
  logic                             head_done;
  logic                             pop;
  logic                             word_kept;
  logic [1:0]                       in_flight;

  // Credits and flit
  logic [CREDIT_W-1:0]              credits;
  logic                             credit_ok;
  logic                             send;
  logic [SNP_FLIT_W-1:0]            flit;

  // A credit pulse in the input register can be spent in the same cycle
  assign credit_ok = (credits != '0) | snp_credit;

  // Evict slot: the one that is sending, else the lowest that wants to
  first_one #(
    .WIDTH (SLOTS)
  ) u_slot_first (
    .value (slot_want_snoop),
    .first (slot_grant)
  );

  assign slot_select = rest_valid ? rest_slot : slot_grant;
  assign slot_sending = rest_valid | (|slot_want_snoop);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_fields[s] = {slot_vector[s], slot_line[s], slot_exclusive[s]};
    end
  end

  onehot_mux #(
    .COUNT (SLOTS),
    .WIDTH (AGENTS + LINE_W + 1)
  ) u_slot_fields (
    .select (slot_select),
    .data   (slot_fields),
    .result (slot_selected)
  );

  onehot_index #(
    .WIDTH   (SLOTS),
    .INDEX_W (SLOT_W)
  ) u_slot_index (
    .onehot (slot_select),
    .index  (slot_index)
  );

  // A slot's first snoop goes from its vector, which holds every holder then
  assign slot_targets = rest_valid ? rest_targets : slot_selected[AGENTS+LINE_W:LINE_W+1];

  first_one #(
    .WIDTH (AGENTS)
  ) u_slot_target_first (
    .value (slot_targets),
    .first (slot_first)
  );

  onehot_index #(
    .WIDTH   (AGENTS),
    .INDEX_W (AGENT_W)
  ) u_slot_target_index (
    .onehot (slot_first),
    .index  (slot_target)
  );

  assign slot_more = (slot_targets & ~slot_first) != '0;
  assign send_slot = slot_sending & credit_ok;
  assign slot_take = slot_grant & {SLOTS{send_slot & ~rest_valid}};

  // Entry pick, one a cycle while the take stage moves on. Every job holds a
  // place from its pick to its last snoop, and at most two are in flight.
  assign entry_request = want_snoop & ~(take_entry_onehot & {ENTRIES{take_valid}});

  round_robin #(
    .WIDTH (ENTRIES)
  ) u_entry_pick (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (entry_request),
    .advance (pick),
    .grant   (entry_grant)
  );

  onehot_index #(
    .WIDTH   (ENTRIES),
    .INDEX_W (INDEX_W)
  ) u_entry_index (
    .onehot (entry_grant),
    .index  (entry_grant_index)
  );

  assign in_flight = 2'(take_valid) + 2'(word_valid) + job_count;
  assign pick = (|entry_request) & (~take_valid | take_go) & ((in_flight - 2'(head_done)) < 2'd2);

  // Take: copy the snoop fields of the entry and read its payload word
  assign take_go = take_valid & read_grant;
  assign entry_take = take_go;
  assign take_index = take_number;
  assign read_wanted = take_valid;
  assign read_lane = take_lane;
  assign read_index = take_number;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      take_entry_onehot[i] = take_number == INDEX_W'(i);
      entry_fields[i] = {entry_vector[i], entry_owner[i], entry_owner_valid[i], entry_forward[i],
                         entry_uncorrectable[i], entry_invalidate[i]};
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

  // Payload word arrives: build the job
  always_comb begin
    payload_t word;

    word = read_data[word_lane];
    new_job.ttag = TTAG_W'(word_index);
    new_job.line = word.line;
    new_job.requester = word.agent;
    new_job.txn = word.txn;
    new_job.targets = word_targets;
    new_job.owner = word_owner;
    new_job.owner_valid = word_owner_valid;
    new_job.forward = word_forward;
    new_job.invalidate = word_invalidate;
  end

  // Entry head: the queue, else the job of the word that just arrived
  assign head_queued = job_count != 2'd0;
  assign head_valid = head_queued | word_valid;
  assign head = head_queued ? job[0] : new_job;

  first_one #(
    .WIDTH (AGENTS)
  ) u_head_first (
    .value (head.targets),
    .first (head_first)
  );

  onehot_index #(
    .WIDTH   (AGENTS),
    .INDEX_W (AGENT_W)
  ) u_head_index (
    .onehot (head_first),
    .index  (head_target)
  );

  assign send_entry = head_valid & ~slot_sending & credit_ok;
  assign head_done = send_entry & (head.targets == head_first);
  assign pop = head_queued & head_done;
  assign word_kept = word_valid & ~(~head_queued & head_done);
  assign send = send_slot | send_entry;

  always_comb begin
    flit = '0;
    if (slot_sending) begin
      flit[SNP_OPCODE_LSB +: 4] = SNP_INV;
      flit[SNP_TARGET_LSB +: AGENT_W] = slot_target;
      flit[SNP_LINE_LSB +: LINE_W] = slot_selected[LINE_W:1];
      flit[SNP_TTAG_LSB +: TTAG_W] = TTAG_EVICT_BASE | TTAG_W'(slot_index);
      // An exclusive victim has its owner as its one holder
      flit[SNP_OWNER_BIT] = slot_selected[0];
    end else begin
      flit[SNP_OPCODE_LSB +: 4] = head.invalidate ? SNP_INV : SNP_DATA;
      flit[SNP_TARGET_LSB +: AGENT_W] = head_target;
      flit[SNP_LINE_LSB +: LINE_W] = head.line;
      flit[SNP_TTAG_LSB +: TTAG_W] = head.ttag;
      flit[SNP_REQ_AGENT_LSB +: AGENT_W] = head.requester;
      flit[SNP_REQ_TXN_LSB +: TXN_W] = head.txn;
      flit[SNP_OWNER_BIT] = head.owner_valid & (head.owner == head_target);
      flit[SNP_FORWARD_BIT] = head.forward;
    end
  end

  assign busy = take_valid | word_valid | (job_count != 2'd0) | rest_valid | snp_valid;

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      word_valid <= 1'b0;
      job_count <= '0;
      rest_valid <= 1'b0;
      credits <= CREDIT_W'(TRACKER_QUEUE_DEPTH);
      snp_valid <= 1'b0;
    end else begin
      take_valid <= pick | (take_valid & ~take_go);
      word_valid <= take_go;
      job_count <= job_count + 2'(word_kept) - 2'(pop);
      if (send_slot) begin
        rest_valid <= slot_more;
      end
      credits <= credits + CREDIT_W'(snp_credit) - CREDIT_W'(send);
      snp_valid <= send;
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    if (send_slot) begin
      rest_slot <= slot_select;
      rest_targets <= slot_targets & ~slot_first;
    end
    if (pick) begin
      take_number <= entry_grant_index;
      take_lane <= |(entry_grant & entry_lane);
    end
    if (take_go) begin
      word_lane <= take_lane;
      word_index <= take_number;
      word_targets <= entry_selected[AGENTS+AGENT_W+3:AGENT_W+4];
      word_owner <= entry_selected[AGENT_W+3:4];
      // The snoops after an uncorrectable entry carry no owner flag, so
      // that an agent with its own request parked behind them answers.
      word_owner_valid <= entry_selected[3] & ~entry_selected[1];
      word_forward <= entry_selected[2];
      word_invalidate <= entry_selected[0];
    end
    // Two-deep queue, head in place 0. The word's job goes behind what is
    // left after this cycle's pop, less the target it sent if it was the head.
    if (pop) begin
      job[0] <= job[1];
    end else if (send_entry & head_queued) begin
      job[0].targets <= job[0].targets & ~head_first;
    end
    if (word_kept) begin
      if ((job_count - 2'(pop)) == 2'd0) begin
        job[0] <= new_job;
        if (send_entry & ~head_queued) begin
          job[0].targets <= new_job.targets & ~head_first;
        end
      end else begin
        job[1] <= new_job;
      end
    end
    if (send) begin
      snp_flit <= flit;
    end
  end

endmodule
