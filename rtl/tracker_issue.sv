// Lookup issue to the four banks. A new request goes from the tracker input
// register straight into the bank's lookup register when it needs no wait,
// the bank's slot is free and the bank has credits. Releases and replays are
// picked two cycles ahead, one a cycle for each payload lane from any bank,
// read their payload word on the way and take the slot before any new
// request. A pick gives way to the other lane's pick for its bank, a stage
// to a victim release, and a replay takes its bank's credits only when it is
// loaded.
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
  // Stages loaded into a lookup register in the last cycle
  output logic [1:0]                             take_valid,
  output logic [1:0][INDEX_W-1:0]                take_index,

  // Evict slots that ask for a victim release, and banks with such a slot
  input  logic [SLOTS-1:0]                       slot_want_release,
  input  logic [BANKS-1:0]                       victim_asking,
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
  logic [BANKS-1:0][VICTIM_ENTRIES-1:0]  victim_first;
  logic [BANKS-1:0][1:0]                 victim_slot;
  logic [BANKS-1:0]                      stage_here;
  logic [BANKS-1:0]                      stage_release_here;
  logic [BANKS-1:0]                      victim_go;
  logic [BANKS-1:0]                      victim_last;
  logic [1:0]                            stage_ready;
  logic [BANKS-1:0]                      stage_ready_here;
  logic [1:0]                            stage_yield;
  logic [1:0]                            stage_loaded;
  logic [1:0][ENTRIES-1:0]               take_onehot;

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

  // Victim releases need no payload and go first in their bank. One goes in
  // the cycle that its slot asks, and a stage of that bank gives way and is
  // picked again later. Only in the cycle after a victim release does a
  // stage that can be loaded go first, so that the lookup behind a release
  // can take the victim entry it frees. A bank with a victim release waiting
  // therefore loads one in that cycle or the next, and the four it can owe
  // are all loaded within 7 cycles of asking.
  for (genvar b = 0; b < BANKS; b++) begin : g_victim
    first_one #(
      .WIDTH (VICTIM_ENTRIES)
    ) u_victim_first (
      .value (slot_want_release[b*VICTIM_ENTRIES +: VICTIM_ENTRIES]),
      .first (victim_first[b])
    );

    onehot_index #(
      .WIDTH   (VICTIM_ENTRIES),
      .INDEX_W (2)
    ) u_victim_index (
      .onehot (victim_first[b]),
      .index  (victim_slot[b])
    );

    assign victim_go[b] = victim_asking[b] & ~(victim_last[b] & stage_ready_here[b]);
    assign slot_release_take[b*VICTIM_ENTRIES +: VICTIM_ENTRIES] = victim_first[b] & {VICTIM_ENTRIES{victim_go[b]}};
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
      stage_ready[lane_index] = stage_valid[lane_index] & (stage_release[lane_index] | credit_ok[stage_bank[lane_index]]);
    end
    for (int b = 0; b < BANKS; b++) begin
      stage_ready_here[b] = (stage_ready[0] & (stage_bank[0] == 2'(b))) | (stage_ready[1] & (stage_bank[1] == 2'(b)));
    end
  end

  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      stage_yield[lane_index] = victim_go[stage_bank[lane_index]];
      stage_loaded[lane_index] = stage_ready[lane_index] & ~stage_yield[lane_index];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_here[b] = (stage_valid[0] & (stage_bank[0] == 2'(b))) | (stage_valid[1] & (stage_bank[1] == 2'(b)));
      stage_take[b] = stage_ready_here[b] & ~victim_go[b];
      stage_release_here[b] = (stage_valid[0] & stage_release[0] & (stage_bank[0] == 2'(b)))
                            | (stage_valid[1] & stage_release[1] & (stage_bank[1] == 2'(b)));
      replay_take[b] = (stage_loaded[0] & ~stage_release[0] & (stage_bank[0] == 2'(b)))
                     | (stage_loaded[1] & ~stage_release[1] & (stage_bank[1] == 2'(b)));
      slot_busy[b] = stage_here[b] | victim_go[b];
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
  // the pick short. An entry leaves READY or RELEASE only when the table
  // takes it, in the cycle after its stage is loaded, so the copy leaves out
  // the lane's grant, its picks in stages 1 and 2 and its take, and never
  // holds an entry on its way. A replay is copied whatever its bank's credit,
  // since the counts are three cycles old when its lookup register is
  // loaded; a stage that then finds no credit is picked again later.
  always_comb begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        stage_onehot[lane_index][i] = stage_index[lane_index] == INDEX_W'(i);
        take_onehot[lane_index][i] = take_index[lane_index] == INDEX_W'(i);
      end
      in_flight[lane_index] = (grant[lane_index] & {ENTRIES{pick_any[lane_index]}})
                            | (pick_onehot[lane_index] & {ENTRIES{pick_valid[lane_index]}})
                            | (stage_onehot[lane_index] & {ENTRIES{stage_valid[lane_index]}})
                            | (take_onehot[lane_index] & {ENTRIES{take_valid[lane_index]}});
    end
  end

  always_ff @(posedge clk) begin
    for (int lane_index = 0; lane_index < 2; lane_index++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic own;
        own = (entry_lane[i] == lane_index[0]) & ~in_flight[lane_index][i];
        release_waiting[lane_index][i] <= want_release[i] & own;
        lookup_waiting[lane_index][i] <= want_lookup[i] & own;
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

  // A pick is dropped when both lanes picked one bank. A release then goes
  // before a replay, and otherwise the lanes take turns.
  always_comb begin
    same_bank = pick_valid[0] & pick_valid[1] & (pick_bank[0] == pick_bank[1]);
    lane_one_first = (pick_release[1] & ~pick_release[0]) | ((pick_release[1] == pick_release[0]) & lane_first);
    pick_keep[0] = pick_valid[0] & ~(same_bank & lane_one_first);
    pick_keep[1] = pick_valid[1] & ~(same_bank & ~lane_one_first);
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

  // Lookup register of each bank: victim release, stage 2, then new requests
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

      // The victim release is the latest select, so it is the last mux
      if (victim_go[b]) begin
        lookup_next[b] = '0;
        lookup_next[b].kind = LK_VICTIM_RELEASE;
        lookup_next[b].ttag = TTAG_EVICT_BASE | TTAG_W'(b * VICTIM_ENTRIES) | TTAG_W'(victim_slot[b]);
      end else if (stage_valid[0] & (stage_bank[0] == 2'(b))) begin
        lookup_next[b] = stage_lookup[0];
      end else if (stage_valid[1] & (stage_bank[1] == 2'(b))) begin
        lookup_next[b] = stage_lookup[1];
      end else begin
        lookup_next[b] = new_lookup;
      end
      lk_valid_next[b] = stage_take[b] | victim_go[b] | issue[0][b] | issue[1][b];
      // A release stage that gives way leaves its place to a victim release,
      // so the count moves by one either way
      release_loading[b] = stage_release_here[b] | victim_go[b];
      request_result[b] = result_valid[b] & (result_kind[b] != RS_RELEASED);
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_first <= 1'b0;
      victim_last <= '0;
      pick_valid <= '0;
      stage_valid <= '0;
      take_valid <= '0;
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
      take_valid <= stage_loaded;
      victim_last <= victim_go;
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
      take_index[lane_index] <= stage_index[lane_index];
      stage_bank[lane_index] <= pick_bank[lane_index];
      stage_kept[lane_index] <= pick_kept[lane_index];
      stage_invalidate[lane_index] <= pick_fields[lane_index][1];
      stage_forwarded[lane_index] <= pick_fields[lane_index][0];
    end
    lookup <= lookup_next;
  end

endmodule
