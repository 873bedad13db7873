// Lookup issue to the four banks. A new request goes from the tracker input
// register straight into the bank's lookup register when it needs no wait,
// the bank's slot is free and the bank has credits. Releases and replays are
// picked two cycles ahead, one a cycle for each payload lane from any bank,
// read their payload word on the way and take the slot before any new
// request. A pick gives way to a victim release or to the other lane's pick
// for its bank, and a replay takes its bank's credits only when it is loaded.
module tracker_issue
  import dir_pkg::*;
  import tracker_pkg::*;
#(
  parameter int ENTRIES = TRACKER_ENTRIES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // New requests in the tracker input register
  input  logic [1:0]                             new_valid,
  input  payload_t [1:0]                         new_payload,
  input  logic [1:0][INDEX_W-1:0]                new_index,
  input  logic [1:0]                             new_hit,
  output logic [1:0]                             new_issued,

  // Entries that wait for a lookup or a release
  input  logic [ENTRIES-1:0]                     want_lookup,
  input  logic [ENTRIES-1:0]                     want_release,
  input  logic [ENTRIES-1:0]                     entry_lane,
  input  logic [ENTRIES-1:0][1:0]                entry_bank,
  input  logic [ENTRIES-1:0][AGENTS-1:0]         entry_vector,
  input  logic [ENTRIES-1:0][AGENT_W-1:0]        entry_owner,
  input  logic [ENTRIES-1:0]                     entry_owner_kept,
  input  logic [ENTRIES-1:0]                     entry_uncorrectable,
  input  logic [ENTRIES-1:0]                     entry_invalidate,
  input  logic [ENTRIES-1:0]                     entry_forwarded,
  output logic [1:0]                             pick_valid,
  output logic [1:0][INDEX_W-1:0]                pick_index,
  output logic [1:0]                             take_valid,
  output logic [1:0][INDEX_W-1:0]                take_index,

  // Evict slots that wait for a victim release
  input  logic [SLOTS-1:0]                       slot_want_release,
  output logic [SLOTS-1:0]                       slot_release_take,

  // Payload read port of each lane, used by the picks above and otherwise
  // by the snoop and finish units
  input  logic [1:0]                             lane_wanted,
  input  payload_t [1:0]                         read_data,

  // Bank state, credits and results
  input  logic                                   init_ok,
  input  logic [BANKS-1:0]                       cmp_credit,
  input  logic [BANKS-1:0]                       mreq_credit,
  input  logic [BANKS-1:0]                       result_valid,
  input  logic [BANKS-1:0][2:0]                  result_kind,
  input  logic [BANKS-1:0]                       cmp_used,
  input  logic [BANKS-1:0]                       mreq_used,
  output logic [BANKS-1:0][RELEASE_COUNT_W-1:0]  release_count,
  output logic [BANKS-1:0]                       release_loading,

  // Lookup registers
  output logic [BANKS-1:0]                       lk_valid,
  output lookup_t [BANKS-1:0]                    lookup
);

  // Picks, two cycles ahead of the lookup register
  logic [1:0][ENTRIES-1:0]               release_waiting;
  logic [1:0][ENTRIES-1:0]               lookup_waiting;
  logic [1:0][ENTRIES-1:0]               in_flight;
  logic [1:0]                            any_release;
  logic [1:0]                            any_lookup;
  logic [1:0][ENTRIES-1:0]               candidates;
  logic [1:0][ENTRIES-1:0]               grant;
  logic [1:0]                            pick_any;
  logic [1:0]                            pick_release;
  logic [1:0][INDEX_W-1:0]               grant_index;

  // Stage 1, bank of each pick and who holds its slot
  logic [1:0][ENTRIES-1:0]               pick_onehot;
  logic [ENTRIES-1:0][AGENTS+AGENT_W+5:0] entry_fields;
  logic [1:0][AGENTS+AGENT_W+5:0]        pick_fields;
  logic [1:0][AGENTS-1:0]                pick_kept;
  logic [1:0][1:0]                       pick_bank;
  logic                                  same_bank;
  logic                                  lane_one_first;
  logic                                  lane_first;
  logic [1:0]                            pick_keep;

  // Stage 2, payload word on the read port
  logic [1:0][ENTRIES-1:0]               stage_onehot;
  logic [1:0]                            stage_valid;
  logic [1:0]                            stage_release;
  logic [1:0][INDEX_W-1:0]               stage_index;
  logic [1:0][1:0]                       stage_bank;
  logic [1:0][AGENTS-1:0]                stage_kept;
  logic [1:0]                            stage_invalidate;
  logic [1:0]                            stage_forwarded;
  lookup_t [1:0]                         stage_lookup;

  // Victim releases
  logic [BANKS-1:0]                      victim_pending;
  logic [BANKS-1:0][1:0]                 victim_slot;
  logic [BANKS-1:0]                      victim_pick_valid;
  logic [BANKS-1:0][1:0]                 victim_pick_slot;
  logic [BANKS-1:0]                      victim_stage_valid;
  logic [BANKS-1:0][1:0]                 victim_stage_slot;

  // New requests and credits
  logic [1:0][1:0]                       new_bank;
  logic [1:0][BANKS-1:0]                 new_here;
  logic [BANKS-1:0]                      slot_busy;
  logic [BANKS-1:0]                      credit_ok;
  logic [BANKS-1:0]                      stage_take;
  logic [BANKS-1:0]                      replay_take;
  logic [1:0][BANKS-1:0]                 may_issue;
  logic [1:0][BANKS-1:0]                 issue;
  logic [BANKS-1:0]                      new_take;
  logic [BANKS-1:0]                      refund_pending;
  logic [BANKS-1:0]                      request_result;
  logic [BANKS-1:0][BANK_CREDIT_W-1:0]   cmp_count;
  logic [BANKS-1:0][BANK_CREDIT_W-1:0]   mreq_count;
  logic [BANKS-1:0]                      lk_valid_next;
  lookup_t [BANKS-1:0]                   lookup_next;

  // Victim releases go first in their bank and need no payload
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      victim_pending[b] = |slot_want_release[b*VICTIM_ENTRIES +: VICTIM_ENTRIES];
      victim_slot[b] = 2'd3;
      for (int k = VICTIM_ENTRIES - 1; k >= 0; k--) begin
        if (slot_want_release[b*VICTIM_ENTRIES + k]) begin
          victim_slot[b] = 2'(k);
        end
      end
      for (int k = 0; k < VICTIM_ENTRIES; k++) begin
        slot_release_take[b*VICTIM_ENTRIES + k] = victim_pending[b] & (victim_slot[b] == 2'(k));
      end
    end
  end

  // New requests
  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      new_bank[lane_index] = bank_of(new_payload[lane_index].line);
      for (int b = 0; b < BANKS; b++) begin
        new_here[lane_index][b] = new_valid[lane_index] & (new_bank[lane_index] == 2'(b));
      end
    end
    // Lane 1 yields its bank to lane 0 and is replayed later
    new_here[1] = new_here[1] & ~new_here[0];
  end

  // Every lookup, new or replayed, takes its bank's credits in the cycle it
  // is loaded, and needs one of each. A stage holds its slot even when its
  // replay finds no credit, since a new request would find none either.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      credit_ok[b] = init_ok & (cmp_count[b] != '0) & (mreq_count[b] != '0);
    end
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      take_valid[lane_index] = stage_valid[lane_index] & (stage_release[lane_index] | credit_ok[stage_bank[lane_index]]);
      take_index[lane_index] = stage_index[lane_index];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      slot_busy[b] = (stage_valid[0] & (stage_bank[0] == 2'(b)))
                   | (stage_valid[1] & (stage_bank[1] == 2'(b)))
                   | victim_stage_valid[b];
      stage_take[b] = (take_valid[0] & (stage_bank[0] == 2'(b))) | (take_valid[1] & (stage_bank[1] == 2'(b)));
      replay_take[b] = (take_valid[0] & ~stage_release[0] & (stage_bank[0] == 2'(b)))
                     | (take_valid[1] & ~stage_release[1] & (stage_bank[1] == 2'(b)));
      for (int lane_index = 0; lane_index < 2; lane_index++) begin
        may_issue[lane_index][b] = new_here[lane_index][b] & ~slot_busy[b] & credit_ok[b];
        issue[lane_index][b] = may_issue[lane_index][b] & ~new_hit[lane_index];
      end
      new_take[b] = may_issue[0][b] | may_issue[1][b];
    end
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      new_issued[lane_index] = |issue[lane_index];
    end
  end

  // Stage 0: one pick a cycle for each lane, from any bank, releases before
  // replays. The lane's waiting entries are registered a cycle ahead to keep
  // the pick short. An entry leaves READY or RELEASE only when its stage is
  // taken, two cycles after its pick, so the copy leaves out the lane's grant
  // and its picks in stages 1 and 2 and never holds an entry on its way.
  // Replays to a bank with no credit are left out too, so they can't hold up
  // the lane.
  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        stage_onehot[lane_index][i] = stage_index[lane_index] == INDEX_W'(i);
      end
      in_flight[lane_index] = (grant[lane_index] & {ENTRIES{pick_any[lane_index]}})
                            | (pick_onehot[lane_index] & {ENTRIES{pick_valid[lane_index]}})
                            | (stage_onehot[lane_index] & {ENTRIES{stage_valid[lane_index]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic own;
        own = (entry_lane[i] == lane_index[0]) & ~in_flight[lane_index][i];
        release_waiting[lane_index][i] <= want_release[i] & own;
        lookup_waiting[lane_index][i] <= want_lookup[i] & own & credit_ok[entry_bank[i]];
      end
    end
  end

  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      any_release[lane_index] = |release_waiting[lane_index];
      any_lookup[lane_index] = |lookup_waiting[lane_index];
      candidates[lane_index] = any_release[lane_index] ? release_waiting[lane_index] : lookup_waiting[lane_index];
      pick_any[lane_index] = ~lane_wanted[lane_index] & (any_release[lane_index] | any_lookup[lane_index]);
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_fields[i] = {entry_bank[i], entry_vector[i], entry_owner[i], entry_owner_kept[i], entry_uncorrectable[i],
                         entry_invalidate[i], entry_forwarded[i]};
    end
  end

  for (genvar lane_index = 0; lane_index < 2; lane_index++) begin : g_pick
    round_robin #(
      .WIDTH (ENTRIES)
    ) u_pick (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (candidates[lane_index]),
      .advance (pick_any[lane_index]),
      .grant   (grant[lane_index])
    );

    onehot_index #(
      .WIDTH   (ENTRIES),
      .INDEX_W (INDEX_W)
    ) u_grant_index (
      .onehot (grant[lane_index]),
      .index  (grant_index[lane_index])
    );

    // Stage 1: the entry's bank, and its snoop outcome for a release
    always_comb begin
      for (int i = 0; i < ENTRIES; i++) begin
        pick_onehot[lane_index][i] = pick_index[lane_index] == INDEX_W'(i);
      end
    end

    onehot_mux #(
      .COUNT (ENTRIES),
      .WIDTH (AGENTS + AGENT_W + 6)
    ) u_pick_fields (
      .select (pick_onehot[lane_index]),
      .data   (entry_fields),
      .result (pick_fields[lane_index])
    );

    assign pick_bank[lane_index] = pick_fields[lane_index][AGENTS+AGENT_W+5:AGENTS+AGENT_W+4];

    // Agents that keep S: the snooped owner, or after an uncorrectable GetS
    // the agents collected in the vector
    always_comb begin
      logic [AGENTS-1:0] owner_onehot;
      for (int a = 0; a < AGENTS; a++) begin
        owner_onehot[a] = pick_fields[lane_index][AGENT_W+3:4] == AGENT_W'(a);
      end
      if (pick_fields[lane_index][2]) begin
        pick_kept[lane_index] = pick_fields[lane_index][AGENTS+AGENT_W+3:AGENT_W+4];
      end else begin
        pick_kept[lane_index] = owner_onehot & {AGENTS{pick_fields[lane_index][3]}};
      end
    end
  end

  // A pick is dropped when a victim release holds its bank's slot, or when
  // both lanes picked one bank. A release then goes before a replay, and
  // otherwise the lanes take turns.
  always_comb begin
    same_bank = pick_valid[0] & pick_valid[1] & (pick_bank[0] == pick_bank[1]);
    lane_one_first = (pick_release[1] & ~pick_release[0]) | ((pick_release[1] == pick_release[0]) & lane_first);
    pick_keep[0] = pick_valid[0] & ~victim_pick_valid[pick_bank[0]] & ~(same_bank & lane_one_first);
    pick_keep[1] = pick_valid[1] & ~victim_pick_valid[pick_bank[1]] & ~(same_bank & ~lane_one_first);
  end

  // Stage 2: lookup contents from the payload word
  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      logic [AGENTS-1:0] requester;
      payload_t          word;

      word = read_data[lane_index];
      for (int a = 0; a < AGENTS; a++) begin
        requester[a] = word.agent == AGENT_W'(a);
      end
      stage_lookup[lane_index] = '0;
      stage_lookup[lane_index].kind = stage_release[lane_index] ? LK_RELEASE : LK_REQUEST;
      stage_lookup[lane_index].ttag = TTAG_W'(stage_index[lane_index]);
      stage_lookup[lane_index].home = word.home;
      stage_lookup[lane_index].set = set_of(word.line);
      stage_lookup[lane_index].tag = tag_of(word.line);
      stage_lookup[lane_index].req = word.kind;
      stage_lookup[lane_index].agent = word.agent;
      stage_lookup[lane_index].txn = word.txn;
      // Entry written by the release, from the responses
      if (stage_invalidate[lane_index]) begin
        stage_lookup[lane_index].state = ST_M;
        stage_lookup[lane_index].owner = word.agent;
      end else if (stage_forwarded[lane_index] | (|stage_kept[lane_index])) begin
        stage_lookup[lane_index].state = ST_S;
        stage_lookup[lane_index].sharers = stage_kept[lane_index] | requester;
      end else begin
        stage_lookup[lane_index].state = ST_E;
        stage_lookup[lane_index].owner = word.agent;
      end
    end
  end

  // Lookup register of each bank: stage 2, victim release, then new requests
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      lookup_t new_lookup;
      logic    lane_one;

      lane_one = ~new_here[0][b];
      new_lookup = '0;
      new_lookup.kind = LK_REQUEST;
      new_lookup.ttag = TTAG_W'(new_index[lane_one]);
      new_lookup.home = new_payload[lane_one].home;
      new_lookup.set = set_of(new_payload[lane_one].line);
      new_lookup.tag = tag_of(new_payload[lane_one].line);
      new_lookup.req = new_payload[lane_one].kind;
      new_lookup.agent = new_payload[lane_one].agent;
      new_lookup.txn = new_payload[lane_one].txn;

      if (stage_valid[0] & (stage_bank[0] == 2'(b))) begin
        lookup_next[b] = stage_lookup[0];
      end else if (stage_valid[1] & (stage_bank[1] == 2'(b))) begin
        lookup_next[b] = stage_lookup[1];
      end else if (victim_stage_valid[b]) begin
        lookup_next[b] = '0;
        lookup_next[b].kind = LK_VICTIM_RELEASE;
        lookup_next[b].ttag = TTAG_EVICT_BASE | TTAG_W'(b * VICTIM_ENTRIES) | TTAG_W'(victim_stage_slot[b]);
      end else begin
        lookup_next[b] = new_lookup;
      end
      lk_valid_next[b] = stage_take[b] | victim_stage_valid[b] | issue[0][b] | issue[1][b];
      release_loading[b] = (stage_valid[0] & stage_release[0] & (stage_bank[0] == 2'(b)))
                         | (stage_valid[1] & stage_release[1] & (stage_bank[1] == 2'(b)))
                         | victim_stage_valid[b];
      request_result[b] = result_valid[b] & (result_kind[b] != RS_RELEASED);
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_first <= 1'b0;
      pick_valid <= '0;
      stage_valid <= '0;
      victim_pick_valid <= '0;
      victim_stage_valid <= '0;
      lk_valid <= '0;
      refund_pending <= '0;
      for (int b = 0; b < BANKS; b++) begin
        cmp_count[b] <= BANK_CREDIT_W'(BANK_QUEUE_DEPTH);
        mreq_count[b] <= BANK_CREDIT_W'(BANK_QUEUE_DEPTH);
        release_count[b] <= '0;
      end
    end else begin
      lane_first <= lane_first ^ (same_bank & (pick_release[0] == pick_release[1]));
      pick_valid <= pick_any;
      stage_valid <= pick_keep;
      victim_pick_valid <= victim_pending;
      victim_stage_valid <= victim_pick_valid;
      lk_valid <= lk_valid_next;
      refund_pending <= new_take & ~(issue[0] | issue[1]);
      for (int b = 0; b < BANKS; b++) begin
        cmp_count[b] <= cmp_count[b]
                      + BANK_CREDIT_W'(cmp_credit[b])
                      + BANK_CREDIT_W'(request_result[b] & !cmp_used[b])
                      + BANK_CREDIT_W'(refund_pending[b])
                      - BANK_CREDIT_W'(new_take[b])
                      - BANK_CREDIT_W'(replay_take[b]);
        mreq_count[b] <= mreq_count[b]
                       + BANK_CREDIT_W'(mreq_credit[b])
                       + BANK_CREDIT_W'(request_result[b] & !mreq_used[b])
                       + BANK_CREDIT_W'(refund_pending[b])
                       - BANK_CREDIT_W'(new_take[b])
                       - BANK_CREDIT_W'(replay_take[b]);
        release_count[b] <= release_count[b] + RELEASE_COUNT_W'(release_loading[b]);
      end
    end
  end

  // Data registers
  always_ff @(posedge clk) begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      pick_release[lane_index] <= any_release[lane_index];
      pick_index[lane_index] <= grant_index[lane_index];
      stage_release[lane_index] <= pick_release[lane_index];
      stage_index[lane_index] <= pick_index[lane_index];
      stage_bank[lane_index] <= pick_bank[lane_index];
      stage_kept[lane_index] <= pick_kept[lane_index];
      stage_invalidate[lane_index] <= pick_fields[lane_index][1];
      stage_forwarded[lane_index] <= pick_fields[lane_index][0];
    end
    victim_pick_slot <= victim_slot;
    victim_stage_slot <= victim_pick_slot;
    lookup <= lookup_next;
  end

endmodule
